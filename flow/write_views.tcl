# Timing view of a level at one corner

# Set the timer as sign-off's timer works
if {![info exists ::env(VIEW_HOOKS)] || ![file readable $::env(VIEW_HOOKS)]} {
  puts "FAIL  no timer settings (VIEW_HOOKS)"
  exit 1
}
source $::env(VIEW_HOOKS)

read_db $::env(LAYOUT_DATABASE)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Take the extracted parasitics and the built clock tree of a routed level
# A placed level has no tree yet, so its clock stays ideal and its wires are estimated.
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

# Keep the clock's source latency out of the arcs
set_clock_latency -source 0 [all_clocks]

# Write the view, and the outline once
write_timing_model -library_name $::env(VIEW_NAME) $::env(VIEW_LIBERTY)
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
