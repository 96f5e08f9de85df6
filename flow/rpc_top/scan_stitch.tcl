# Scan chains by location

source [file join [file dirname [info script]] util.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place once without the pins' pull if nothing is placed yet
# The pins are fixed at the floorplan, so the flow skips this placement, and
# the chains need locations.
set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced] && ![$inst isFixed]} {
    set placed 1
    break
  }
}
if {!$placed} {
  global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# Follow a clock pin back through buffers and gates to its port.
proc ::clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
      set iterm [$inst getFirstInput]
    } else {
      utl::error FLW 131 "Clock of [[$iterm getInst] getName] passes through $cell [$inst getName]"
    }
  }
  return ""
}

proc ::port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 132 "No port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Drive a scan output port from a net, dropping its tie cell.
proc ::drive_scan_out {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old [$bterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getBTerms]] == 0} {
      set loads 0
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$old getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old
      }
    }
  }
  $bterm connect $net
}

proc ::output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Name the clock gate that drives a clock pin, or none for a pin on the root
proc ::clock_gate {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach candidate [$net getITerms] {
    set inst [$candidate getInst]
    if {[$candidate isOutputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
  }
  return ""
}

# Sort the scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    set clock_pin [$inst findITerm CLK]
    set port [clock_port $clock_pin]
    if {$port ni {clk cfg_clk}} {
      utl::error FLW 133 "Scan flop [$inst getName] is clocked from '$port'"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $port [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $inst \
      [clock_gate $clock_pin]]
  }
}

# Order each domain in 20 um columns, up one column and down the next
set band 20.0
proc ::serpentine {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign $flop x y inst
    set column [expr {int(floor($x / $band))}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $x $y $inst]
  }
  return [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
}

# Order each domain gate by gate, the gates by where their flops lie
# The tree gives the flops behind one clock gate a common branch down to their leaves, so a scan hop inside a
# gate's group needs no hold buffer. Hops between branches that split near the root needed one or two each.
proc ::gate_order {flops band} {
  set groups {}
  foreach flop $flops {
    dict lappend groups [lindex $flop 3] $flop
  }
  set centres {}
  dict for {gate members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 0]}]
      set sum_y [expr {$sum_y + [lindex $member 1]}]
    }
    set count [llength $members]
    lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $gate]
  }
  set ordered {}
  foreach centre [serpentine $centres $band] {
    lappend ordered {*}[serpentine [dict get $groups [lindex $centre 4]] $band]
  }
  return $ordered
}

# Core flops make two chains, configuration flops one
set tile_chains [expr {2 * [llength [lsearch -all -exact \
  [lmap inst [$block getInsts] {[$inst getMaster] getName}] $::env(TILE_MASTER)]]}]
set chains [list clk $tile_chains clk [expr {$tile_chains + 1}] cfg_clk [expr {$tile_chains + 2}]]
foreach domain {clk cfg_clk} {
  if {![dict exists $domains $domain]} {
    utl::error FLW 134 "No scan flops on $domain"
  }
  set ordered [gate_order [dict get $domains $domain] $band]
  set ports [lmap {clock port} $chains {if {$clock eq $domain} {set port} else {continue}}]
  set count [llength $ports]
  set total [llength $ordered]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set segment [lrange $ordered $first $last]
    set port [lindex $ports $chain]

    # Start each chain at the end nearer its scan_in pin
    set pin_location [[$block findBTerm "scan_in\[$port\]"] getBBox]
    set pin_x [expr {double([$pin_location xMin]) / $dbu}]
    set pin_y [expr {double([$pin_location yMin]) / $dbu}]
    set head [lindex $segment 0]
    set tail [lindex $segment end]
    if {hypot([lindex $tail 2] - $pin_x, [lindex $tail 3] - $pin_y) <
        hypot([lindex $head 2] - $pin_x, [lindex $head 3] - $pin_y)} {
      set segment [lreverse $segment]
    }

    # Stitch scan_in, SI to QN along the chain, then scan_out
    set net [port_net "scan_in\[$port\]"]
    foreach flop $segment {
      set inst [lindex $flop 4]
      [$inst findITerm SI] connect $net
      set net [output_net $inst QN]
    }
    drive_scan_out "scan_out\[$port\]" $net
    puts [format "Chain %d on %s: %d flops" $port $domain [llength $segment]]
  }
}

# Bring each tile's two chains to their own ports
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TILE_MASTER)} {
    continue
  }
  set lane [macro_index $inst]
  foreach bit {0 1} {
    set port [expr {2 * $lane + $bit}]
    set scan_in [$inst findITerm "scan_in\[$bit\]"]
    set net [port_net "scan_in\[$port\]"]
    if {[$scan_in getNet] ne $net} {
      if {[$scan_in getNet] ne "NULL"} {
        $scan_in disconnect
      }
      $scan_in connect $net
    }
    drive_scan_out "scan_out\[$port\]" [output_net $inst "scan_out\[$bit\]"]
  }
}
puts "Chains stitched: [expr {$tile_chains + 3}]"
