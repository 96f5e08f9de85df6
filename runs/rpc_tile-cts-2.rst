========================================================
Tile clock tree 2: the latency window with 25 ps in hand
========================================================

The specification's tile latency is 180 to 240 ps from the ``clk`` pin to the flops at SS (Requirements,
Clock latency). Release 1.2 set out to hold it, like the flat block's clock limits, with at least 25 ps in hand at
SS, that is with every flop between 205 and 215 ps. The routed tile of release 1.1, which release 1.2 keeps,
gives 211.5 to 222.3 ps (``make clock-tile``, Tile sign-off 7): 31.5 ps above the lower limit and 17.7 ps under the
upper one.

The tile's latency is set by one buffer that the repair after the tree puts beside the ``clk`` pin
(``flow/rpc_tile/cts_repair.tcl``), ahead of the tree's first buffer. The tree below it is built before that
buffer goes in, so the buffer's cell moves every flop by the same amount and leaves the spread alone.

Three attempts were made, each in a build folder of its own, and none was kept.

Root buffer
===========

The root buffer's cell was swapped on the routed tile and the tile timed again at SS with the routed
parasitics (OpenROAD's timer, the flops' mean of early and late arrival, as ``make clock-tile`` takes it). 36
cells were tried alone (BUFx2 to BUFx12f, HB2xp67 and HB3xp67, each in RVT, LVT and SLVT) and 18 pairs of root
and first tree buffer. Every one kept the spread at 9.7 to 9.8 ps. The window with 25 ps in hand at both ends is 10 ps wide, so the
earliest flop would have to land between 205.0 and 205.2 ps; the nearest candidates put it at 203.9 ps (BUFx10
RVT) and 205.9 ps (BUFx5 RVT). The two nearest, built through the whole tile flow with ``make final-tile
clock-tile``:

.. list-table::
   :header-rows: 1

   * - Root buffer
     - Latency at SS
     - Spread
     - Above 180 ps
     - Under 240 ps
   * - BUFx4 RVT (release 1.1 and 1.2)
     - 211.5 to 222.3 ps
     - 10.8 ps
     - 31.5 ps
     - 17.7 ps
   * - BUFx5 RVT
     - 205.8 to 215.6 ps
     - 9.8 ps
     - 25.8 ps
     - 24.4 ps
   * - BUFx4 LVT
     - 202.0 to 211.8 ps
     - 9.7 ps
     - 22.0 ps
     - 28.2 ps
   * - BUFx2 LVT
     - 198.9 to 208.3 ps
     - 9.3 ps
     - 18.9 ps
     - 31.7 ps
   * - BUFx3 LVT
     - 195.5 to 205.3 ps
     - 9.8 ps
     - 15.5 ps
     - 34.7 ps

With the BUFx5 root the tile's own slacks stayed as before (setup +8.1 ps at SS, hold +5.8 ps at FF, from the
layout's own report). The top was then placed and routed on that tile's views with the project's scripts
(``make views-tile final-top``). Its routed slew repair buffered 80 nets, against 48 on the release layout,
54 of them within 30 um of the south edge between x = 380 and 420 um, over depth copy 6, and the router's
incremental pass left 19 violations on M6 there (16 shorts), so the stage stopped on the extraction's fault
check. That layout was not pursued.

Tighter skew bound
==================

With the tree builder bounded to 15 ps of skew in place of 40 (and the BUFx5 root), the tree took six levels
in place of five and reached the flops in 257.7 to 273.0 ps at SS, 15.3 ps apart: over the upper limit.

Leaf slew
=========

The leaves aim at a slew of 50 ps. At 40 ps the tree took seven levels, 224.2 to 235.0 ps at SS (10.7 ps
apart), at 60 ps five levels and 204.3 to 215.7 ps (11.4 ps apart), both with the BUFx5 root. The tree
builder's own defaults gave 213.5 to 227.7 ps (14.2 ps).

What limits it
==============

Every tree tried spreads the flops by 9.3 to 15.3 ps at SS, and the window with 25 ps in hand at both ends is
10 ps wide. Holding it needs the leaves balanced by hand to well under 10 ps, and a top that routes clean on the
new views. The best figure on a tile that the whole flow built is 24.4 ps under the upper limit with 25.8 ps
above the lower one (BUFx5 root); release 1.2 keeps release 1.1's tile, 17.7 ps under the upper limit, because
that tile also misses the 25 ps and its top did not route clean. The row ``tile-latency-margin`` in the
pending list carries this.
