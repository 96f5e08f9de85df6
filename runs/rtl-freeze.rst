==========
RTL freeze
==========

The RTL under ``rtl/`` is frozen as of commit 35f7d6a. Its last change registers the tile's lane number after
the pin, which the flat timing comparison called for. The scan shift simulation, the four-state reset
simulation, the testbench in both simulators, coverage (99.6% of lines and 99.4% of branches at the top, 100%
and 100% in the tile) and the mutants were run on this RTL, and no report of them calls for a further change.

After the freeze, an RTL change needs a reason from a report, a review or a failing test, and its commit message
names that reason. Changes of the layout, the constraints and the testbench do not reopen the freeze.

The die areas at the freeze are goals on ``die_area_um2``, now in the specification's limits of each level:
3,150 um2 for the tile (27.864 x 111.51 um, 3,107 um2) and 158,100 um2 for the top (743.904 x 212.49 um,
158,072 um2).

Changes after the freeze
========================

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - bdbc88c
     - An assertion in ``rpc_tile`` that the lane register never changes once the core is out of reset. The
       logic is unchanged.
     - Flat timing 1: the constraints take the register's paths as false, which the assertion guards, with the
       planted fault ``tests/faults/lane_changes.patch``.
   * - bd782a6
     - Each SRAM wrapper gates its macro's clock with the macro's ``ce_in`` through ``rpc_clock_gate``, with
       the test enable on ``scan_en``.
     - Top power 1: the SRAM views charge their clock pin on every edge, 34.7 mW of the top's 262.4 mW in
       cycles without an access. The review gave the design review's rows F to H. The commit message names the
       change and not this reason, which stands here instead.
   * - 23425ea
     - The status handshake runs through a core reset and holds its word from the request until it is idle, the
       configuration side loads no word that was raised before its own reset, both reset ports pass
       ``rpc_sync`` on both edges with a synchronous stretcher, and the registers behind ``src_ready`` and
       ``out_valid`` take the synchronized reset. ``rpc_reset_sync`` is removed.
     - Top reset and status 1: STATUS stale across each reset alone, the status word cleared under its load,
       and a reset assertion that reached plain registers without a synchronizer. The commit message names
       these faults.
   * - 3abd86c
     - The registers behind ``src_ready`` and ``out_valid`` take the synchronized reset and the stretcher's
       output, so they stay low until the logic behind them is in reset.
     - Top port reset 1: after a core reset of one or two edges, both ports rose again before the logic
       behind them reset, and a source beat at ``clk`` edge 6 was lost. The commit message names this fault.

A loop of the last tile's result outputs back to its east inputs in ``rpc_top`` was built and reviewed, and
dropped before any commit (design review, row E).
