# Top and tiles at one corner, flat or on the tile views

set corner $::env(TIMING_CORNER)
set analysis $::env(TIMING_ANALYSIS)
set tile_cell rpc_tile
if {$analysis ni {flat views}} {
  puts "FAIL  analysis $analysis is neither flat nor views"
  exit 1
}

# Set the timer as sign-off's timer works
if {![info exists ::env(TIMING_HOOKS)] || ![file readable $::env(TIMING_HOOKS)]} {
  puts "FAIL  no timer settings (TIMING_HOOKS)"
  exit 1
}
source $::env(TIMING_HOOKS)

# Read the top with the tile netlist or the tile view
puts "$analysis timing at $corner: reading the design"
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
if {$analysis eq "flat"} {
  read_verilog $::env(TIMING_TILE)
} else {
  read_liberty $::env(TIMING_TILE)
}
read_verilog $::env(TIMING_TOP_NETLIST)
link_design -hier rpc_top

set tiles [get_cells -filter "ref_name == $tile_cell" *]
if {![llength $tiles]} {
  puts "FAIL  no instance of $tile_cell in the top"
  exit 1
}
puts "$analysis timing at $corner: [llength $tiles] instances of $tile_cell"

# Read the parasitics, the tile's own at each instance
read_spef $::env(TIMING_TOP_SPEF)
if {$analysis eq "flat"} {
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(TIMING_TILE_SPEF)
  }
}

# Constrain as sign-off does, with the clocks propagated
# With the tree marked as built, the port budgets count from the mean clock arrival at the registers.
set ::clock_tree_built 1
foreach sdc $::env(TIMING_SDC) {
  source $sdc
}
set_propagated_clock [all_clocks]

# Check that every loaded net has parasitics
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "FAIL  no count of unannotated drivers in the report"
  exit 1
}
set names [lmap line [regexp -all -inline -line {^\s+\S+$} $annotation] {string trim $line}]
if {[llength $names] != $unannotated + $partial} {
  puts "FAIL  [expr {$unannotated + $partial}] drivers without full parasitics counted, [llength $names] listed"
  exit 1
}
set missing {}
foreach name $names {
  set driver [get_pins -quiet [string map {\\ {}} $name]]
  if {![llength $driver]} {
    lappend missing $name
    continue
  }
  set net [get_nets -of_objects $driver]
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] || [llength [get_ports -quiet -of_objects $net]]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  puts "FAIL  [llength $missing] loaded drivers without parasitics: [join [lrange $missing 0 4] {, }]"
  exit 1
}
