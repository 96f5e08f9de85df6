# Block clock latency and skew, flat

# Set the limits, in ps
# Insertion delay and the tile clock pins hold at SS only, the skew bound at every corner.
set insertion_max 650.0
set tile_pin_max 410.0
set skew_max 120.0

source scripts/read_hierarchy.tcl
set window [expr {$corner eq "SS"}]

# Take a pin's latency midway between its early and late arrival of the rising clock
# The constraints' derates put the two arrivals 5% on either side of the tree's own delay, as in the tile check.
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Gather {latency name} of clock pins, earliest first, and note the pins without an arrival
proc collect {pins} {
  global unclocked
  set found {}
  foreach pin $pins {
    set time [latency $pin]
    if {$time eq ""} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    lappend found [list $time [get_full_name $pin]]
  }
  return [lsort -real -index 0 $found]
}

proc spread {group} {
  set times [lmap entry $group {lindex $entry 0}]
  list [lindex $times 0] [lindex $times end] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Find the SRAMs, the tiles' clock pins and the flops of each clock
set unclocked {}
set srams [get_cells -filter "ref_name =~ fakeram*" *]
set sram_names [lmap sram $srams {get_full_name $sram}]
set core_pins {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {[get_full_name [get_property $pin instance]] ni $sram_names} {
    lappend core_pins $pin
  }
}
set config_pins [all_registers -clock cfg_clk -edge_triggered -clock_pins]
set clocked [expr {[llength $core_pins] + [llength $config_pins] + [llength $srams]}]
set registers [llength [all_registers -edge_triggered -clock_pins]]
if {$registers != $clocked} {
  puts "FAIL  [expr {$registers - $clocked}] registers on neither clk nor cfg_clk"
  exit 1
}

set core [collect $core_pins]
set config [collect $config_pins]
set tile_pins [collect [get_pins -of_objects $tiles -filter "name == clk"]]
set depth_copies [collect [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128" *] -filter "name == clk"]]
set color_banks [collect [get_pins -of_objects [get_cells -filter "ref_name == fakeram7_256x32" *] -filter "name == clk"]]

# Split the core flops into the top's own and each tile's
set tile_names [lsort -dictionary [lmap tile $tiles {get_full_name $tile}]]
set tile_flops {}
set top_flops {}
foreach entry $core {
  set name [lindex $entry 1]
  set slash [string first / $name]
  set owner [string range $name 0 [expr {$slash - 1}]]
  if {$slash > 0 && $owner in $tile_names} {
    dict lappend tile_flops $owner $entry
  } else {
    lappend top_flops $entry
  }
}
puts [format "clock at %s: clk reaches %d flops (%d in the top, %d in %d tiles) and %d SRAMs, cfg_clk %d flops" \
  $corner [llength $core] [llength $top_flops] [expr {[llength $core] - [llength $top_flops]}] [llength $tiles] \
  [llength $srams] [llength $config]]

# Print each tile, with its depth copy's lead over the tile flops
# The arrival at a tile's clock pin is taken at the hierarchical pin. Lane i's depth copy is the SRAM whose name
# starts with g_lane[i], as the tile's does.
puts [format "clock at %s: %-18s %9s %15s %6s %10s %6s" $corner tile "clock pin" flops skew "depth copy" lead]
set leads {}
foreach tile $tile_names {
  set pin [lsearch -exact -inline -index 1 $tile_pins $tile/clk]
  if {![dict exists $tile_flops $tile] || ![llength $pin]} {
    puts "FAIL  no clock arrival at $tile/clk or its flops"
    exit 1
  }
  lassign [spread [dict get $tile_flops $tile]] first last mean
  set lane [string range $tile 0 [string first . $tile]]
  set copy {}
  foreach entry $depth_copies {
    if {[string first $lane [lindex $entry 1]] == 0} {
      set copy $entry
    }
  }
  if {![llength $copy]} {
    puts "FAIL  no depth copy with a clock arrival under $lane"
    exit 1
  }
  set lead [expr {$mean - [lindex $copy 0]}]
  lappend leads $lead
  puts [format "clock at %s: %-18s %9.1f %6.1f to %6.1f %6.1f %10.1f %6.1f" $corner $tile [lindex $pin 0] $first \
    $last [expr {$last - $first}] [lindex $copy 0] $lead]
}

# Print the groups
foreach {label group} [list "top flops" $top_flops "core flops" $core "tile clock pins" $tile_pins \
    "depth copies" $depth_copies "color banks" $color_banks "cfg_clk flops" $config] {
  if {![llength $group]} {
    puts "FAIL  no $label with a clock arrival"
    exit 1
  }
  lassign [spread $group] first last mean
  puts [format "clock at %s: %-15s %6d pins, %6.1f to %6.1f ps, mean %6.1f ps, spread %5.1f ps" $corner $label \
    [llength $group] $first $last $mean [expr {$last - $first}]]
}
puts [format "clock at %s: latest core flop %s" $corner [lindex $core end 1]]
puts [format "clock at %s: earliest core flop %s" $corner [lindex $core 0 1]]

# Report the SRAM leads, without a limit
lassign [spread $top_flops] first last top_mean
lassign [spread $color_banks] first last bank_mean
set leads [lsort -real $leads]
puts [format "clock at %s: depth copies lead their tile flops by %.1f to %.1f ps, mean %.1f ps" $corner \
  [lindex $leads 0] [lindex $leads end] [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}]]
puts [format "clock at %s: color banks lead the top flops by %.1f ps on the mean" $corner [expr {$top_mean - $bank_mean}]]

# Judge the limits
set failed 0
if {[llength $unclocked]} {
  puts "FAIL  [llength $unclocked] clock pins without an arrival: [join [lrange $unclocked 0 4] {, }]"
  set failed 1
}
proc judge {passed text} {
  global failed
  puts "[expr {$passed ? "PASS" : "FAIL"}]  $text"
  if {!$passed} {
    set failed 1
  }
}
lassign [spread $core] first last mean
set skew [expr {$last - $first}]
judge [expr {$skew <= $skew_max}] [format "skew over the core flops at %s %.1f ps, limit %.0f ps" $corner $skew $skew_max]
if {$window} {
  judge [expr {$last <= $insertion_max}] \
    [format "insertion delay of clk at %s %.1f ps, limit %.0f ps" $corner $last $insertion_max]
  set latest [lindex $tile_pins end 0]
  judge [expr {$latest <= $tile_pin_max}] \
    [format "tile clock pins at %s reached by %.1f ps, limit %.0f ps" $corner $latest $tile_pin_max]
  set latest [lindex $config end 0]
  judge [expr {$latest <= $insertion_max}] \
    [format "insertion delay of cfg_clk at %s %.1f ps, limit %.0f ps" $corner $latest $insertion_max]
}

if {$failed} {
  puts "clock at $corner: FAIL"
  exit 1
}
puts "clock at $corner: PASS"
