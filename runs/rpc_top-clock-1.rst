===================================================
Top clock 1: where the flat block's skew comes from
===================================================

``make clock-top`` read 47.9 ps of skew over the core flops at SS on Top route 4 and 71.7 ps on Top route 5,
with the earliest core flop in the reset tree at 504.8 ps and the latest at 576.5 ps. This record follows the
71.7 ps on the release 1.0 layout (Top route 5, commit f45fc4c), whose stage databases this checkout's build
folder rebuilt byte for byte (the same DEF after placement, the tree, routing and the final stage). Arrivals are
the mean of the early and late rising arrival at each register's clock pin at SS, as the clock check takes them.

The tree at each stage
======================

.. list-table::
   :header-rows: 1

   * - Stage, wires
     - Top registers at SS
     - Spread
   * - After the tree, placement estimates (flow log of the tree stage)
     - 556.9 to 578.0 ps
     - 21.1 ps
   * - After global routing, its estimates (flow log of the global route stage)
     - 537.0 to 627.2 ps
     - 90.2 ps
   * - Routed and extracted (``make clock-top``, top flops)
     - 504.8 to 576.5 ps
     - 71.7 ps

The tree builder balanced the top's 15,538 registers within 21 ps on its estimates. Its log gave the tree's
own skew as 24.7 ps and foretold that routing might add 45.5 ps, which it let pass under its skew limit of 40 ps.
Routing did add about that much. It did not add it evenly:

* Routed wires came out faster than the estimates on most of the tree: the top's registers outside the
  crossbar arrive 42.5 ps earlier on the mean (567.1 to 524.6 ps), the crossbar's 5,162 registers 29.7 ps earlier
  (567.6 to 537.9 ps).
* All 367 registers that arrive after 550 ps sit behind clock gates of the crossbar: the tap register of form 1
  (128), the west return stage of lane 7 (128), the middle stages of lanes 9 to 14 (80), the allocator (18)
  and write stage 2 (13). Their branches came out 2 to 21 ps earlier than estimated on the mean, and some
  registers of the middle stage of lane 14 8 ps later.
* The latest, the middle stage of lane 14 (``u_xbar.g_middle[14].addr_q``, 22 bits, 559.2 to 576.5 ps), is
  placed in two clusters 125 um apart (x near 370 and near 495 um). Its gated branch starts with one BUFx6f
  that drives four BUFx2 across both clusters: a net of 135.8 um by its bounding box that the router laid
  234.6 um long, 34.7 fF against 23.2 fF estimated. The BUFx2 behind it then took 73.5 ps against 49.0 ps
  estimated.
* The earliest registers (reset tree and dispatch credits, 504.8 ps) hang on one leaf buffer near the west end.

Top route 4 and Top route 5 differ in the grid over the tiles, which places the whole top anew; the clock
scripts and the tree builder's options are the same in both. The growth from 47.9 to 71.7 ps is therefore the
same mechanism on another placement: the tree is balanced on placement estimates, and the router's wiring of a
few long gated nets departs from them.

What was tried
==============

The cause lies in how the router wires a few gated branches against the builder's estimate, not in a short
branch or a balancing target of the clock scripts. The router's own command for evening a standing tree was
tried on this layout, in sessions of their own and in a copy of the build folder:

* On the global routes, before hold repair: no change to the core clock. The router keeps a tree with skew on
  purpose unless it is routed, and this one has the SRAMs' clock lead (skew of clk by its measure 133.1 ps
  before and after).
* In the routed ECO, before the routed timing repair: each round that evened the tree (1,597 clock cells and
  connections changed, skew by the router's measure 119.3 to 103.5 ps) cost up to 30 ps of setup slack
  (+16.5 to -13.5 ps) and was undone, so the layout kept its tree. ``make clock-top`` on the result read 71.7 ps
  again, and the hold buffer census was unchanged.
* A session outside the flow that kept such a round (judged by skew alone) read 44.5 ps over the top registers
  at SS, with setup at -0.8 ps and hold at -9.8 ps before any repair. That trade was not taken into the flow.

A trial that gave the top's layout tile views written with the sign-off timer's settings (Flat timing 3)
placed the top anew and built a deeper tree (19 levels against 16, 2,617 buffers against 2,030), whose
insertion delay then missed its limit (659.9 ps against 650 ps) with 78.0 ps of skew. The placement draw moves
the tree by more than any of the settings above.

Result
======

No change was made to the clock scripts, and the layout of release 1.0 stands. Skew, hold buffers and power
are therefore those of Top sign-off 7 and ``make hold-buffers-top``: 71.7 ps at SS (39.5 ps at FF), 11,297 hold
buffers (939 um2), 262.4 mW. The skew is within its 120 ps limit. Hold repair at the tree and global route
stages pads the early side of this spread; the hold buffer census does not split its "others" by clock arrival,
so the share of the 11,297 that the spread costs was not measured.
