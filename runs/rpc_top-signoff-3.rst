=====================================================
Top sign-off 3: every check passes but the VDD drop
=====================================================

The whole sign-off of Top route 3 was run with ``make signoff-top SIGNOFF_FLAGS=--record`` on twelve threads, at
commit b599867, with the tile's passing run (Tile sign-off 3) as its level below. It took 77 minutes, 72 of them
in the DRC deck's 330 windows (a fifth of the die's 1,650), and wrote its figures into ``runs/signoff.csv``. ``runs/rpc_top-signoff-3.txt``
holds the check lines as printed.

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1640 s
           fail drop/VDD: 2.3706 % (at most 2), 16.6 mV at g_lane[15].u_tile (726.504, 155.362)
   PASS  drc          3 of 3 items passed, 4335 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF FAIL rpc_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, record

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - ``func``
     - ``shift``
   * - Worst setup slack at SS, TT, FF
     - 24.1, 107.8 and 156.2 ps
     - 239.7 ps at SS
   * - Worst hold slack at SS, TT, FF
     - 4.7, 4.8 and 3.7 ps
     - 4.7, 4.8 and 3.7 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Target
   * - Mean clock latency of the top's registers at SS, their skew, clock slew
     - 528.4 ps, 66.8 ps, 36.4 ps
     -
   * - Static drop at 262.9 mW, VDD and VSS
     - 2.37% and 1.85%
     - 2.0%
   * - Line and branch coverage of the top's RTL
     - 99.6% and 99.4%
     - 90%
   * - Mutants caught, of them on control
     - 96.7%, 100%
     -
   * - DRC markers judged, stock markers
     - 0 in 330 of 1,650 windows, 235,471
     - 0
   * - Die area
     - 158,072 um2
     - 158,100 um2 at most (goal)
   * - Cells of all levels
     - 195,930 logic cells
     -

Every miss of Top sign-off 1 is answered: shift hold, gate-level simulation, the DRC deck over the 330 windows
that it draws (the other 1,320 windows of 10 um are not checked), levels and record. The slew of Top sign-off 2 passes after the routed ECO.

The VDD drop
============

Every tile shows the same worst VDD node, at the middle of its third M5 supply strap, 16.2 to 16.6 mV below the
supply. VSS, on the same grid pattern, drops 13.0 mV, the same as on the first layout, where VDD dropped 11.5 mV.
Over tile 15 the VDD straps take 70 stacks from M8 and 42 vias from M9, against 65 and 52 for VSS. The cause of
the difference between the nets was not found in the time of this run, and no fix was tried. The item stands in
``signoff/pending``. The row was written during the run, after the drop had been reported, and the run did not take
it, so its verdict is FAIL and not OPEN. Top sign-off 4 repeats the run with the row in place.

Notes of the run
================

* Paths that touch the SRAMs rest on their typical views, and the drop and power rest on the SRAMs' Liberty
  power, so those figures are estimates.
* The top is timed on the tile's views, not flat. The flat comparison is Flat timing 1.
* The equivalence and crossing checks hold ``scan_en`` at 0, and the crossing check does not search the shift
  mode.
