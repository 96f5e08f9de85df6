# Compositor top, functional mode with the tiles read flat

source constraints/rpc_top.func.sdc

# Lane registers of the tiles
# The tile's own constraints take paths from its lane register as false, because the register holds its tied lane
# number from the first clock on and the tile asserts that it never changes. Read flat, every copy takes the
# same exception. On the tiles' timing views the registers lie inside the views, which already leave them out.
set tiles [get_cells -filter "ref_name == rpc_tile" *]
set lane_registers [get_cells -quiet {g_lane\[*\].u_tile/lane\[*\]*}]
if {[llength $lane_registers]} {
  if {[llength $lane_registers] != 4 * [llength $tiles]} {
    error "[llength $lane_registers] lane registers in [llength $tiles] tiles, where each has four"
  }
  set_false_path -from $lane_registers -to [concat [get_pins -hierarchical */D] [get_pins -hierarchical */ENA] \
    [all_outputs]]
} elseif {[get_property [lindex $tiles 0] is_hierarchical]} {
  error "no lane register in the flat tiles"
}
