# Compositor top, the tiles' own exceptions where the tiles are read flat

# Lane registers of the tiles
# The tile's own constraints take paths from its lane register as false in functional mode, because the register
# holds its tied lane number from the first clock on and the tile asserts that it never changes. Read flat, every
# copy takes the same exception. The tiles' timing views leave these paths out in both modes, which holds in
# shift mode too, where they end at data inputs that no scan flop captures while scan_en is high.
set tiles [get_cells -filter "ref_name == rpc_tile" *]
set lane_registers [get_cells -quiet {g_lane\[*\].u_tile/lane\[*\]*}]
if {[llength $lane_registers] != 4 * [llength $tiles]} {
  error "[llength $lane_registers] lane registers in [llength $tiles] tiles, where each has four"
}
set_false_path -from $lane_registers
