========================================
Top sign-off 8: the whole run of the top
========================================

The same whole run (commit bda10db, fresh clone, empty build folder and HOME, twelve threads) laid out the top
again: its final DEF is byte for byte that of release 1.0 (Top route 5), because the views that the top's
layout reads are written as before. Sign-off now reads the tile views written as the sign-off timer times
(Flat timing 3). The top's whole sign-off ended in SIGNOFF PASS, and ``make signoff`` ended with
``make signoff: every step passed`` after 120 minutes 52 seconds. ``runs/rpc_top-signoff-8.txt`` holds the
check lines as printed.

.. code-block:: text

   PASS  slack        48 of 48 items passed, 422 s
   PASS  ir           2 of 2 items passed, 1455 s
   PASS  drc          3 of 3 items passed, 3694 s
   SIGNOFF PASS rpc_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

The record left ``runs/signoff.csv`` unchanged: every recorded figure equals that of Top sign-off 7 (setup
+14.6 ps at SS, hold +5.5 ps at FF, drop 1.79% and 1.88%, 262.4 mW, throughput 1.036). The report's figures
differ from Top sign-off 7's only in the simulation's run time and in the power figures beyond the ninth digit.
The new views raise the hold slack of paths through the tiles' credit outputs, which were not the worst, so no
worst slack moved.

The project's checks in the same run all passed, among them flat timing in both modes at SS, TT and FF (within
5.6 ps), the comparison of the router's flat session with OpenROAD's timer (0.87 ps on 185 pins) and its
planted fault, the flat clock check (71.7 ps of skew at SS) and the hand-off collection, whose manifest names
commit bda10db without a '+', since the views were collected before ``--record`` ran.
