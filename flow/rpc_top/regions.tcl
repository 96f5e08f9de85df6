# Placement region of the core reset

# Keep the core reset's synchronizer and stretcher together in the middle of the top-logic channel
# Left to the placer, the synchronizer went to the south edge near rst_n, and the paths from it to the stretcher
# copies of the east lanes took 780 ps. In one spot those paths stay short, and each copy reaches its own region
# with a whole cycle.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set memory_top 0
set tile_bottom [[$block getCoreArea] yMax]
set row_west [[$block getCoreArea] xMax]
set row_east 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![string match fakeram* [$master getName]]} {
    set tile_bottom [expr {min($tile_bottom, [$box yMin])}]
    set row_west [expr {min($row_west, [$box xMin])}]
    set row_east [expr {max($row_east, [$box xMax])}]
  } else {
    set memory_top [expr {max($memory_top, [$box yMax])}]
  }
}

# Keep two rows from the macros, as their halos do, and take 30 um of the channel's length
set halo [expr {round(0.54 * $dbu)}]
set width [expr {round(30.0 * $dbu)}]
set middle [expr {($row_west + $row_east) / 2}]
set region [odb::dbRegion_create $block core_reset]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$middle - $width / 2}] [expr {$memory_top + $halo}] \
  [expr {$middle + $width / 2}] [expr {$tile_bottom - $halo}]
set group [odb::dbGroup_create $region core_reset]
set members 0
foreach inst [$block getInsts] {
  if {[string match "u_core_reset.*" [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
if {$members == 0} {
  utl::error FLW 131 "No instance of u_core_reset to place in its region"
}
puts [format "Core reset region: %d cells in %.1f x %.1f um at x %.1f" $members \
  [expr {double($width) / $dbu}] [expr {double($tile_bottom - $memory_top - 2 * $halo) / $dbu}] \
  [expr {double($middle) / $dbu}]]
source [file join [file dirname [info script]] depth_writes.tcl]
