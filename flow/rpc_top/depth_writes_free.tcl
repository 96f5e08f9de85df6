# Free the depth copies' write registers for legalization

# They were held where depth_writes.tcl put them through global placement. From detailed placement on they are
# ordinary placed cells, which the tree builder and the repairs treat like any other.
set freed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" &&
      [regexp {^g_lane\\?\[\d+\\?\]\.u_depth_port\.write_(q|addr_q|data_q)(\$|\\?\[)} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    incr freed
  }
}
puts "Depth write registers freed for legalization: $freed"
