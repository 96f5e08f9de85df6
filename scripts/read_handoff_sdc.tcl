# Constraints read check of a hand-off level

foreach lib $::env(SDC_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SDC_NETLIST)
link_design $::env(SDC_DESIGN)

# Read the mode's constraints from the hand-off folder, where their sources must resolve
puts "reading $::env(SDC_FILE)"
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
  puts "FAIL $::env(SDC_FILE): $message"
  exit 1
}
puts "read $::env(SDC_FILE): [llength [all_clocks]] clocks"
