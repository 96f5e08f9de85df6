# Database check hooks

# Count opens, dead ends and rings of the routed wires
proc wiring_faults {} {
  return [check_wiring -verbose]
}
