# Flat timing of sampled tile pins in OpenROAD's timer, as sign-off times the top

# Read the top with every tile's netlist and parasitics
set start [clock seconds]
foreach lib $::env(TIMER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(TIMER_TILE_NETLIST)
read_verilog $::env(TIMER_TOP_NETLIST)
link_design rpc_top
set tiles [get_cells -filter "ref_name == rpc_tile" *]
if {![llength $tiles]} {
  puts "FAIL  no instance of rpc_tile in the top"
  exit 1
}
read_spef $::env(TIMER_TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(TIMER_TILE_SPEF)
}

# The constraints that the flat session of the router read, resolved, with the tiles' own exceptions
foreach sdc $::env(TIMER_SDC) {
  source $sdc
}
set_propagated_clock [all_clocks]

report_checks -path_delay min_max -format end > /dev/null
puts "timer sample: design read and timed in [expr {[clock seconds] - $start}] s"

# The worst setup and hold slack of a path through each sampled pin
set names [split [string trim [read [open $::env(TIMER_PINS)]]] "\n"]
set table [open $::env(TIMER_TABLE) w]
puts $table "pin\tsetup_ps\thold_ps"
set count 0
foreach name $names {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    puts "FAIL  no pin $name"
    exit 1
  }
  set slacks {}
  foreach delay {max min} {
    set paths [find_timing_paths -through $pin -path_delay $delay]
    if {[llength $paths]} {
      lappend slacks [get_property [lindex $paths 0] slack]
    } else {
      lappend slacks INF
    }
  }
  puts $table [join [list $name {*}$slacks] "\t"]
  incr count
}
close $table
puts "timer sample: $count pins written to $::env(TIMER_TABLE) in [expr {[clock seconds] - $start}] s"
