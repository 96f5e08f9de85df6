# Reference pins of the port budgets

set corners $::env(REFERENCE_CORNERS)
set work $::env(REFERENCE_WORK)
file mkdir $work
define_corners {*}$corners

# Read the libraries of every corner, with the clock gates mended
# The kit's ICG cells put a condition on one falling arc from CLK to GCLK. With scan_en held high, as in the
# shift mode, that condition also disables the rising arc, and every gated register drops out of the mean.
# The sign-off's timer reads the cells with the condition removed, so the copies read here are mended alike.
set condition {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
foreach corner $corners {
  foreach lib $::env(REFERENCE_LIBS_$corner) {
    set handle [open $lib rb]
    if {[file extension $lib] eq ".gz"} {
      zlib push gunzip $handle
    }
    set text [read $handle]
    close $handle
    set mended [regsub -all $condition $text {\1} text]
    if {$mended} {
      set lib [file join $work [regsub {\.gz$} [file tail $lib] {}]]
      set handle [open $lib w]
      puts -nonewline $handle $text
      close $handle
      puts "reference pins: $mended clock gate arcs mended in [file tail $lib] at $corner"
    }
    read_liberty -corner $corner $lib
  }
}

# Read the routed level with its parasitics at every corner
foreach lef $::env(REFERENCE_LEFS) {
  read_lef $lef
}
read_def $::env(REFERENCE_DEF)
foreach corner $corners {
  read_spef -corner $corner $::env(REFERENCE_SPEF)
}

# Read the committed constraints on the built tree
# The helper that they source picks, for each clock, the register nearest the mean arrival at every corner
# loaded together, and keeps its choice in ::clock_arrival::chosen.
set ::clock_tree_built 1
puts "reference pins: reading $::env(REFERENCE_SDC)"
read_sdc $::env(REFERENCE_SDC)
if {![array exists ::clock_arrival::chosen] || ![array size ::clock_arrival::chosen]} {
  puts "FAIL  $::env(REFERENCE_SDC) resolved no reference pin"
  exit 1
}

# Write each chosen pin with the mean arrival and the pin's distance from it at every corner
set picoseconds [expr {[sta::unit_scale time] / 1e-12}]
set table [open $::env(REFERENCE_TABLE) w]
set heading [list clock pin]
foreach corner $corners {
  lappend heading ${corner}_mean_ps ${corner}_offset_ps
}
puts $table [join $heading "\t"]
set clocks {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set pin $::clock_arrival::chosen($key)
  set name [get_full_name $pin]
  set clock [lindex [split $key ,] 0]
  if {$clock in $clocks} {
    puts "FAIL  $clock has more than one reference pin"
    exit 1
  }
  lappend clocks $clock
  set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  set row [list $clock $name]
  set figures {}
  foreach corner $corners {
    set mean [mean_clock_arrival $clock $corner]
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
      puts "FAIL  no rising arrival of $clock at $name at $corner"
      exit 1
    }
    set offset [expr {($early + $late) / 2 - $rise - $mean}]
    lappend row [format %.3f [expr {$mean * $picoseconds}]] [format %.4f [expr {$offset * $picoseconds}]]
    lappend figures "$corner [format %+.2f [expr {$offset * $picoseconds}]] ps"
  }
  puts $table [join $row "\t"]
  puts "reference pin of $clock: $name, from the mean arrival [join $figures {, }]"
}
close $table
