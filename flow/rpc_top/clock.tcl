# Top clock tree settings

# Estimate clock wires on M5
# The platform prices clock wires at about 51 ohm/um, more than twice what M5 and the trunk's layers have, and a
# tree sized on that estimate comes out later than the routed one.
set_wire_rc -clock -layer M5

# Clock the SRAMs ahead of the registers
# The SRAMs' 50 ps input hold wants them clocked ahead of the registers that drive them. The tree builds this
# latency as skew and then drops it. A lead of 35 ps keeps the tile clock pins within 410 ps, and 50 ps did not.
set_clock_latency -35 [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == clk"]

# Upsize the clock gates that drive registers
# A gate of the smallest size drives only a few sinks, so the tree builder hangs two to four buffer levels
# under each gated branch, and the whole tree is then delayed to match the deepest of them. A gate of four
# times the drive takes most gated branches in one or two levels. The gates of the SRAMs drive one pin each
# and keep their size.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set upsized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_R"} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL" && [llength [$gated getITerms]] > 3} {
    $inst swapMaster $gate_master
    incr upsized
  }
}
puts "Clock gates upsized to ICGx4: $upsized"
