# Write registers of the depth copies, placed beside their pins

# A lane's write enable, address and data registers drive its depth copy's pins and nothing else. Left to the
# placer, the registers of lanes 6 and 7 went in part to the far side of copy 6, into a bank's channel, and their
# wires crossed the copy: after routing, 67 nets came within the slew margin, at up to 524 ps, and the router
# left violations over the copy. A placement region kept them in the channel but also kept every other cell out
# of it, so that the legalizer moved cells by up to 124 um. Each register is therefore placed here, before global
# placement, in the row of its pin and a short way from the copy's pin edge, and held there (FIRM) through global
# placement. The rest of the channel stays free for the hold buffers of those pins and for the read side.
# depth_writes_free.tcl frees them before detailed placement: held through the clock tree as well, they left the
# whole tree one level deeper, with the tiles' clock pins 150 ps later at global route.
source [file join [file dirname [info script]] util.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gap [expr {round(0.54 * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Cells already standing in the rows: end caps and taps
set rows {}
foreach row [$block getRows] {
  lappend rows [list $row [$row getBBox]]
}
array unset taken
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    continue
  }
  set box [$inst getBBox]
  lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
}

# The row that holds a y, and a free x in it at or beyond the wanted one, moving away from the pin edge
proc ::depth_write_spot {rows_var taken_var y x width step} {
  upvar $rows_var rows $taken_var taken
  foreach entry $rows {
    lassign $entry row box
    if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x + $width > [$box xMax]} {
      continue
    }
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set x [expr {$origin + (($x - $origin + ($step > 0 ? $site - 1 : 0)) / $site) * $site}]
    set used [expr {[info exists taken([$box yMin])] ? $taken([$box yMin]) : {}}]
    for {set tries 0} {$tries < 40} {incr tries} {
      if {$x < [$box xMin] || $x + $width > [$box xMax]} {
        return {}
      }
      set clash 0
      foreach span $used {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          set clash 1
          break
        }
      }
      if {!$clash} {
        return [list $row $x [$box yMin]]
      }
      incr x [expr {$step * $site}]
    }
    return {}
  }
  return {}
}

set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] ne "fakeram_256x128"} {
    continue
  }
  set lane [::macro_index $inst]
  set box [$inst getBBox]
  # A copy turned R180 has its pins on its east edge, a mirrored one (MX) on its west edge.
  switch [$inst getOrient] {
    R180 {set step 1}
    MX {set step -1}
    default {utl::error FLW 132 "Depth copy [$inst getName] stands [$inst getOrient], not R180 or MX"}
  }
  set pin_edge [expr {$step > 0 ? [$box xMax] : [$box xMin]}]
  set count 0
  foreach reg [$block getInsts] {
    if {![regexp {^g_lane\\?\[(\d+)\\?\]\.u_depth_port\.write_(q|addr_q|data_q)(?:\\?\[(\d+)\\?\])?\$} [$reg getName] \
           -> reg_lane kind bit]} {
      continue
    }
    if {$reg_lane != $lane} {
      continue
    }
    switch $kind {
      q {set pin we_in}
      addr_q {set pin "addr_in\[$bit\]"}
      data_q {set pin "wd_in\[$bit\]"}
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 134 "Depth copy [$inst getName] has no pin $pin"
    }
    set pin_y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
    set width [[$reg getMaster] getWidth]
    set wanted [expr {$step > 0 ? $pin_edge + $gap : $pin_edge - $gap - $width}]
    set spot {}
    # Try the pin's own row first, then the rows next to it
    foreach offset {0 1 -1 2 -2 3 -3 4 -4} {
      set y [expr {$pin_y + $offset * $row_height}]
      set spot [::depth_write_spot rows taken $y $wanted $width $step]
      if {$spot ne {}} {
        break
      }
    }
    if {$spot eq {}} {
      utl::error FLW 135 "No place for [$reg getName] beside pin $pin of [$inst getName]"
    }
    lassign $spot row x y
    $reg setOrient [$row getOrient]
    $reg setLocation $x $y
    $reg setPlacementStatus FIRM
    lappend taken($y) [list $x [expr {$x + $width}]]
    incr count
  }
  if {$count != 137} {
    utl::error FLW 136 "Lane $lane has $count write registers, not 137"
  }
  incr placed $count
}
puts "Depth write registers: $placed placed beside their pins"
