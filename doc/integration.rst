===============================
Bridleway-RPC integration notes
===============================

Bridleway-RPC comes to the chip as one hard block, ``rpc_top``, which you place
between the fetch unit to its south and the color pipeline to its north. The block
holds 16 instances of the hardened lane ``rpc_tile`` in one row along its north
edge, a depth SRAM below each tile, eight color banks under the middle lanes and
the control logic at its west end. Both levels pass their sign-off, and every check
of the project passes, flat timing against the tile views at every corner included;
what the checks have not covered is listed under `Open items`_.

Each figure names the run that measured it or the document section that derives
it. Figures marked (estimate) rest on the SRAMs' typical-only abstract views.

Outline and pins
================

The die is 743.904 x 212.49 um, 158,072 um2 at a ratio of 3.501 (rpc_top-route-9,
rpc_top-signoff-13), and the tile is 27.864 x 111.51 um (rpc_tile-route-3). The 16
tiles stand in orientation R0 along the north core edge with tile 0 at the west, at
a pitch of 37.464 um and with their lower edge at y = 99.600 um, so the tile row is
589.82 um long (Top-level floorplan, sections Sizes and Macro placement). The
channels between tiles measure 9.576 to 9.624 um (rpc_top-route-9). Signals use M1
to M7 in the top and M1 to M5 in the tile, and M8 and M9 carry power.

The top's signal pins are on M5 at a pitch of 0.288 um, except ``clk``, which
is on M7 near the middle of the south edge. The south edge holds, from the west,
``rst_n``, the register port with ``cfg_clk`` and ``cfg_rst_n``, the scan ports and
the source stream. The north edge holds the output stream and the display timing
inputs. Both edges' groups end 10 um west of tile 0 (Top-level floorplan, section
Pins). The north edge has 132 pins, the south edge 278 and the others none. The
top's LEF blocks M1 to M9 over the whole die, so the chip reaches the block
through its pins alone and routes nothing across it.

In each tile the setup chain enters west and leaves east, and the result chain runs
the other way, with partner pins in the same order and offsets (226 on M4 on each
side). The other 302 tile pins, ``clk`` in the middle, are on M5 along the south
edge. The top connects or ties all of them.

Pin order files
---------------

``make pin-order`` writes ``build/rpc_top/rpc_top.pins`` and
``build/rpc_tile/rpc_tile.pins`` from the routed DEF of each level. A line gives
the edge (N, E, S or W), the place along that edge, counted from the west or south
end, the port, its layer and the pin centre in um. Lines that begin with ``#`` are
comments, and they name the supply ports, which are not listed::

   S 143 clk M5 13.932 0.100

The project's target check fails when a pin order file no longer matches its DEF.

Supply
======

``VDD`` and ``VSS`` are vertical M9 straps, 1.6 um wide, that cover the height of
the strip at a pitch of 8.0 um for each net. A horizontal M8 mesh of the same width
and pitch lies below them, with the VSS and VDD strap of each pitch 1.0 um apart and
one such pair centred on the tiles' mid-height. Stacked vias join M8 to the top's M5
straps and to the tiles' M5 supply pins, with eight cuts a level (Top-level
floorplan, section Power grid).

The drop figures assume that the chip's supply straps, 40 um apart for each net,
cross every M9 strap of the block, with one feed point at each crossing. In
rpc_top-signoff-13 this gives 460 feed points on 92 VDD straps and 465 on 93 VSS
straps, in five rows from y = 21.341 um to y = 181.341 um. ``scripts/feed_points.py``
writes them into the ``[power]`` table of the top's sign-off settings from the
placed DEF, and takes another pitch as an option. No sparser feed has been analysed
on the routed layout.

The specification allows a static drop of 2.5% on each rail. Because the drops of
the two levels add, it gives 0.5% to the tile and 2.0% to the top (Bridleway-RPC
specification, section Power grid and IR drop).

