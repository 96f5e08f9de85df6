==========================================
Flat timing 3: timed as the sign-off timer
==========================================

Flat timing 2 left 22 hold slacks at SS on the end of the result chain more than 10 ps apart from the tile
views. This record finds their cause in the router's timer, changes how the views are written and how both
analyses of the comparison are timed, and shows on a sample of pins that the router then gives the same slacks
as OpenROAD's timer. The figures come from the release 1.0 layout (commit f45fc4c, Tile route 3 and Top
route 5), rebuilt byte for byte in this checkout's build folder and timed there.

The chain's end
===============

The 22 pins are the pixel and tag hops from the last tile (``g_lane[15]``) into the one before it. The worst
is ``g_lane[14].u_tile/result_in_pixel[17]``: 178.4 ps of hold slack flat against 191.6 ps on the views. Both
analyses take the same clock paths (launch at ``g_lane[15].u_tile/clk`` after 278.8 ps, capture at
``g_lane[14].u_tile/clk`` after 326.8 ps, 48.0 ps of reconvergence credit). They part inside the last tile, at
one gate:

.. list-table::
   :header-rows: 1

   * - Hold path, launch to capture at SS
     - Flat, router's default timer
     - Flat, inputs timed one by one
     - Tile views
   * - ``u_results.in_pixel[17]`` clock to QN in ``g_lane[15]``
     - 80.5 ps
     - 80.5 ps
     - 348.8 ps from the tile's clock pin to ``result_out_pixel[17]``, one arc
   * - ``remap1258`` (AO32x1) B2 to Y, rising, in ``g_lane[15]``
     - 21.3 ps
     - 34.3 ps
     - (inside the arc above)
   * - Data arrival at the capture register
     - 714.1 ps
     - 727.4 ps
     - 627.7 ps at the tile pin
   * - Hold slack
     - 178.4 ps
     - 191.7 ps
     - 191.6 ps

The router's delay calculation of that arc (``report_dcalc -min``) takes 17.0 ps off the rising delay, and
14.8 ps off the falling one, in the last tile only; the same arc in ``g_lane[14]``, whose hop into
``g_lane[13]`` agrees with the views, gets no such cut. B1 of the gate comes from ``u_results.in_valid`` and B2
from ``u_results.in_pixel[17]``. In the last tile both registers are loaded from the top's one tied-low net, so
the router's timer takes them as carrying one signal and times the two inputs as switching together, which
speeds the early edge. This joint-input model is on by default in the router. The delay calculation lines,
with the model on and off, stand as a log excerpt with the build tools' timer settings (``tools/``).

