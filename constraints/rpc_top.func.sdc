# Compositor top, functional mode

# Core and configuration clocks
create_clock -name clk -period 709 [get_ports clk]
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Scan held off
# scan_en is low in functional mode, so every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

# General derate
# The tiles' timing views keep their delay arcs nominal and carry the derates in their check arcs only. This
# derate scales delays and not checks, so the tile instances take it like every other cell.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SRAM derate
# The depth copies and color banks have a typical view only, so they take 10% in place of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Port budgets, resets and crossings
source constraints/rpc_top.ports.sdc
source constraints/rpc_top.crossings.sdc

# Scan ports
# The last chain holds the configuration flops and shifts on cfg_clk, the others on clk. With scan_en low no
# path starts at scan_in. The paths from the last flop of each chain to scan_out carry no data in this mode,
# so they are cut. The shift mode times both.
set last_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $last_chain} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 284 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 284 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$config -max 1600 [get_ports "scan_in\[$last_chain\]"]
set_input_delay {*}$config -min 0 [get_ports "scan_in\[$last_chain\]"]
set_output_delay {*}$config -max 1600 [get_ports "scan_out\[$last_chain\]"]
set_output_delay {*}$config -min 0 [get_ports "scan_out\[$last_chain\]"]
set_false_path -to [get_ports scan_out*]

# Tile scan inputs
# A tile's timing view keeps its shift arcs from scan_in, because scan_en is an input that the view cannot hold
# low. In this mode scan_en is low inside every tile too, so the scan_in ports that feed the tiles carry no data.
set_false_path -from [get_ports $core_scan_in]