========================================  =====  =========================  ===============  ===================
Level and power                           Share  VDD                        VSS              Run
========================================  =====  =========================  ===============  ===================
``rpc_tile``, 5.13 mW                     0.5%   0.30% (2.1 mV)             0.30% (2.1 mV)   rpc_tile-signoff-11
``rpc_top``, 226.4 mW (estimate)          2.0%   1.78% (12.5 mV)            1.87% (13.1 mV)  rpc_top-signoff-13
Both levels added (estimate)              2.5%   2.09%                      2.17%            the two above
========================================  =====  =========================  ===============  ===================

The block's 2.5% is counted from the feed points. The chip's grid must therefore
hold the feed points at the nominal supply while the block draws 226.4 mW, which
is about 0.49 mW for each VDD feed point (estimate). The chip's drop up to the
feed points is outside the block's budget.

Clocks
======

``clk`` runs at 709 ps (1.41 GHz) and ``cfg_clk`` at 4.0 ns (250 MHz), and the two
are asynchronous (Bridleway-RPC specification, section Clocks, resets and modes).
Declare them as asynchronous in the chip. In the block they meet only in the
snapshot and status handshakes, whose paths are bounded to 709 ps without clock
latency and have no hold check (Timing Budgets, section Top ports).

===============================================  =================  =================  ==============
Figure                                           SS                 FF                 Target at SS
===============================================  =================  =================  ==============
``clk`` pin to the tile clock pins               282.3 to 294.6 ps  156.9 to 168.7 ps  410 ps at most
Tile clock pin to tile flops (rpc_tile-route-3)  211.5 to 222.3 ps  116.5 to 125.6 ps  180 to 240 ps
Skew inside a tile (rpc_tile-route-3)            10.8 ps            9.1 ps             60 ps at most
``clk`` pin to the core flops                    488.3 to 533.6 ps  274.8 to 310.7 ps  650 ps at most
Skew over the 62,880 core flops                  45.3 ps            35.9 ps            120 ps at most
``cfg_clk`` pin to its 144 flops                 157.7 to 163.1 ps  82.2 to 84.5 ps
===============================================  =================  =================  ==============

The rows without a run come from the flat clock check (``make clock-top``) on
rpc_top-route-9 in the whole run of rpc_top-signoff-13, which also gives the
latency at each tile clock pin in ps:

====  =====  =====  ====  =====  =====  ====  =====  =====  ====  =====  =====
Lane  SS     FF     Lane  SS     FF     Lane  SS     FF     Lane  SS     FF
====  =====  =====  ====  =====  =====  ====  =====  =====  ====  =====  =====
0     282.3  159.5  4     292.9  167.1  8     294.3  167.1  12    286.9  158.5
1     282.4  159.6  5     293.2  167.4  9     294.4  167.6  13    288.6  161.6
2     294.6  168.7  6     292.2  165.3  10    285.0  156.9  14    289.9  162.7
3     294.3  168.4  7     293.1  166.1  11    285.6  157.4  15    291.4  165.6
====  =====  =====  ====  =====  =====  ====  =====  =====  ====  =====  =====

Each tile Liberty view carries the tile's latency from ``clk`` to its flops
(216.4 ps on the mean at SS on rpc_tile-route-3), so timing the top's netlist on
the tile views balances the tile flops with the top's registers. The port budgets
count from the register nearest the mean arrival at the top's registers, 511.5 ps
at SS for ``clk`` in the whole run of rpc_top-signoff-13. Clock the chip's
registers at the far end of each port at about that time, or take the difference
out of the chip's share of the budget.

The tile's Liberty views that the hand-off holds are written with each gate input
timed on its own, as OpenROAD's timer and the sign-off time them. A timer that
takes two inputs carrying one signal as switching together reads less hold slack:
up to 15 ps less on the credit hops between tiles, whose gates take one net on two
inputs, and 13 ps less at the end of the result chain, whose registers hold tied
constants (Flat timing 3). The slacks there are about 180 ps and more.

Resets
======

``rst_n`` resets the core and ``cfg_rst_n`` the configuration domain. Both are
active low and asynchronous to their clocks. Each passes a two-flop synchronizer,
as it falls and as it rises, and a stretcher of at least 8 cycles in its own
domain, and the logic resets synchronously, so the clock must run during reset.
Edge 1 is the first rising edge at which the synchronizer samples the port low for
the entry, and high for the release (Bridleway-RPC interface, section Resets).

