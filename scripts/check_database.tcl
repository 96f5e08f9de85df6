# Routed database check

set start [clock milliseconds]
read_db $::env(LAYOUT_DATABASE)
set block [ord::get_db_block]
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]

# Supply nets of each level
set supply_nets {
  rpc_tile {power VDD ground VSS}
  rpc_top {power VDD ground VSS}
}
if {![dict exists $supply_nets $level]} {
  puts "FAIL level: no supply nets are named for $level"
  exit 1
}
set power_name [dict get $supply_nets $level power]
set ground_name [dict get $supply_nets $level ground]

# Connectivity check of the router, from the tools' hooks
if {[info exists ::env(CHECK_HOOKS)] && $::env(CHECK_HOOKS) ne ""} {
  source $::env(CHECK_HOOKS)
}

set items 0
set failed 0

# Print one item with up to five of its faults
proc report_item {name faults summary} {
  incr ::items
  if {[llength $faults] == 0} {
    puts "PASS $name: $summary"
    return
  }
  incr ::failed
  puts "FAIL $name: $summary"
  foreach fault [lrange $faults 0 4] {
    puts "  $fault"
  }
  if {[llength $faults] > 5} {
    puts "  and [expr {[llength $faults] - 5}] more"
  }
}

proc micron {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

puts "Database check of $level: [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

# Sort the instances into macros and standard cells
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Check that every instance is placed and every macro is held in place
set faults {}
foreach inst $cells {
  set status [$inst getPlacementStatus]
  if {$status ni {PLACED FIRM FIXED LOCKED}} {
    lappend faults "[$inst getName] is $status"
  }
}
foreach inst $macros {
  set status [$inst getPlacementStatus]
  if {$status ni {FIRM FIXED LOCKED}} {
    lappend faults "macro [$inst getName] is $status"
  }
}
report_item placement_status $faults "[llength $faults] of [llength $cells] cells and [llength $macros] macros unplaced or loose"

# Check that every instance lies inside the core
set core [$block getCoreArea]
set faults {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "[$inst getName] at ([micron [$box xMin]], [micron [$box yMin]])"
  }
}
report_item inside_core $faults "[llength $faults] instances outside the core, ([micron [$core xMin]], [micron [$core yMin]]) to ([micron [$core xMax]], [micron [$core yMax]]) um"

# Check the standard cells on rows and sites, and for overlaps
if {[catch {check_placement -verbose} message]} {
  report_item cell_legality [list "$message, listed in the log"] "standard cells off their rows, off sites or overlapping"
} else {
  report_item cell_legality {} "standard cells on [llength [$block getRows]] rows, on sites and apart"
}

# Check that macros overlap neither each other nor any standard cell in their halo
# The halo is the one that cuts the rows around macros, taken from the level's flow settings.
set halo_x 0
set halo_y 0
if {[llength $macros] > 0} {
  set settings [file join [file dirname [info script]] .. flow $level config.mk]
  set handle [open $settings]
  foreach line [split [read $handle] \n] {
    regexp {^export\s+MACRO_ROWS_HALO_X\s*=\s*([0-9.]+)\s*$} $line -> halo_x
    regexp {^export\s+MACRO_ROWS_HALO_Y\s*=\s*([0-9.]+)\s*$} $line -> halo_y
  }
  close $handle
}
set faults {}
if {[llength $macros] > 0 && ($halo_x == 0 || $halo_y == 0)} {
  lappend faults "no macro halo in the flow settings of $level"
}
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]

