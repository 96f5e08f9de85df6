# Top-level power grid

# Connect supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Centre an M8 pair on the tiles' mid-height
# The drop analysis feeds each tile's current in at the middle of every supply strap of the tile, on M5. With a
# VSS and a VDD strap 1.0 um apart and centred on that height, each net has a stack about 0.5 um from it, where
# one of them was 4 um away on the 0.12 um strap before.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set tile_middle ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TILE_MASTER)} {
    set box [$inst getBBox]
    set tile_middle [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    break
  }
}
if {$tile_middle eq ""} {
  error "no instance of $::env(TILE_MASTER) to centre the M8 straps on"
}
set core_bottom [expr {[[$block getCoreArea] yMin] / double($units)}]
set m8_offset [format %.3f [expr {fmod($tile_middle - (1.6 + 1.0) / 2.0 - $core_bottom, 8.0)}]]
puts "M8 pairs centred on the tiles' mid-height at $tile_middle um, offset $m8_offset um"

# Standard-cell rails, M5 straps, and the M8 and M9 meshes
# The V6 and V8 cut pitches keep pdngen's via arrays to the deck's cut spacing.
# Stacks from M5 to M8 stop at eight cuts a level, so that most M6 and M7
# tracks under an M8 strap stay free for signals.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 8.0 -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the SRAMs' M4 stripes to M5 straps of their own
# Their stacks stop at four cuts a level, because M6 is the only horizontal
# layer left over the memory row and the crossbar's return bus needs it.
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram7_256x32} -voltage_domains CORE \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078 -max_rows 4

# Stack the M8 straps down to the tiles' M5 straps at every crossing
# The stacks stop at eight cuts a level, as in the core grid. Across the whole strap width their M6 landing is
# 1.54 um tall, and the deck allows 0.64 um.
define_pdn_grid -name tile -macro -cells $::env(TILE_MASTER) -voltage_domains CORE
add_pdn_connect -grid tile -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