=============  =======================  ===========  =====================================================================
Reset          In reset from            Taken from   Effect of this reset alone
=============  =======================  ===========  =====================================================================
``rst_n``      ``clk`` edge 6, the      edge 13      Ends the frame, empties the band, contexts, chains and reorder buffer,
               ports after edge 3                    clears the pending start, OVERRUNS and FRAMES and returns the credits.
                                                     Keeps the registers. ``src_ready`` and ``out_valid`` are low and
                                                     ``disp_frame_start`` is ignored.
``cfg_rst_n``  ``cfg_clk`` edge 4       edge 11      Returns the registers to their reset values, with ``cfg_ack`` low.
                                                     Keeps the snapshot and the frame.
=============  =======================  ===========  =====================================================================

At power-up, start both clocks, hold both resets low across at least two rising
edges of their clocks, and release them in either order. The ports are undefined
until the reset has taken hold, so do not transfer on them before the block leaves
reset. Write HEIGHT, STRIPES and THRESHOLD from ``cfg_clk`` edge 11 on, and once
they are acknowledged, pulse ``disp_frame_start`` at ``clk`` edge 13 or later. The
core copies the registers at each frame start, so write them before the first
pulse. After a core reset ``src_ready`` stays low until a frame starts, and the
block then discards source beats until a FRAME beat arrives. The paths from
``rst_n`` and ``cfg_rst_n`` are bounded to 709 ps and 4000 ps without clock latency
and have no hold check (Timing Budgets, section Top ports).

Port budgets
============

A budget is the delay outside the block, counted from the mean clock arrival at
the block's registers, with a minimum of 0 for hold. Each applies to the inputs and
outputs of its interface alike. The inputs, clocks included, are driven by
``BUFx4_ASAP7_75t_R``, and the outputs drive 5 fF. Timing takes 21 ps of setup
and 10 ps of hold uncertainty and derates of 0.95 and 1.05, or 0.90 and 1.10 on
the SRAMs (Timing Budgets).

==============  ========================================================  ===========  =======  =======
Interface       Ports                                                     Clock        func     shift
==============  ========================================================  ===========  =======  =======
Source stream   ``src_valid``, ``src_type``, ``src_data``, ``src_ready``  ``clk``      320 ps   4000 ps
Output stream   ``out_valid``, ``out_data``, ``out_ready``                ``clk``      285 ps   4000 ps
Display timing  ``disp_frame_start``, ``disp_stall``                      ``clk``      390 ps   4000 ps
Register port   ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``,  ``cfg_clk``  2000 ps  4000 ps
                ``cfg_ack``, ``cfg_rdata``
Scan            ``scan_in`` and ``scan_out`` of chains 0 to 33            ``clk``      284 ps   4000 ps
Scan            ``scan_in[34]`` and ``scan_out[34]``                      ``cfg_clk``  1600 ps  4000 ps
==============  ========================================================  ===========  =======  =======

In ``func``, ``scan_en`` is held low, so no path starts at ``scan_in``, and the
paths into ``scan_out`` are cut. In ``shift``, ``scan_en`` belongs to ``clk``.

Scan
====

The block has 35 chains, which shift at 100 MHz on both clocks with ``scan_en``
high, each within one clock domain. The reset synchronizers, the stretchers and
the two stages of each handshake synchronizer stay plain flops, and the clock
gates' test enable is tied to ``scan_en`` (Top-level floorplan, section Scan). The
scan shift simulation on rpc_top-route-9 (``make scan-shift`` in the whole run of
rpc_top-signoff-13) gives these chains:

=================================  ===========  ===========  ========
``scan_in`` and ``scan_out`` bits  Flops        Clock        Output
=================================  ===========  ===========  ========
2i, tile i                         1,479        ``clk``      inverted
2i + 1, tile i                     1,480        ``clk``      true
32 and 33, the top's core flops    7,761 each   ``clk``      inverted
34, the configuration flops        134          ``cfg_clk``  true
=================================  ===========  ===========  ========

