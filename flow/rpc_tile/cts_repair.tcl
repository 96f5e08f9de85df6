# Timing repair on the built clock tree

# Delay the tree's root by one buffer
# On the 68% outline the built tree reaches the flops in 177 to 193 ps at SS, under the tile's window of 180 to
# 240 ps. A buffer beside the clk pin moves every flop later by about 30 ps.
set block [ord::get_db_block]
set clock_pin [$block findBTerm clk]
set pin_box [[lindex [$clock_pin getBPins] 0] getBBox]
set micron [$block getDbUnitsPerMicron]
set pin_x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $micron}]
insert_buffer -net [get_nets clk] -buffer_cell BUFx4_ASAP7_75t_R -location [list $pin_x 1.2] \
  -buffer_name clk_root -net_name clk_root
foreach net [$block getNets] {
  if {[string match clk_root* [$net getName]]} {
    $net setSigType CLOCK
  }
}

# Read the constraints again
# The port budgets count from the mean clock arrival at the registers, which at_mean_arrival can only
# find once the tree stands. The flow has dropped SDC_FILE by now, so the path comes from LAYOUT_SDC.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing_helper

# Pad the clock gates and tree buffers by one site
# They gather around the clock root in the middle of the tile, among the job store's nets that fan out to all
# four contexts, and without room between them that spot overflows in global routing.
set_placement_padding -instances [get_cells -filter "ref_name =~ ICG*"] -left 1 -right 1
set_placement_padding -instances [get_cells clkbuf*] -left 1 -right 1

# Legalize the repair buffers
detailed_placement
check_placement -verbose

# Report the repaired tile
estimate_parasitics -placement
source [file join [file dirname [info script]] corner_slack.tcl]
report_design_area
