# March tile, clock, loads and ports

# Core clock
create_clock -name clk -period 709 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Loads and derates
set_load 5 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Functional port budgets
source constraints/rpc_tile.ports.sdc

# Scan ports
# scan_en stays free and the scan ports are timed at the core clock, with the 40% share that shift mode gives them.
# The layout then repairs hold on the shift paths and buffers scan_en, which both modes hold constant.
set_input_delay {*}$outside -max 284 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 284 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
