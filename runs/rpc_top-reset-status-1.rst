===========================================================
Top reset and status 1: the status crossing and reset entry
===========================================================

Five faults were found in the top at commit 1a75239 (release 1.2). Three are in the status handshake between
the core and the configuration side, one in the way a reset port reaches the registers, and one in the hand-off
constraints. The RTL change is commit 23425ea, the tests 3e31a21, the checks 5667f53 and the hand-off change
43a6914. The top was laid out again from its new netlist (Top route 8), and the tile is unchanged.

STATUS after a configuration reset
==================================

The configuration side cleared its acknowledge and its copy of the status word on its own reset, but the core
was not told. A core that was in the middle of the handshake kept its request up with the word it had latched
before the reset, and at edge 11 the configuration side loaded that word as new. A read then returned a state
that the core had left 17 to 21 ``cfg_clk`` cycles earlier, and FRAMES stepped back by one and forward again.
After its reset the configuration side now acknowledges a request that it has not seen rise without loading
it, so the next word is latched after the reset.

STATUS during a core reset
==========================

The core held the status handshake idle while it was in reset, so no word crossed and STATUS kept the state
of before the reset for as long as the reset lasted. The handshake now runs through the reset, and a word
raised in reset carries the cleared state.

The status word under its load
==============================

A core reset cleared the status word in any state of the handshake, while the configuration side may load it
at the third ``cfg_clk`` edge after the request rises, so the load could take a mix of old and cleared bits.
The core's side of the handshake is now one request register. It rises with a new word when the acknowledge is
seen low and falls when the acknowledge is seen high, and the word changes only as the request rises, whatever
the reset does. An assertion in ``rpc_top_frame`` fires on any other change, and the crossing waiver of the
word now gives that as its reason.

Reset entry
===========

The reset synchronizer and the stretcher cleared asynchronously. A fall of ``rst_n`` therefore ran through
their clear arcs to the D pins of the first stage of the core's reset tree, and a fall of ``cfg_rst_n`` to the D
pins of every configuration register, with no flop sampling the fall first. A fall close to a ``clk`` edge could
put lanes into reset one edge apart and leave port registers metastable. Both ports now pass ``rpc_sync`` on
both edges, the stretcher resets synchronously, and no register has an asynchronous clear.

Counted from the first edge at which the synchronizer samples the port low, the configuration registers now
reset at ``cfg_clk`` edge 4 (edge 1 before) and the core's logic at ``clk`` edge 6 (edge 3 before). The
four-state reset bench (``tb/rpc_top_reset_tb.sv``) is locked and requires ``src_ready`` and ``out_valid`` low
from ``clk`` edge 3, so the registers behind these two ports take the synchronizer's output itself and stay low
from edge 3, three edges before the logic behind them resets. Release is unchanged.

Hand-off constraints
====================

The port budgets source the sign-off installation's SDC helper for ``at_mean_arrival``, and the hand-off copied
that line unchanged. The hand-off copies now name the register clock pin that the helper picks with SS, TT and
FF loaded together, and the read check refuses any source line outside the folder and every command of the
helper.

.. list-table::
   :header-rows: 1

   * - Level and clock
     - Reference pin in the hand-off
     - Distance from the mean at SS, TT and FF
   * - ``rpc_tile``, ``clk``
     - ``u_jobs.g_context[2].stored[125]$_DFF_P_/CLK``
     - -0.09, +0.09 and +0.06 ps
   * - ``rpc_top``, ``clk``
     - ``u_fill.group_data[57]$_DFF_P_/CLK``
     - +0.11, +0.11 and -0.03 ps
   * - ``rpc_top``, ``cfg_clk``
     - ``u_config.status_q[14]$_DFFE_PP_/CLK``
     - +0.21, -0.12 and -0.22 ps

The hand-off collection of the whole run (rpc_top-signoff-12) resolved these pins on the layout of Top route 8.
Each hand-off resolves its own.

Tests and checks, before and after
==================================

Each test was run on the design at 1a75239 in a scratch copy and on the mended design.

.. list-table::
   :header-rows: 1

   * - Test or check
     - At 1a75239
     - Mended
   * - Bench run ``status_resets``, configuration resets at 32 placements
     - 15 fail: "STATUS reads 00020001 after a configuration reset of 4 cycles 2 clk cycles after a frame end
       while the core holds 00030000, a state that it left 17.3 cfg_clk cycles before the read was sampled"
     - pass
   * - Same run, core resets of 120 ``cfg_clk`` cycles
     - fail: "STATUS reads 00020000 in a core reset of 120 cfg_clk cycles while the core holds 00000000, a state
       that it left 18.3 cfg_clk cycles before the read was sampled"
     - pass
   * - Same run, core resets at clk offsets 1 to 40 after a frame end, 17 of them while the request is up
     - with the new assertion alone added: "status word changed without a new request"
     - pass
   * - ``make proof-status-word``
     - counterexample at step 1, a core reset clears the word without a new request
     - complete k-induction proof
   * - ``make reset-entry``
     - 168 failures, such as ``rst_n`` reaching ``u_core_reset_tree.tile_rst_n[0]`` and ``cfg_rst_n``
       reaching ``u_config.cfg_ack``
     - pass on the synthesized and the final netlist
   * - Hand-off read check
     - "rpc_top.func.sdc, 29 source of /opt/signoff/sdc.tcl at rpc_top.ports.sdc line 4, outside the hand-off
       folder"
     - the four SDC files read in the folder

The planted faults ``tests/faults/async_reset_entry.patch``, ``formal/status_word_broken.patch`` and the
committed tile constraints in ``make handoff-read-broken`` keep each check failing on a bad input.

What a simulation cannot show
=============================

The bench and its model work at the ports and in zero delay, so they cannot show a metastable or mixed load of
the status word, nor a reset port that reaches a register through a clear arc. The assertion, the proof and the
reset entry check stand for these. The proof covers the core's side of the handshake alone. The reset entry
check reads the top's netlists with the tiles as black boxes, and the tile takes its reset from a register of
the top. The bench's status checks allow 3 ``clk`` edges of slack on when the active bit rises against the
16-cycle window.
