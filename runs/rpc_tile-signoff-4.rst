==========================================
Tile sign-off 4: the whole run of the tile
==========================================

``make signoff SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 638a2f8 with an empty
build folder. It laid out Tile route 3 again, with the same netlist as the run of that name, and the tile's
whole sign-off ended in SIGNOFF PASS after 9 minutes. ``runs/rpc_tile-signoff-4.txt`` holds the check lines as
printed, and ``runs/signoff.csv`` its figures.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 77 s
   PASS  ir           2 of 2 items passed, 541 s
   PASS  drc          3 of 3 items passed, 542 s
   PASS  mutants      2 of 2 items passed, 549 s
   SIGNOFF PASS rpc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile sign-off 3
     - Tile sign-off 4
     - Target
   * - Worst setup slack, SS
     - 12.9 ps
     - 10.9 ps
     - not negative
   * - Worst hold slack, FF
     - 6.0 ps
     - 5.0 ps
     - not negative
   * - Clock latency and skew at SS (``make clock-tile``)
     - 215.7 to 225.2 ps, 9.5 ps
     - 211.5 to 222.3 ps, 10.8 ps
     - 180 to 240 ps, 60 ps
   * - Static drop, VDD and VSS
     - 0.46% and 0.43% at 5.15 mW
     - 0.30% and 0.30% at 5.16 mW
     - 0.5%
   * - Die and cell area
     - 3,107.1 um2, 2,004.6 um2
     - 3,107.1 um2, 1,992.9 um2
     - 3,150 um2 die
   * - Timing exceptions and the endpoints they cover
     - 3, 2
     - 4, 38
     -

The new exception is the false path from the lane register (Flat timing 2). The sign-off notes that it needs the
project's proof or assertion, which the assertion in ``rpc_tile`` and its planted fault give. The drop fell with
the M5 strap pairs centred in the core (Top drop 1).

The DRC deck checked all 36 of the tile's windows of 10 um, as every run of the tile does: a die of 36 windows or
fewer is checked whole. A run with ``--seed 2`` on the same layout checked the same 36 and passed too.
