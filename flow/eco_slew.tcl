# Slew and timing repair of a routed level

read_db $::env(ECO_DATABASE)
source $::env(ECO_HOOKS)

# Read the slow and the fast corner
# Setup is judged at the slow corner and hold at the fast one, so that a repair of one keeps the other.
define_corners slow fast
foreach lib $::env(ECO_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Extract the routed wires before the constraints are read
# The port budgets count from the register nearest the mean clock arrival, chosen once, when the constraints are
# read. Chosen on unextracted wires, a port path that this stage read at +10.2 ps missed setup in sign-off by
# 2.9 ps. Chosen after extraction, this stage's worst setup slack came within 2 ps of sign-off's.
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
write_spef $::env(ECO_SPEF)
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)

# Constrain the ports from the built tree's mean clock arrival, as after the tree
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]

# Repair in rounds until no routed slew comes within 20 ps of the cells' 320 ps limit
# The layout repairs slew on its placement estimate, and sign-off's extraction of the routed wires came out up
# to 1.2 ps over on the longest nets from the tiles' pins. This extraction differs from sign-off's by some ps
# either way, so the margin is wide. A buffer and its new wires can push a neighbour's slew up, so each round
# is judged on a fresh extraction, and the first round's list is kept as the report.
set rounds 3
for {set round 1} {$round <= $rounds} {incr round} {

  # Extract the routed wires again after a round's buffers
  if {$round > 1} {
    extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
    write_spef $::env(ECO_SPEF)
    read_spef -corner slow $::env(ECO_SPEF)
    read_spef -corner fast $::env(ECO_SPEF)
  }

  # Find the nets of the pins within the margin
  set report_file [expr {$round == 1 ? $::env(ECO_REPORT) : "$::env(ECO_REPORT).$round"}]
  report_check_types -max_slew -violators -digits 1 > $report_file
  set report [open $report_file]
  set nets {}
  array unset worst
  while {[gets $report line] >= 0} {
    if {[lindex $line end] ne "(VIOLATED)"} {
      continue
    }
    set pin [lindex $line 0]
    if {[string first / $pin] < 0} {
      continue
    }
    set net [get_nets -of_objects [get_pins $pin]]
    if {[llength $net] == 1 && [get_full_name $net] ni $nets} {
      lappend nets [get_full_name $net]
      set worst([get_full_name $net]) $pin
    }
  }
  close $report
  puts "Slew repair: round $round, [llength $nets] nets within the margin"
  if {![llength $nets]} {
    break
  }

  # Buffer each net halfway to its worst load, or size up a small driver, with the rest of the layout locked
  global_route -start_incremental
  remove_fillers
  set unlocked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend unlocked $inst
    }
  }
  set touched {}
  set stage 0
  foreach name $nets {
    set driver [get_pins -of_objects [get_nets $name] -filter "direction == output"]
    if {[llength $driver] != 1} {
      puts "Slew repair: $name skipped, [llength $driver] drivers"
      continue
    }

    # Size up a small inverter or buffer instead
    # A buffer halfway behind an x1 or x2 driver left its first stretch near the limit, and the next round's
    # buffer, legalized 11 um off in the crowded rows by the SRAMs, took a 149 um detour and 600 ps of slew.
    set driver_inst [[$block findITerm [get_full_name $driver]] getInst]
    if {[regexp {^(INV|BUF)x[12]_(ASAP7_75t_[A-Z]+)$} [[$driver_inst getMaster] getName] -> kind flavor]} {
      replace_cell [$driver instance] ${kind}x4_$flavor
      $driver_inst setPlacementStatus PLACED
      foreach iterm [$driver_inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
          lappend touched [[$iterm getNet] getName]
        }
      }
      puts "Slew repair: $name driven by [$driver_inst getName], sized up to ${kind}x4_$flavor"
      continue
    }

    lassign [[$block findITerm [get_full_name $driver]] getAvgXY] found driver_x driver_y
    lassign [[$block findITerm $worst($name)] getAvgXY] found load_x load_y
    set location [list [expr {($driver_x + $load_x) / 2.0 / $micron}] \
      [expr {($driver_y + $load_y) / 2.0 / $micron}]]
    set buffer [insert_buffer -net [get_nets $name] -buffer_cell $::env(ECO_BUFFER) -location $location \
      -buffer_name eco_slew_${round}_$stage -net_name eco_slew_${round}_$stage]
    puts "Slew repair: $name buffered by [get_full_name $buffer] at $location"
    lappend touched $name
    incr stage
  }
  detailed_placement
  foreach inst $unlocked {
    $inst setPlacementStatus PLACED
  }

  # Route the changed nets again
  foreach net [$block getNets] {
    if {[$net getName] in $touched || [string match eco_slew_${round}_* [$net getName]]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(ECO_DRC) -verbose 1
  filler_placement $::env(ECO_FILL_CELLS)
  global_connect
  check_placement
}

# Repair the last setup and hold misses on the routed wires
# The layout repairs timing on its global routes. On the routed top, hold buffers on a depth copy's address met
# longer wires, and two ends missed setup by up to 4.7 ps in sign-off's extraction.
remove_fillers
routed_timing_repair $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

# Judge the repaired layout again on its new wires
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
write_spef $::env(ECO_SPEF)
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
report_check_types -max_slew -violators -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(ECO_OUTPUT)
