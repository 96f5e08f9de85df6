===================================
Top power 2: recovery at each cause
===================================

Top power 1 split release 1.1's 262.4 mW at TT and found that the largest share that the design controls is the
SRAMs' clock pins. Both SRAM views charge 1.345 pJ for every clock edge whether ``ce_in`` is high or not, so the
24 macros spent 91.1 mW on their clocks, 34.7 mW of it in the 38% of cycles with no access. The top's own cells
took 23.3 mW and the tiles' allowance 82.5 mW. This record gives what was changed at each cause, and what was
left, with the figures of the release 1.2 layout (Top sign-off 9 and Tile sign-off 7, the whole run of commit
ff88326). The top's power fell from 262.4 to 226.8 mW, 13.6% less, against a goal of at most 236.0 mW.

SRAM clocks
===========

Each SRAM wrapper now gates its macro's clock with the macro's own ``ce_in`` (``rpc_clock_gate``, test enable on
``scan_en``), so that the clock pin toggles only in cycles with an access. The change was judged before layout by
Top power 1's arithmetic (34.7 mW) and measured on the routed top by the sign-off's power step: the SRAM views'
power fell from 96.63 to 61.22 mW. The locked testbench passed all its runs on the new RTL, the routed netlist is
equivalent to the RTL, and a review against the specification gave the design review's rows F to H. Its one
timing cost is the depth copy's read strobe, which now also meets the gate's setup ahead of the macro's clock
pin: 72.5 ps of slack at SS on the tightest lane (lane 6), against 82.3 ps at the tightest ``ce_in`` of release
1.1 (lane 8).

.. code-block:: text

   g_lane[6].u_depth_port.u_ram.u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1061.36  988.88   72.48 (MET)
   g_lane[6].u_tile/depth_rd (rpc_tile) ... rebuffer1078 ... _047805_/Y (OR2x2_ASAP7_75t_L)
   library setup time -69.49

``make power-breakdown-top`` on the sign-off folder of this layout gives the macro part as follows. Its count of
the SRAM clock edges in cycles without an access now reads each clock pin's own edges against one edge a cycle
with ``ce_in`` high, so that a gated clock counts none: 34.69 mW on release 1.1 and 0.00 mW here.

.. code-block:: text

   Depth copies, Liberty: clock pin                             37.68
   Depth copies, Liberty: other pins and outputs                 1.49
   Depth copies, Liberty: leakage                                2.06
   Depth copies, allowance 16 x 3 mW                            48.00
   Color banks, Liberty: clock pin                              18.69
   Color banks, Liberty: other pins and outputs                  0.26
   Color banks, Liberty: leakage                                 1.03
   Color banks, allowance 8 x 1.5 mW                            12.00
   Tiles, allowance 16 x 5.1331 mW                              82.13
   check: power_mw of the report, against the table's sum and every allowance: 226.770 and 226.770 mW

Clock tree and hold buffers
===========================

The tree of the top now has its clock gates upsized and only large buffers on its trunk (Top clock 2). Its wire
fell from 44,422 to 39,078 um, its insertion delay at SS from 576.5 to 559.8 ps and its flat skew from 71.7 to
54.3 ps. The hold buffers, which hold repair places after the tree, fell from 11,297 to 5,500 (``make
hold-buffers-top``), and their power from 0.89 to 0.45 mW. The clock network's own power rose from 7.66 to 8.09 mW, since the
larger gates and trunk cells cost more than the shorter tree saved.

The tile's own sign-off power fell from 5.156 to 5.133 mW with an unchanged tile layout, and with it the
tiles' allowance at the top (by 0.36 mW). The tile's activity comes from the top's testbench, where the depth
copies' read data now hold between reads instead of being read again on every edge. That cause was not traced
further.

Candidates not taken
====================

* Minimum input budgets for the tiles' chain inputs. The top's chain hops carry no hold buffer at the top in
  either release, and the tile's 886 hold buffers take 0.05 mW a tile (Tile sign-off 6), 0.81 mW for all sixteen,
  of which the chain inputs hold under half. Deriving the budgets would rebuild the tile and its views for at
  most about 0.4 mW, so the tile and its budgets are unchanged.
* SLVT cells off the critical paths. The whole leakage of the standard cells at TT, the power corner, is
  0.36 mW (0.08 mW in the top and 0.02 mW a tile), which bounds what a swap by slack could recover.
* Cells that repair left oversized, and registers clocked while their data hold. Top power 1 bounds the
  registers without a clock gate at 2.4 mW and the gated ones at 1.7 mW. Neither was worked on in this release.

Before and after
================

.. list-table:: Top at TT on the workload (mW unless stated)
   :header-rows: 1

   * - Figure
     - Release 1.1 (Top sign-off 8)
     - Release 1.2 (Top sign-off 9)
   * - power_mw
     - 262.4
     - 226.8
   * - SRAM views (Liberty power)
     - 96.63
     - 61.22
   * - SRAM and tile allowances
     - 142.49
     - 142.13
   * - Top's standard cells
     - 23.30
     - 23.42
   * - clock_power_mw
     - 7.66
     - 8.09
   * - sequential_power_mw
     - 7.86
     - 7.75
   * - combinational_power_mw
     - 7.78
     - 7.58
   * - Hold buffers, top (count and mW)
     - 11,297 and 0.89
     - 5,500 and 0.45
   * - Hold buffers, tile (count)
     - 886
     - 886 (tile unchanged)
   * - Skew at SS, flat (ps)
     - 71.7
     - 54.3
   * - Static drop, VDD and VSS
     - 1.79% and 1.88%
     - 1.78% and 1.87%

What was not done
=================

The saving rests on the SRAMs' abstract views, which charge the clock pin on every edge. Whether a real macro
saves as much is not known. The activity comes from the sign-off's zero-delay workload run, which leaves glitches
out. Each idea was judged by arithmetic and at the tree stage, not by a power run at placement or global route.
