======================================================
Top sign-off 2: slew over by 1.2 ps, stopped for a fix
======================================================

The whole sign-off of Top route 2 was started with ``make signoff-top SIGNOFF_FLAGS=--record`` on ten threads,
with the tile's passing run of Tile sign-off 3 as its level below. It was stopped after 18 minutes, when the
DRC deck had begun its windows, because one check had failed in a way that a new layout could mend within the
time a second run needs. ``runs/rpc_top-signoff-2.txt`` holds the check lines as printed.

Every check that reported passed, except ``electrical``:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 653 s
           fail slew/func/SS: 2 pins over; worst u_xbar.g_request[2].u_request.addr_q[18]$_DFF_P_/D 0.3212 ns
                (at most 0.32), g_lane[2].u_tile/color_req_addr[18] 0.3202 ns (at most 0.32)
   PASS  slack        48 of 48 items passed, 675 s
   PASS  gatesim      22 of 22 items passed, 790 s

The failing net runs from the request address pin of tile 2 to its crossbar request register, which the placer
put 62 um east of the pin. The tile's output buffer drives the whole wire, and the layout's repair judged its
slew on the placement estimate, which the routed wire exceeded by 1.2 ps. The top's placement now repairs slew
with a margin of 10% (``SLEW_MARGIN``), and the top was laid out again (Top route 3).

The run answered the misses of Top sign-off 1 that it reached. Shift-mode hold passed at every corner, since the
layout now times the scan inputs of the top's own chains, and every gate-level run passed, since the testbench
holds the design's assertions off until its first reset. The DRC deck, lvs, routing, the drop, levels, goals,
faults and record did not report.
