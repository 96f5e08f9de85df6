==============================================
Top sign-off 5: FAIL on the tile stacks' vias
==============================================

``make signoff SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 638a2f8 with an empty
build folder, on the layouts of Tile route 3 and Top route 4 with the routed ECO of that commit. The top's whole
sign-off took 62 minutes and ended in SIGNOFF FAIL on DRC alone. ``runs/rpc_top-signoff-5.txt`` holds the check
lines as printed, and ``runs/signoff.csv`` its figures.

.. code-block:: text

   PASS  slack        48 of 48 items passed, 493 s
   PASS  ir           2 of 2 items passed, 1495 s
   FAIL  drc          3 of 5 items passed, 3674 s
           fail rule/M6.W.2: 278 of 'Max. vertical width of M6 : 640nm' at (391.44, 100.79) in rpc_top, ...
           fail rule/V7.M7.EN.1: 42 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
           note: the deck ran on 330 of the die's 1650 windows; --seed draws others
   SIGNOFF FAIL rpc_top (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Top sign-off 4
     - Top sign-off 5
     - Target
   * - Worst setup slack, SS
     - 24.1 ps
     - 11.3 ps
     - not negative
   * - Worst hold slack, FF
     - 3.7 ps
     - 5.8 ps
     - not negative
   * - Static drop, VDD and VSS
     - 2.37% and 1.85%
     - 1.52% and 1.78%
     - 2.0%
   * - Power at TT (estimate)
     - 262.9 mW
     - 263.3 mW
     -
   * - Standard-cell area
     - 10,549.9 um2
     - 10,182 um2
     -
   * - DRC
     - clean in 330 of 1,650 windows
     - 320 markers of two rules in 330 of 1,650 windows
     - no marker

Every other check passed, gate-level simulation, mutants, crossings, levels, goals and the planted faults (four,
the new lane register fault among them) included.

Cause of the DRC markers
========================

The markers lie over the tiles, at the stacks from the tiles' M5 straps up to M8. Top drop 1 let those stacks take
the whole width of the 1.6 um M8 strap, 20 cuts a level. Their M6 landing is then 1.54 um tall, across M6's
preferred direction, where the deck allows 0.64 um, and their V7 cuts lose the M7 enclosure on two sides. The
first DRC draw of the new grid fell on them: the regridded databases of Top drop 1 were judged on drop alone. Eight
cuts a level, as the stacks elsewhere hold, keep the M6 landing at 0.6 um.

With eight cuts a level over the tiles and the M8 pair kept, the top's drop on this layout is 1.79% on VDD and
1.88% on VSS (Top drop 1, run rpc_top-drop-1c), within the 2.0%. A layout with that grid, not committed (run
rpc_top-route-5a), has no 20-cut stack left, but its DRC was not run, and sign-off's slack check alone missed setup
by 2.9 ps on the port path from ``disp_stall``, which the ECO's own timing had at +10.2 ps. The same port path read
+5.0 ps in the layout and -1.1 ps in sign-off on rpc_top-route-4a. The port budgets count from the register nearest
the mean clock arrival, and the ECO session times with both corners loaded, so it may count from another register
than sign-off does; this was not examined. The fix therefore still needs a layout that meets timing in sign-off and
a whole sign-off. The rows
``rpc_top:drc:rule/M6.W.2`` and ``rpc_top:drc:rule/V7.M7.EN.1`` in ``signoff/pending`` keep the misses.

Not run
=======

Two further DRC draws of the top (``--seed``) were not run on this layout: one draw takes about 50 minutes on
twelve threads, and a draw started on three threads beside the sign-off had covered 3 windows in 15 minutes when
it was stopped. The release runs with ``--release`` were not made.
