=====================================
Tile sign-off 3: the first PASS
=====================================

The whole sign-off of Tile route 2 was run with ``make signoff-tile SIGNOFF_FLAGS=--record`` on four threads, at
commit 35f7d6a with the layout and its settings of that commit. It ended in SIGNOFF PASS after 25 minutes, and
wrote its figures into ``runs/signoff.csv``. ``runs/rpc_tile-signoff-3.txt`` holds the check lines as printed.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 386 s
   PASS  drc          3 of 3 items passed, 1421 s
   PASS  mutants      2 of 2 items passed, 1470 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS rpc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile sign-off 1
     - Tile sign-off 3
     - Target
   * - Worst setup slack, SS
     - 14.4 ps
     - 12.9 ps
     - not negative
   * - Worst hold slack, FF
     - 5.4 ps
     - 6.0 ps
     - not negative
   * - Clock latency at SS, skew, clock slew
     - 215.2 ps mean, 14.6 ps, 35.4 ps
     - 218.7 ps mean, 9.2 ps, 33.5 ps
     - 180 to 240 ps, 60 ps, 60 ps
   * - Static drop at the workload's power
     - 0.40% at 5.16 mW
     - 0.46% (3.2 mV) at 5.15 mW
     - 0.5%
   * - Die, core, cell area
     - 2,826 um2, 2,684 um2, 1,977 um2
     - 3,107 um2, 2,958 um2, 2,005 um2
     -
   * - Utilization
     - 74.7%, cells and taps over the rows
     - 68.8%, sign-off's figure
     - 68%
   * - Placed cells, registers
     - 11,775, 2,955
     - 11,969, 2,959
     -
   * - Line and branch coverage, mutants caught
     - 100%, 100%, 96.7%
     - 100%, 100%, 100%
     -
   * - DRC markers judged, stock markers
     - 0, 12,466
     - 0, 12,789
     - 0

The drop rose from 0.40% to 0.46% with the taller tile, whose M5 supply pins are further from its middle, and
stays under the tile's share of 0.5%.

Notes of the run
================

* The RTL proof rests on 20,000 random cycles for 176 of its 9,135 compare points, all in the blend's B1
  products.
* The equivalence and crossing checks hold ``scan_en`` at 0, and the crossing check does not search the shift
  mode.
* Activity for power comes from a run without cell delays, so glitch power is left out.
