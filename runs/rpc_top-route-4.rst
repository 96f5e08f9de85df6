======================================================
Top route 4: new grid, gated scan order and timing ECO
======================================================

Top route 4 is the top laid out on Tile route 3 with the changes of this round. Its runs are in
``runs/runs.csv`` (rpc_top-route-4a to 4c were the steps on the way, on a tile and RTL that were later changed).

.. list-table::
   :header-rows: 1

   * - Change
     - Why
     - Record
   * - An M8 pair centred on the tiles' mid-height, and stacks of the whole strap width over the tiles
     - the VDD drop at the middle of the tiles' straps
     - Top drop 1
   * - Core chains stitched gate by gate
     - 10,069 hold buffers on scan hops between clock branches
     - Top hold 1
   * - Setup repaired with 15 ps in hand
     - rpc_top-route-4a missed setup by 1.1 ps in sign-off on a port path at +5.0 ps in the layout
     - this record
   * - The routed ECO reads both corners, repeats its slew rounds and then repairs setup at SS and hold at FF
     - the first whole sign-off of this layout (commit 5a3762a) missed setup by 4.7 ps at two address inputs of a
       depth copy, behind hold buffers
     - this record, Top sign-off 5

The first whole sign-off was run with ``--record`` and ``--release`` together, which the sign-off command refuses,
so only its slack check was run alone on the layout. With the ECO the layout's last report gives +10.5 ps setup and
+5.8 ps hold, and sign-off +11.3 ps and +5.8 ps.

.. code-block:: text

   Slew repair: round 1, 15 nets within the margin
   Slew repair: round 2, 2 nets within the margin
   Slew repair: round 3, 0 nets within the margin
   [INFO RCX-0911] Round 1 kept: setup slack 13.400, total 0.000, hold slack 5.796, pins at or over limits 1482.

The repair's first round found both margins met on its own extraction and changed nothing. The gain came with the
slew rounds, which in the two-corner session buffered two nets in the second round where the single-corner ECO of
commit 5a3762a had buffered three. How that moved the two address paths was not traced, so the margin rests on this
layout and not on a repair that is known to hold it. Global routing ended with 10 gcell edges over their adjusted capacity, all with
free tracks, and detailed routing with no violation.

The full-width stacks over the tiles broke two DRC rules, which Top sign-off 5 found.