These registers hold constants from reset: ``in_valid`` is cleared by the core reset and then reloads the tied
0 on every clock, and ``in_tag`` and ``in_pixel`` load the tied 0 on every clock edge, the first of them while
the core reset is still held (read from the tile's result unit; no simulation was run for this record). The
joint-input reading of 178.4 ps is kept here as a figure of the router's own model: on a path that never
switches it is moot, and on one that did it would be the more pessimistic hold slack.

The credit pins
===============

Timing only the comparison with inputs one by one, and keeping the views as they were, moved the failure
elsewhere: the chain's end then agreed (191.7 ps flat against 191.6 ps), but 496 hold slacks of the credit
pins between every pair of tiles differed by up to 15.2 ps, the views being the lower
(``g_lane[3].u_tile/result_in_credit[6]``: 210.9 ps flat, 195.7 ps on the views). The credit outputs of each
tile come from AO32x1 gates whose B1 and B2 are one net (``_10794_`` in the tile netlist); the router's timer
gives that arc 14.8 ps in place of 28.6 ps, and the views written with its default timer carry that early
time in an extra timing group (with an ``sdf_cond``) on 31 pins, which the view marks as lying behind such
inputs. OpenROAD's timer reads that group too: reading the routed top with the SS view alone, it gave 195.6 ps
on that pin with the view written this way and 210.5 ps with a view written with inputs timed one by one. The
sign-off's hold slack on the credit pins therefore came from the router's model and not from the sign-off
timer's own.

The change
==========

Sign-off times both levels in OpenROAD's timer, which takes each input of a gate on its own, so the comparison
now times both analyses, and the tile views that sign-off reads, in the same way. The router's joint-input
model is switched off in those sessions (``TIMING_HOOKS``, in the build tools), and nothing else changes: the
constraints, pins, corners, modes and the 10 ps limit are as before, and one set of tile views serves both
analyses.

The top's layout keeps reading views written with the router's own default, since the router places, repairs
and routes the top with that timer. The tile's views are therefore written twice from the same routed tile,
each corner in a session of its own: one set for the layout, one for sign-off, flat timing and the hand-off
(``build/rpc_tile/signoff_views``). The layout views are byte for byte those of release 1.0. A trial that gave
the top's layout the sign-off views as well, in this checkout's build folder, placed the top differently
(setup -76.7 ps at placement against 0.0), built a tree of 2,617 buffers and 19 levels against 2,030 and 16,
and ended with an insertion delay of 659.9 ps at SS against the 650 ps limit (``make clock-top``), so the
layout was kept.

Result on the release 1.0 layout
================================

``make flat-timing`` with the sign-off views written this way, both analyses timed with inputs one by one:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Largest setup difference
     - Largest hold difference
     - Slacks over 10 ps
     - Verdict
   * - func SS
     - -2.5 ps
     - +5.6 ps
     - 0
     - PASS
   * - func TT
     - -1.3 ps
     - -1.7 ps
     - 0
     - PASS
   * - func FF
     - -1.2 ps
     - -1.8 ps
     - 0
     - PASS
   * - shift SS
     - -2.5 ps
     - +5.6 ps
     - 0
     - PASS
   * - shift TT
     - -1.3 ps
     - -1.7 ps
     - 0
     - PASS
   * - shift FF
     - -1.2 ps
     - -1.8 ps
     - 0
     - PASS

The TT and FF margins of Flat timing 2 (9.3 and 8.4 ps) were the same model at work; they fell below 2 ps.

The same timer as sign-off's
============================

``make flat-timing-timer`` reads the flat session's netlists, parasitics and resolved constraints at SS into
OpenROAD's timer (``sta``) and finds the worst setup and hold path through each of 185 sampled tile pins: all
112 pins at the chain's end (``g_lane[14]`` inputs and ``g_lane[15]`` outputs of the result chain, among them
the 22 of Flat timing 2), the worst pin of each of the 24 tile ports that carry timed paths, and every 500th
pin. On the release 1.0 layout, rebuilt in this checkout's build folder:

.. list-table::
   :header-rows: 1

   * - Router's flat session
     - Slacks compared
     - Largest difference from OpenROAD's timer
     - Over 1 ps
   * - Inputs one by one (``make flat-timing-timer``)
     - 370
     - 0.87 ps
     - 0
   * - Router's default, inputs switching together (``make flat-timing-timer-broken``)
     - 370
     - 17.23 ps
     - 74

At the chain's end OpenROAD's timer gave 191.6 ps of hold slack on ``g_lane[14].u_tile/result_in_pixel[17]``
and 214.0 ps on ``result_in_tag[0]``, as the views do. The check's limit is 1 ps, a tenth of the comparison's;
a first sample of 283 pins held to 0.5 ps had 21 slacks over, by up to 0.87 ps, all on pixel hops, where the
two timers reduce the same parasitics slightly differently. The planted fault runs the router's flat session
with its default and must fail; its worst pins are the credit hops at the chain's end (185.7 ps against 202.9
ps). OpenROAD's timer took 211 s to read and time the design and 902 s in all, on one thread.

In the whole run
================

The whole run of commit bda10db (Top sign-off 8) rebuilt the same layouts from an empty build folder and gave
the same figures: all six comparisons pass, with the largest differences of the table above, the router's flat
session equals OpenROAD's timer within 0.87 ps on the 185 sampled pins (OpenROAD's timer took 806 s), and the
planted fault fails with 74 slacks over 1 ps, by up to 17.23 ps.

Not checked
===========

The sample covers 185 of the 12,048 tile pins, at SS only. The joint-input model is physically sound where
two inputs do switch together, as on the credit gates, whose hold slack the sign-off timer now reads up to
15 ps higher than the router's model would; the slacks there are about 200 ps.