A chain inverts when it holds an odd number of inversions, because the scan flops
shift through their inverted output. The scan pins are on the south edge,
``scan_en`` first and then ``scan_in[k]`` beside ``scan_out[k]``. In ``shift``,
rpc_top-signoff-13 measured 333.3 ps of setup slack at SS and 7.1 ps of hold slack
at FF. Only ``func`` and ``shift`` are constrained, so a capture cycle at the shift
clock is not timed as a mode of its own.

Hand-off views
==============

``make handoff`` builds these views into ``build/handoff/`` with a manifest of the
files. The specification times setup at SS (0.63 V, 100 C) and hold at FF, sign-off
checks both at SS, TT and FF (rpc_top-signoff-13), and power and drop are taken at
TT with the workload's activity (rpc_tile-signoff-1).

==============  =================================  =============================================
View            ``rpc_tile``                       ``rpc_top``
==============  =================================  =============================================
GDS             routed layout                      routed layout, tile merged, SRAMs empty
LEF             abstract, M1 to M5 blocked         abstract, M1 to M9 blocked, supply on M9
Netlist         routed                             routed, with the slew repair
Liberty         SS, TT and FF, with clock latency  none, time the netlist on the tile views
SPEF            SS, TT and FF, one extraction      one extraction, tiles as macros
SDC             ``func`` and ``shift``             ``func`` and ``shift``
Pin order file  ``rpc_tile.pins``                  ``rpc_top.pins``
==============  =================================  =============================================

The SDC files source nothing outside the hand-off folder. Their port budgets count
from the clock pin of one register of each level, the one nearest the mean clock
arrival at SS, TT and FF on the routed layout with the hand-off's SPEF, and the
manifest names that pin with its distance from the mean at each corner. Read the
SPEF and propagate the clocks before you time with these files, because with ideal
clocks the budgets count from the clock edge, about 200 ps at the tile and 570 ps
at the top earlier than intended.

The kit's extraction rules hold one model, so one extraction of each level serves
every corner. The SPEF is the layout's own extraction, from which the tile views
were written. The sign-off command extracts the same layout again, and its tile
SPEF holds about 10% less capacitance (7.97 pF against 8.89 pF on Tile route 2). The tile views keep their delay arcs nominal and carry the derates in
their check arcs only, so give the tile instances the general derate like any
other cell (flat-timing-1). The SRAMs are the platform's abstract macros, so the chip supplies
their layout and final timing.

Figures that rest on the SRAM views
===================================

These figures rest on the SRAMs' typical-only views and will change with the real
macros. Each is an estimate.

* A depth copy reads in 218 ps, 240 ps with the 10% derate, and needs 50 ps of
  setup, from which the tile's depth port budgets of 350 ps and 380 ps follow
  (Bridleway-RPC specification, section Search step, and Timing Budgets, section
  Tile ports).
* The SRAM inputs need 50 ps of hold at each corner (Timing Budgets, section
  Hold). Hold at FF passes by 7.1 ps over the whole top in rpc_top-signoff-13.
* The depth copies lead their tile's flops by 23.8 ps on the mean at SS (15.1 to
  38.9 ps) and 14.3 ps at FF, in the flat clock check on rpc_top-route-9.
* The top's 226.4 mW include the SRAMs' Liberty power and the specification's
  allowance of 3 mW for each depth copy and 1.5 mW for each color bank. Each SRAM's
  clock is gated by its chip enable, and the saving of that gating rests on the
  SRAM views, which charge the clock pin on every edge (Top power 2). The top's
  drop, its sum with the tile's and the power at each feed point rest on it
  (rpc_top-signoff-13).

Open items
==========

The whole run of commit 1d19fe8 gave SIGNOFF PASS for the tile (rpc_tile-signoff-11)
and for the top (rpc_top-signoff-13), and every project check passed. Timing on the
tile views agrees with flat timing within 10 ps on every tile pin at SS, TT and FF in
both modes, within 3.7 ps. Release 1.2 is still the last release, and no release
runs have been made on this design.

The top's DRC on rpc_top-route-9 found no marker in the default draw of 330 windows
in rpc_top-signoff-13 and in a draw with ``--seed 2`` (rpc_top-drc-route9-seed2),
473 of the 1,650 windows together. The rest of the die has not been checked at the
top, and windows drawn on earlier layouts do not carry over to this one.
