=============================================
Flat timing 1: the tile views against flat
=============================================

``make flat-timing`` times the routed top twice at each corner, flat with the routed tile netlist and its
parasitics for every instance, and on the tile's timing views, with the functional constraints. It compares the
worst setup and hold slack through every tile pin other than ``clk`` (12,048 pins, 11,678 of them on a path) and
fails where the two differ by more than 10 ps. The run below is on Top route 2 and Tile route 2.

First comparison
================

The first run, on Top route 1 and Tile route 1, differed on 7,319 setup and 7,317 hold slacks at SS, by up to
54.1 ps. It had two causes.

* The view writer derates only the check arcs of a view and leaves its delay arcs nominal. The top's constraints
  gave the tile instances a derate of 1.0, so every path launched inside a tile was about 20 ps optimistic at SS
  at the top. The tile instances now take the general derate, which scales delays and no checks.
* Each instance ties ``lane_id`` to its own constant, and flat timing drops different paths of the lane compare
  and the credit bits in each copy, while the one view keeps them all (up to 77 ps on ``result_out_credit``).
  The tile now registers the lane number after the pin.

Result
======

.. list-table::
   :header-rows: 1

   * - Corner
     - Largest setup difference
     - Largest hold difference
     - Slacks over 10 ps
     - Verdict
   * - SS
     - +13.1 ps
     - +23.9 ps
     - 102
     - FAIL
   * - TT
     - +8.8 ps
     - +13.4 ps
     - 4
     - FAIL
   * - FF
     - +6.5 ps
     - +8.3 ps
     - 0
     - PASS

The differences are views less flat, so the views give the larger slack. All of them lie on the result chain
between neighbouring tiles:

.. code-block:: text

   FAIL  SS: 102 slacks differ by more than 10 ps or are timed in one analysis only
     check port                  pins  worst pin                                      flat    views difference
     hold  result_out_credit       12  g_lane[10].u_tile/result_out_credit[5]        181.7    205.6      +23.9
     hold  result_in_pixel         26  g_lane[14].u_tile/result_in_pixel[14]         205.7    219.0      +13.4
     setup result_in_credit        10  g_lane[12].u_tile/result_in_credit[2]         202.0    215.1      +13.1

Cause of the remaining differences
==================================

The timer treats a gate whose inputs all come from tied pins as if those inputs switched together, which makes
it faster. In flat timing this holds for gates behind the lane register, whose input is tied in the top, and
behind the east chain registers of ``g_lane[15]``, whose inputs are tied low. The views are written on a tile
whose pins are free, so they never see it, and the top's session warns of it (STA-3793, tied pins on
``lane_id``, ``scan_en`` and 126 more). On the worst hold path the AND2 and the AO32 behind ``lane[1]`` take 28.2
and 20.3 ps with the tied inputs taken together and 41.2 and 34.7 ps without, which makes up the 23.9 ps. A run
of the tile alone with ``lane_id`` held at lane 10 moves the arc by the same amount. Clock latency, derates,
reconvergence pessimism and the capture side agree within about 2 ps.

These paths start at registers that hold a constant in functional mode, and their slacks are 172 ps or more.
With the joint switching turned off in flat timing and in a view written for the comparison, every slack agreed
within 2.4 ps at SS. That changes the check's method, so it was not adopted. The differences stay open as
``flat-timing-SS`` and ``flat-timing-TT`` rows in ``signoff/pending``. One view for each lane's ties would close them.

Not checked
===========

The shift mode was not compared. The views with the joint switching turned off were written at SS only.
