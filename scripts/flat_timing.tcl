# Tile boundary slack, flat or on the tile views

source scripts/read_hierarchy.tcl

# Write the constraints as the views session resolved them
# The port budgets count from the register nearest the mean clock arrival. On the views that is a top register,
# as in sign-off, while flat timing would also count the tiles' flops. The flat session reads these instead.
if {$analysis eq "views" && [info exists ::env(TIMING_SDC_OUT)]} {
  write_sdc $::env(TIMING_SDC_OUT)
  puts "views timing at $corner: constraints written to $::env(TIMING_SDC_OUT)"
}

# Write the worst setup and hold slack through every tile pin but the clock
# A flat tile pin whose net ends at the pin, such as the chain outputs of the last tile, has no slack at all. It
# is written as INF, as the views give it.
set clock_pin clk
set table [open $::env(TIMING_TABLE) w]
puts $table "pin\tdirection\tsetup_ps\thold_ps"
set count 0
set samples {}
foreach tile $tiles {
  foreach pin [get_pins -of_objects $tile] {
    if {[get_name $pin] eq $clock_pin} continue
    set slacks {}
    foreach property {slack_max slack_min} {
      set slack [get_property $pin $property]
      if {$slack eq ""} {
        set slack INF
      }
      lappend slacks $slack
    }
    puts $table [join [list [get_full_name $pin] [get_property $pin direction] {*}$slacks] "\t"]
    incr count
    if {$count % 97 == 0} {
      lappend samples $pin $slacks
    }
  }
}
close $table
puts "$analysis timing at $corner: $count tile pins written to $::env(TIMING_TABLE)"

# Compare a sample of the pins with a path search through them
# The table takes each pin's own slack, which the timer keeps for hierarchical pins too. A search for the worst
# path through the pin must give the same figure. Every 97th pin is taken, so that the sample spreads over the ports
# of every tile.
set checked 0
foreach {pin slacks} $samples {
  foreach delay {max min} slack $slacks {
    set paths [find_timing_paths -through $pin -path_delay $delay]
    set found [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "INF"}]
    set open_found [expr {![string is double -strict $found] || abs($found) > 1e20}]
    set open_slack [expr {![string is double -strict $slack] || abs($slack) > 1e20}]
    if {$open_found || $open_slack} {
      set agree [expr {$open_found && $open_slack}]
    } else {
      set agree [expr {abs($found - $slack) < 0.01}]
    }
    if {!$agree} {
      puts "FAIL  [get_full_name $pin]: $delay slack $slack, worst path through it $found"
      exit 1
    }
    incr checked
  }
}
puts "$analysis timing at $corner: $checked pin slacks equal the worst path through the pin"
