# Tile power grid

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5
# The grid stops at M5, the tile's top layer, and the straps are its supply pins. The top's grid lands on them from above.
# The five strap pairs are centred in the core, so that no cell lies more than 2.7 um from a strap. With the first
# pair at the west edge, the cells along the east edge were 4.7 um from one and dropped 0.7%.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core_width [expr {([[$block getCoreArea] xMax] - [[$block getCoreArea] xMin]) / double($units)}]
set strap_offset [format %.3f [expr {($core_width - (4 * 5.4 + 0.12 + 0.072 + 0.12)) / 2.0}]]
puts "M5 strap pairs from $strap_offset um, core $core_width um wide"
define_pdn_grid -name tile -voltage_domains CORE -pins M5
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $strap_offset
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