# Index the halo boxes on a coarse grid so that each cell meets only the macros near it
set bin [expr {20 * $dbu}]
array set halo_bins {}
foreach inst $macros {
  set box [$inst getBBox]
  set left [expr {[$box xMin] - $halo_x}]
  set bottom [expr {[$box yMin] - $halo_y}]
  set right [expr {[$box xMax] + $halo_x}]
  set top [expr {[$box yMax] + $halo_y}]
  for {set i [expr {$left / $bin}]} {$i <= $right / $bin} {incr i} {
    for {set j [expr {$bottom / $bin}]} {$j <= $top / $bin} {incr j} {
      lappend halo_bins($i,$j) [list $inst $left $bottom $right $top]
    }
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set box [[lindex $macros $i] getBBox]
  foreach other [lrange $macros [expr {$i + 1}] end] {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macros [[lindex $macros $i] getName] and [$other getName] overlap"
    }
  }
}
foreach inst $cells {
  set box [$inst getBBox]
  set near {}
  foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    set key "[expr {$x / $bin}],[expr {$y / $bin}]"
    if {[info exists halo_bins($key)]} {
      lappend near {*}$halo_bins($key)
    }
  }
  foreach entry [lsort -unique $near] {
    lassign $entry macro left bottom right top
    if {[$box xMin] < $right && $left < [$box xMax] && [$box yMin] < $top && $bottom < [$box yMax]} {
      lappend faults "[$inst getName] within the halo of [$macro getName]"
    }
  }
}
report_item macro_halo $faults "[llength $faults] overlaps of [llength $macros] macros with a halo of [micron $halo_x] x [micron $halo_y] um"

# Check the supply nets and their special wires
set faults {}
set supply_count 0
foreach {name type} [list $power_name POWER $ground_name GROUND] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend faults "$name is missing"
    continue
  }
  if {[$net getSigType] ne $type || ![$net isSpecial]} {
    lappend faults "$name is [$net getSigType], special [$net isSpecial]"
  }
  set shapes 0
  foreach swire [$net getSWires] {
    incr shapes [llength [$swire getWires]]
  }
  if {$shapes == 0} {
    lappend faults "$name has no special wires"
  }
  incr supply_count $shapes
}
report_item supply_nets $faults "$power_name and $ground_name with $supply_count special shapes, [llength $faults] faults"

# Check that every supply pin of every instance is on its supply net
set faults {}
set pin_count 0
foreach inst [$block getInsts] {
  set found {}
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr pin_count
    lappend found $type
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? $power_name : $ground_name}]
    if {$net eq "NULL"} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getName] ne $expected} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
  if {"POWER" ni $found || "GROUND" ni $found} {
    lappend faults "[$inst getName] ([[$inst getMaster] getName]) lacks a power or ground pin"
  }
}
report_item supply_pins $faults "[llength $faults] of $pin_count supply pins unconnected or on another net"

# Check that each supply net's shapes and pins form one piece
foreach name [list $power_name $ground_name] {
  if {[$block findNet $name] eq "NULL"} {
    report_item grid_$name [list "$name is missing"] "$name not checked"
  } elseif {[catch {check_power_grid -net $name} message]} {
    report_item grid_$name [list "$message, listed in the log"] "$name shapes or pins apart from its grid"
  } else {
    report_item grid_$name {} "every shape of $name joined"
  }
}

# Check that every signal net with two or more pins has wires
set faults {}
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} {
    continue
  }
  incr routed
  set wire [$net getWire]
  if {$wire eq "NULL" || [$wire length] == 0} {
    lappend faults "[$net getName] with $pins pins has no wires"
  }
}
report_item routed_nets $faults "[llength $faults] of $routed nets with two or more pins unrouted"

# Check the wires for opens with the router's own check
if {[info commands wiring_faults] eq ""} {
  report_item wiring_opens [list "no connectivity check of the router was given"] "opens not checked"
} else {
  set count [wiring_faults]
  set faults [expr {$count == 0 ? {} : [list "listed in the log by the router"]}]
  report_item wiring_opens $faults "$count opens, dead ends or rings in the wires"
}

set seconds [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]
puts "Database check of $level: $items items, $failed failed, [llength $macros] macros, $routed nets routed, $seconds s"
if {$failed > 0} {
  exit 1
}
