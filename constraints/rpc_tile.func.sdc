# March tile, functional mode

# Core clock
create_clock -name clk -period 709 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Scan held off
# scan_en is low in functional mode, so every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# Drivers, loads and derates
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port budgets and the lane register
source constraints/rpc_tile.ports.sdc
source constraints/rpc_tile.lane.sdc

# Scan ports
# With scan_en low no path starts at scan_in. The path from the last flop of each chain to scan_out carries
# no data in this mode, so it is cut. The shift mode times both.
set_input_delay {*}$outside -max 284 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 284 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
set_false_path -to [get_ports scan_out*]
