====================================================
Flat timing 2: the lane register and the shift mode
====================================================

Flat timing 1 left 102 slacks at SS and 4 at TT more than 10 ps apart from the tile views, all on the result
chain. This run follows the two causes it named, adds the shift mode, and ends with one cause left. The figures
are from ``make flat-timing`` in the whole run of commit 638a2f8, on Tile route 3 and Top route 4.

Lane register
=============

Each tile registers its tied ``lane_id`` on every clock. Flat timing takes the tied values of one copy as
switching together, and the views, written with free inputs, cannot. The register holds its lane number from
the first clock on, so its paths are false once the core is out of reset. ``constraints/rpc_tile.lane.sdc``
says so, the tile's functional sign-off constraints and its views read it, and ``rtl/rpc_tile.sv`` asserts that
the register never changes once the core is out of reset. The planted fault ``tests/faults/lane_changes.patch``
makes it count, and the assertion fires (``lane register changed after reset``) in the short run. The flat top
takes the same exception from ``constraints/rpc_top.flat.sdc``, which stops unless it finds four lane registers
in each tile. The layout reads the tile's constraints without it, so that hold is still repaired on the
register's scan hops.

A first form of the exception named its endpoints (data pins, clock gate enables and outputs). The view writer
ignored that list and kept the register's arcs to the credit outputs, so the views read up to 105 ps less setup
slack than flat timing at SS. The plain exception from the register removed every credit difference.

Shift mode
==========

The shift mode was compared for the first time. Its paths from the tiles' scan outputs to the top's
``scan_out`` ports differed by 44 ps at SS. Those ports' budgets count from the register whose clock arrival is
nearest the mean. On the views that mean is over the top's registers, as in sign-off, while flat timing counted
the tiles' flops too and chose another register. The flat session now reads the constraints as the views
session resolved and wrote them, with the tiles' exception, so both count from the same register. The lane
register's paths in shift mode end at data inputs that no scan flop captures while ``scan_en`` is high, and the
views leave them out in both modes, so the flat tiles take the exception in both.

Result
======

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Largest setup difference
     - Largest hold difference
     - Slacks over 10 ps
     - Verdict
   * - func SS
     - -2.7 ps
     - +13.2 ps
     - 22
     - FAIL
   * - func TT
     - -1.3 ps
     - +9.3 ps
     - 0
     - PASS
   * - func FF
     - -1.4 ps
     - +8.4 ps
     - 0
     - PASS
   * - shift SS
     - -2.7 ps
     - +5.6 ps
     - 0
     - PASS
   * - shift TT
     - -1.3 ps
     - +1.5 ps
     - 0
     - PASS
   * - shift FF
     - -1.4 ps
     - -1.6 ps
     - 0
     - PASS

.. code-block:: text

   FAIL  SS: 22 slacks differ by more than 10 ps or are timed in one analysis only
     check port                  pins  worst pin                                      flat    views difference
     hold  result_in_pixel          9  g_lane[14].u_tile/result_in_pixel[17]         171.0    184.1      +13.2
     hold  result_out_pixel         9  g_lane[15].u_tile/result_out_pixel[17]        171.0    184.1      +13.2
     hold  result_in_tag            2  g_lane[14].u_tile/result_in_tag[0]            194.9    206.5      +11.6
     hold  result_out_tag           2  g_lane[15].u_tile/result_out_tag[0]           194.9    206.5      +11.6

The last tile's east chain
==========================

What is left are hold slacks from the last tile's east capture registers (``u_results.in_valid``, ``in_tag``
and ``in_pixel`` of ``g_lane[15]``), whose inputs the top ties low. Flat timing takes gate inputs behind them
as switching together, and the one tile view cannot. The paths hold constants and keep 171 ps of hold slack.
Three fixes were tried, each on the layouts of that time:

* Tying the pixel and tag inputs high in place of low, in an edited netlist, left 2 slacks over the limit, at
  12.2 ps: whatever the tie values, some gate takes two inputs of one value.
* A false path from those registers in the flat top removed their paths in flat timing only, and flat timing
  then read up to 97 ps more slack than the views, which keep them.
* Looping the tile's own tag and pixel outputs back to those inputs added paths that leave and enter one tile,
  for which flat timing credits the reconvergence of the tile's own clock tree and the views cannot. They
  differed by up to 41 ps at SS and 20 ps at FF (design review, row E), and the change was dropped.

The row ``flat-timing-SS`` in ``signoff/pending`` keeps the miss. A change that keeps these registers off a
tied constant without a path inside one tile, for example loading them only while ``result_in_valid`` is high,
is untried.

Not checked
===========

The exceptions' shift-mode reasoning was not simulated beyond the scan shift run. The TT and FF margins (9.3 and
8.4 ps) are close to the limit and were not examined path by path.
