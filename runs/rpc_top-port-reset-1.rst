=====================================================
Top port reset 1: the core's ports in a short reset
=====================================================

A fault was found in the top at commit 8f10c74, in the ports' early reset of Top reset and status 1. The RTL
change is commit 3abd86c and the tests 80d5aad. The top was laid out again from its new netlist (Top route 9),
and the tile is unchanged.

The fault
=========

The registers behind ``src_ready`` and ``out_valid`` took the reset synchronizer's output alone. With ``rst_n``
sampled low at one or two ``clk`` edges, that output rose again two edges after the port did, while the
stretched reset reached the source unit and the reorder buffer only at edge 6, through the stretcher and the two
stages of the reset tree. In between, both ports were computed again from logic that was not in reset yet:

* with one edge low, ``src_ready`` was high again at edges 5 and 6; with two, at edge 6;
* a FRAME beat offered after edge 5 transferred at edge 6, the edge at which the source unit took its reset
  values, so the beat was lost and the fetch unit went on with a frame without it;
* ``out_valid`` rose again at edge 5 when output beats were waiting.

The interface's Resets section requires both ports low from edge 4 to the end of the reset, and no port that
accepts a transfer while the logic behind it is in reset.

The mend
========

The ports' reset is now the synchronizer's output and the stretcher's output together. It still falls at edge 2,
so both ports are low after edge 3, and it stays low until the stretcher releases, so the port registers stay
low until the logic behind them holds them in reset. A reset of three edges or more and every release edge are
unchanged. The configuration side has no port register ahead of its stretcher: ``cfg_ack`` and ``cfg_rdata``
take the stretched reset, so the fault does not occur there.

Tests and checks, before and after
==================================

The bench's reset windows had judged the core's ports quiet only from the seventh edge after the fall. They now
follow the interface: ``src_ready`` and ``out_valid`` low from entry edge 4 to release edge 12, and ``cfg_ack``
low from entry edge 5 to release edge 10, however few edges sampled the port low. A new part of the
``core_reset`` run (``+test=short_core_resets`` runs it alone) resets the core for one edge and for two, first
while the receiver waits for the FRAME beat with the frame's beats offered from entry edge 6, then while an
output beat waits for ``out_ready``. It fails if a source beat is taken during the reset, and each frame after
the reset must match the model. The bench keeps twelve runs.

Each test was run with the new bench on the design at 8f10c74 in a scratch copy and on the mended design.

.. list-table::
   :header-rows: 1

   * - Test or check
     - At 8f10c74
     - Mended
   * - Bench run ``core_reset``
     - fails at its first one-edge reset with output beats waiting: "src_ready or out_valid is high while the
       core is in reset"
     - pass
   * - Bench run ``short_core_resets`` alone
     - fails at its first one-edge reset with the receiver waiting, with the same message
     - pass
   * - The same, with that assertion switched off in a scratch copy
     - "1 source beats were taken during a 1-cycle core reset"
     - not run
   * - Whole bench in the sign-off
     - not run
     - 16 of 16 items pass (Top sign-off 13)
   * - ``make bench-four-state``, ``make reset-x``, ``make reset-x-broken``
     - not run
     - pass
   * - ``make reset-entry``, ``make reset-entry-broken``
     - not run
     - pass on the synthesized and the final netlist; 171 failures with the planted asynchronous entry

The planted fault ``tests/faults/async_reset_entry.patch`` was made again against the mended reset module.

What the tests do not show
==========================

The bench works at the ports and in zero delay. It places the short resets at two states of the core (the
receiver waiting for FRAME, an output beat waiting), not at every phase of a frame, and the check of the reset
entry reads the top's netlists with the tiles as black boxes.
