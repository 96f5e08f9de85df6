==================================================
Top clock 2: a tree that holds on other placements
==================================================

Release 1.1's top met its clock limits on one placement only. A trial that placed the same top with other tile
views built a tree whose insertion delay missed its limit (659.9 ps against 650 ps), and the flat skew moved from
47.9 to 71.7 ps between two earlier placements (Top clock 1). This record finds what sets the latest branches and
gives the fix that the top's clock settings now carry, judged on four placements.

The tree builder balances every register, tile flop and SRAM to the slowest branch that it can build, and pads
every other branch to match. Its log names the depth of the deepest gated branch: the clock reached a clock gate
231 to 259 ps before the last register behind it, on the three placements below. The paths from the tree's root to the
registers latest behind such gates show why:

* Every clock gate of the top was ICGx1, the smallest, which drives only a few loads. Behind each gate the builder
  hung two to four levels of buffers, some of them BUFx3 and BUFx5 with one load, so that a gated branch of a few
  registers cost 150 to 180 ps after its gate. The middle stages of the crossbar, the fill groups and the
  dispatch's row gate were the latest on the three placements.
* The builder's own choice of cells put BUFx4 to BUFx12 on trunk nets of 150 to 250 um, at 60 to 90 ps a level,
  and its upper levels took different detours on each placement. On one placement the path to a crossbar gate at
  x = 447 um went east to x = 608 um and back.
* The tiles' clock pins set the tree on other placements, because the tile flops sit 217 to 232 ps behind their
  pin.

Placements and what was tried
=============================

Each try rebuilt only the tree, in a session of its own, from the same placed database, and reads the arrivals at
SS on placement estimates, as the tree stage's own report prints them. Placement A is the top of this release
(the SRAM clock gates in, the tile views timed input by input). Placement B is the same netlist placed on A's
floorplan with release 1.1's tile views, which time two gate inputs of one net as switching together and so
steer the placer differently. Placement C is release 1.1's placed top, without the SRAM gates.

.. list-table:: Latest top register, and latest tile clock pin, at SS after the tree (ps)
   :header-rows: 1

   * - Tree settings
     - A
     - B
     - C
   * - Release 1.1's settings
     - 639.8, 402.7
     - 691.9, 454.3
     - 578.0, 342.3
   * - Root buffer placed at the clock pin
     - 584.6, 349.7
     - 663.6, 427.7
     - 624.2, 397.0
   * - A trunk of four BUFx24 to the tile clock pins
     - 649.4, 418.6
     - 712.5, 471.0
     -
   * - A spine of eight taps along the top-logic channel
     - 671.9, 434.0
     - 734.8, 498.6
     - 711.9, 475.4
   * - Clock gates of three loads or more upsized to ICGx4
     - 628.0, 392.6
     - 585.9, 347.1
     - 560.1, 326.4
   * - The same, with a BUFx24 root and BUFx12f to BUFx24 only
     - 565.9, 326.6
     - 663.3, 420.6
     - 566.7, 321.6
   * - ICGx4 gates, BUFx12f to BUFx24 only (kept)
     - 578.9, 336.1
     - 611.7, 374.5
     - 595.1, 360.0

A root buffer at the clock pin, a hand-built trunk to the tiles and a spine of taps each helped on one placement
and hurt on another: the builder treated the added buffers as sinks, built trees above them, and padded the rest.
Upsizing the gates shortened the gated branches (with the kept settings the gate was reached 187 to 233 ps before
its last register, against 231 to 259 ps), and a cell list of the three largest buffers shortened the trunk levels. Together they
were the only settings that held every limit with 25 ps in hand on all three placements: insertion at most
625 ps and tile clock pins at most 385 ps. Forcing a BUFx24 root as well gave placement B a lopsided first split
and lost that.

Fix
===

``flow/rpc_top/clock.tcl`` upsizes every clock gate that drives more than two registers from ICGx1 to ICGx4
before the tree is built (323 gates). The SRAM gates drive one pin each and keep their size, and the builder puts
a buffer after each. The builder's cell list for the top is BUFx12f, BUFx16f and BUFx24 (``tools/flow.mk``). The
tile's tree is unchanged.

Routed results
==============

Two placements were taken through routing with the kept settings: placement A, and placement D, for which a
copy of the checkout ran the floorplan and the placement with release 1.1's tile views on four threads and
everything after them as the release does. D is another draw again (after the tree its latest register stood at
575.6 ps and its latest tile pin at 337.3 ps). ``make clock-top`` times the flat block with every tile's netlist
and parasitics at SS and FF.

.. list-table:: Flat clock, routed and extracted
   :header-rows: 1

   * - Figure
     - Limit, 25 ps in hand
     - Release 1.1 (Top route 5)
     - Placement A
     - Placement D
   * - Insertion delay of ``clk`` at SS
     - 625 ps
     - 576.5 ps
     - 559.8 ps
     - 548.1 ps
   * - Skew over the core flops at SS
     - 95 ps
     - 71.7 ps
     - 54.3 ps
     - 40.7 ps
   * - Latest tile clock pin at SS
     - 385 ps
     - 319.9 ps
     - 316.8 ps
     - 302.0 ps
   * - Skew over the core flops at FF
     - 95 ps
     - 39.5 ps
     - 45.5 ps
     - 29.0 ps

The SRAM lead came out smaller: the depth copies lead their tile flops by -4.6 to 30.7 ps at SS, 18.3 ps on the
mean, against 8.9 to 48.9 ps and 30.3 ps in release 1.1, and one depth copy is now clocked after its tile's
flops. Hold at the SRAM inputs is still met after repair, with fewer buffers than before (Top power 2).

The tile's own latency at SS is 211.5 to 222.3 ps (``make clock-tile``), inside its limits of 180 to 240 ps, but
17.7 ps short of the upper one, not 25 ps. The tile was not rebuilt in this release, so that figure is open.

What was not checked
====================

Placement D was routed and timed flat for its clock alone. The router reported 11.1 ps of setup and 5.4 ps of
hold slack after the routed repair, and its flat data paths, power and sign-off were not run. Placements B and C
were judged at the tree only, C because its netlist has no SRAM gates. The tree's behaviour on other placements
is not known.
