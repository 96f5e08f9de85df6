# Compositor top, scan shift

# Shift clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Scan enabled
# scan_en is high for the whole shift, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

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

# Every port at 40% of the shift period, on the clock of its own logic
# The last scan chain holds the configuration flops, so it belongs to cfg_clk with the register port.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]
set last_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_inputs {src_valid src_type* src_data* out_ready disp_frame_start disp_stall scan_en}
set core_outputs {src_ready out_valid out_data*}
for {set chain 0} {$chain < $last_chain} {incr chain} {
  lappend core_inputs "scan_in\[$chain\]"
  lappend core_outputs "scan_out\[$chain\]"
}
set config_inputs [list cfg_req cfg_write cfg_addr* cfg_wdata* "scan_in\[$last_chain\]"]
set config_outputs [list cfg_ack cfg_rdata* "scan_out\[$last_chain\]"]
set_input_delay {*}$core -max 4000 [get_ports $core_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_inputs]
set_output_delay {*}$core -max 4000 [get_ports $core_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_outputs]
set_input_delay {*}$config -max 4000 [get_ports $config_inputs]
set_input_delay {*}$config -min 0 [get_ports $config_inputs]
set_output_delay {*}$config -max 4000 [get_ports $config_outputs]
set_output_delay {*}$config -min 0 [get_ports $config_outputs]

# Resets and crossings
source constraints/rpc_top.crossings.sdc
