# Routed ECO hooks

# Repair setup and hold on the extracted routed wires, routing and extracting again after each round
proc routed_timing_repair {setup_margin hold_margin} {
  repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin $hold_margin -skip_design
}
