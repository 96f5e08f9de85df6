# Planted database faults

read_db $::env(LAYOUT_DATABASE)
set block [ord::get_db_block]
set fault $::env(DATABASE_FAULT)

# Pick the first logic cell, skipping taps, fillers and ties
set victim ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    set victim $inst
    break
  }
}

switch $fault {
  off_site {
    # Shift the cell by half a site, so it leaves the site grid and overlaps its neighbour
    set site_width [[[$victim getMaster] getSite] getWidth]
    lassign [$victim getLocation] x y
    $victim setLocation [expr {$x + $site_width / 2}] $y
    puts "moved [$victim getName] by [expr {$site_width / 2}] units off its site"
  }
  in_halo {
    # Move the cell onto the top edge of the lowest macro
    set macro ""
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && ($macro eq "" || [[$inst getBBox] yMin] < [[$macro getBBox] yMin])} {
        set macro $inst
      }
    }
    set box [$macro getBBox]
    $victim setLocation [$box xMin] [$box yMax]
    puts "moved [$victim getName] onto the top edge of [$macro getName]"
  }
  unwired {
    # Remove the wires of the first net with two or more pins
    foreach net [$block getNets] {
      if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
        continue
      }
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        odb::dbWire_destroy [$net getWire]
        puts "removed the wires of [$net getName]"
        break
      }
    }
  }
  unpowered {
    # Take the cell's power pin off its net
    foreach iterm [$victim getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER"} {
        $iterm disconnect
        puts "disconnected [$victim getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  default {
    puts "unknown fault $fault"
    exit 1
  }
}

write_db $::env(BROKEN_DATABASE)
