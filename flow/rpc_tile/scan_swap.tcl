# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace each plain flop by the scan flop of the same drive and Vt
# The two masters differ in their pins, so each flop is rebuilt under its own name and rewired.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend kept $name
    continue
  }

  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

# Stop on any flop or latch left out of the chains
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDFL|DHL|DLL)} $master] && [$inst getName] ni $kept} {
    lappend plain "[$inst getName] ($master)"
  }
}
if {[llength $plain]} {
  utl::error FLW 901 "Flops without a scan twin: [join [lrange $plain 0 9] {, }]"
}
puts "Scan swap: $swapped flops swapped, [llength $kept] left plain by SCAN_EXCLUDE"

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
