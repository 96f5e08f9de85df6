# Constraints read check of a hand-off level

foreach lib $::env(SDC_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SDC_NETLIST)
link_design $::env(SDC_DESIGN)

# Refuse any source from outside the hand-off folder
# Integration reads the folder on a machine without the sign-off installation, so a source line that reaches
# outside it must fail here too, even though the file it names exists on this machine.
set folder [file normalize [pwd]]
rename source source_inside
proc source {args} {
  set path [file normalize [lindex $args end]]
  if {[string first "$::folder/" $path] != 0} {
    set caller [info frame -1]
    set place ""
    if {[dict exists $caller file] && [dict exists $caller line]} {
      set place " at [file tail [dict get $caller file]] line [dict get $caller line]"
    }
    error "source of $path$place, outside the hand-off folder $::folder"
  }
  uplevel 1 [list source_inside {*}$args]
}

# Make the sign-off helper's commands fail if a file calls them without sourcing it
foreach command {at_mean_arrival mean_clock_arrival} {
  proc $command {args} "error {$command belongs to the sign-off installation, which the hand-off does not hold}"
}

# Read the mode's constraints from the hand-off folder
set sdc [file normalize $::env(SDC_FILE)]
puts "reading $::env(SDC_FILE)"
if {[string first "$folder/" $sdc] != 0} {
  puts "FAIL $::env(SDC_FILE) is outside the hand-off folder $folder"
  exit 1
}
if {[catch {read_sdc $sdc} message]} {
  puts "FAIL $::env(SDC_FILE): $message"
  exit 1
}
puts "read $::env(SDC_FILE): [llength [all_clocks]] clocks"
