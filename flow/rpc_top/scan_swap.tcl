# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 121 "Port scan_en drives no net"
}

# Plain flops and their scan twins, which keep D, CLK and QN and add SE and SI
set twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  set name [$inst getName]
  set master_name [$master getName]
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> cell suffix]} {
    utl::error FLW 122 "Unknown sequential cell $master_name at $name"
  }
  if {[string match SDF* $cell] || [string match ICG* $cell]} {
    continue
  }

  # Keep synchronizer stages plain
  set plain 0
  foreach pattern $::env(SCAN_PLAIN_FLOPS) {
    if {[string match $pattern [string map {\\ ""} $name]]} {
      set plain 1
    }
  }
  if {$plain} {
    incr kept
    continue
  }

  if {![dict exists $twins $cell]} {
    utl::error FLW 123 "No scan twin for $master_name at $name"
  }
  set twin [$db findMaster "[dict get $twins $cell]$suffix"]
  if {$twin eq "NULL"} {
    utl::error FLW 124 "Scan cell [dict get $twins $cell]$suffix is not loaded"
  }

  # Rebuild the flop under its own name
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach pin {D CLK QN} {
    if {[dict get $nets $pin] ne "NULL"} {
      [$inst findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan swap: $swapped flops swapped, $kept kept plain"
if {$swapped == 0} {
  utl::error FLW 125 "No flop was swapped"
}

# Tie every clock gate's test enable to scan_en
# Synthesis ties SE low, so a gate whose enable is low would hold its flops still during the shift.
set gates 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set old [$test_enable getNet]
  if {$old ne "NULL"} {
    $test_enable disconnect
    lappend ties $old
  }
  $test_enable connect $scan_enable
  incr gates
}

# Remove the tie cells that are left without a load
foreach net [lsort -unique $ties] {
  if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
    continue
  }
  foreach pin [$net getITerms] {
    odb::dbInst_destroy [$pin getInst]
  }
  odb::dbNet_destroy $net
}
puts "Scan swap: $gates clock gates take their test enable from scan_en"
