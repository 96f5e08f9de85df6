======================
Top-level floorplan
======================

The top, ``rpc_top``, is a 3.5:1 strip that runs east to west between the fetch
unit on its south side and the color pipeline on its north side. The tiles stand in
one row along the north edge, tile 0 at the west end. The memory row runs along the
south edge, with depth copy i below tile i and the eight color banks in the gaps
under the middle lanes. A 14 um channel between the two rows holds the logic that
serves every lane, and the west end holds the control logic. The flow settings
and hooks are in ``flow/rpc_top``, and ``scripts/check_floorplan.py`` holds a
placed layout to the rules below.

Sizes
=====

The outline follows from the tile, the depth copy and the ratio. The tile
(27.864 x 111.51 um) comes from the tile's own floorplan. The depth copy
(``fakeram_256x128``) is 16.72 x 84.0 um, and the color bank (``fakeram7_256x32``)
is 8.36 x 42.0 um.

.. list-table:: Derived sizes at LANES = 16
   :header-rows: 1

   * - Item
     - Derivation
     - Value
   * - Core height
     - 84.0 (memory row) + 14 (channel) + 111.51 (tile), in whole rows of 0.27 um
     - 777 rows, 209.79 um
   * - Die height
     - core height + 2 x 1.35 um margin
     - 212.49 um
   * - Die width
     - 3.5 x die height, rounded up to a multiple of 0.432 um (sites and M4 tracks)
     - 743.904 um
   * - Tile channel
     - see below
     - 9.6 um
   * - Tile row
     - 16 x 27.864 + 15 x 9.6
     - 589.82 um
   * - West region
     - core width (741.20 um) less the tile row
     - 151.3 um
   * - Top-logic channel
     - between the memory row and the tile row
     - 14.23 um

The core is one row taller than 209.51 um needs, because the SRAMs and the tiles are
aligned to their own track grids (see `Macro placement`_). With 776 rows the channel
would be 13.99 um.

The tile channel is set by the color banks. A pair of lanes spans two tiles and two
channels. Below it stand two depth copies and their shared pin channel, which take
2 x 16.72 + 15.2 = 48.64 um. The gap that is left to the next pair must hold a bank
(8.36 um) and its own pin channel of 15.0 um, so a pair needs at least 72.0 um, and
the tile and one channel at least 36.0 um. With the 27.864 um tile the channel must
be at least 8.14 um. It is 9.6 um, which leaves room for rounding the tile origins to
the track grid, and it stays under the limit of 10 um.

Channels
========

A row beside a macro gets no tap when it is shorter than 14 um, so every channel in
which cells stand is at least 14 um wide between the macro halos. The halos are
0.432 um east and west of a macro (eight sites) and 0.54 um north and south (two
rows), so a pin channel must be at least 14.86 um wide. The pin channels are 15.2 um
(depth copies) and 17.928 um (color banks), and the back-to-back gaps are 26.288 um.
Rows shorter than 14 um are removed when the rows are cut around the macros, so the
tile channels, the sliver east of the last depth copy and the spaces behind the
macros hold no cells.

.. list-table:: Regions where cells are placed
   :header-rows: 1

   * - Region
     - Contents
   * - West region
     - source receiver, fill unit, band control, dispatch, reorder buffer, output
       packer with its skid register, register port, the configuration reset
       synchronizer, the reset registers of these units and the configuration
       clock tree
   * - Top-logic channel
     - depth port muxes, fill write pipeline, crossbar request registers, allocator
       with its read registers, the delay stages of the color writes, return bus
       stages and selectors, each lane's reset registers and the core clock trunk.
       The core reset's synchronizer, stretcher and stretcher copies stand in a
       30 um region in the middle of the channel (``flow/rpc_top/regions.tcl``), so
       that the recovery paths to the copies stay short
   * - Depth pin channels
     - depth port registers and the hold buffers of the depth copies' inputs.
       Each lane's write enable, address and data registers start global
       placement fixed in the row of their pin, 0.54 um from the copy's pin edge
       (``flow/rpc_top/depth_writes.tcl``), and are freed again before detailed
       placement, so that the placer cannot put them behind the copy
   * - Bank pin channels
     - bank input registers and their hold buffers
   * - Back-to-back gaps
     - overflow of the channel logic (three gaps at LANES = 16)

Macro placement
===============

``flow/rpc_top/macros.tcl`` finds the macros by their masters and takes the lane or
bank number from the first index in each instance name. Every macro is fixed.

.. list-table:: Macro rules
   :header-rows: 1

   * - Macros
     - Position
     - Orientation
   * - Tiles
     - against the north and east core edges, tile 0 at the west, one tile pitch
       (37.464 um) apart
     - R0
   * - Even depth copies (0, 2, ...)
     - on the south core edge, east edge 7.6 um west of the middle of the channel
       between tiles i and i + 1
     - R180, pins east
   * - Odd depth copies (1, 3, ...)
     - on the south core edge, west edge 7.6 um east of that middle
     - MX, pins west
   * - Color banks
     - in the four gaps nearest the middle of the tile row, against the back of the
       depth copy to their west, bank j 0.192 um below bank j + 4
     - R180, pins east

Both depth orientations put the read-data end of the pin edge (``rd_out``) to the
north, next to the tile's ``depth_rdata`` pins. The address, enable and clock pins
are then at the south end of each pin channel. Column j of the banks holds the two
row parities of one column index, so the four banks of one color write lie in four
different columns. If LANES is odd, the last depth copy stands alone under its tile
with its pins to the west. The two banks of a column are four M4 tracks apart
(``BANK_GAP``), because the router could not reach the lower bank's top pins with
the banks abutted. The upper banks then reach 0.192 um above the depth copies, and
the top-logic channel above them is 14.04 um.

Tile origins are placed on the 0.048 um grid of M4 and M5, so that the tile's pins
stay on the top's tracks. A mirrored SRAM needs a y origin of 0.024 um modulo 0.048 um
for its M4 pins to lie on tracks, so the memory row starts at y = 1.368 um.

.. list-table:: Macro positions at LANES = 16 (lower left corners, um)
   :header-rows: 1

   * - Lane
     - Tile x
     - Depth copy x
     - Lane
     - Tile x
     - Depth copy x
   * - 0
     - 152.688
     - 161.044
     - 8
     - 452.400
     - 460.756
   * - 1
     - 190.176
     - 192.964
     - 9
     - 489.888
     - 492.676
   * - 2
     - 227.616
     - 235.972
     - 10
     - 527.328
     - 535.684
   * - 3
     - 265.104
     - 267.892
     - 11
     - 564.816
     - 567.604
   * - 4
     - 302.544
     - 310.900
     - 12
     - 602.256
     - 610.612
   * - 5
     - 340.032
     - 342.820
     - 13
     - 639.744
     - 642.532
   * - 6
     - 377.472
     - 385.828
     - 14
     - 677.184
     - 685.540
   * - 7
     - 414.960
     - 417.748
     - 15
     - 714.672
     - 717.460

Tiles are at y = 99.600 um and depth copies at y = 1.368 um. The tile pitch is
37.440 or 37.488 um, because the origins are rounded to the track grid, so the tile
channels are 9.576 or 9.624 um. The bank columns are at x = 284.612, 359.540, 434.468
and 509.396 um, in the gaps between lanes 3 and 4, 5 and 6, 7 and 8, and 9 and 10, with
banks 0 to 3 at y = 1.368 um and banks 4 to 7 at y = 43.560 um.

Pins
====

``flow/rpc_top/pins.tcl`` places every signal port on an M5 track, 0.288 um apart,
with 2 um between groups. Each edge's groups end 10 um short of tile 0, so that the
streams meet their logic at the east side of the west region. Bus bits rise from
west to east.

.. list-table:: Pin groups, west to east
   :header-rows: 1

   * - Edge
     - Groups
     - Layer
   * - South, west region
     - ``rst_n``, register port (``cfg_clk``, ``cfg_rst_n``, ``cfg_req``,
       ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``), scan
       (``scan_en``, then ``scan_in[k]`` beside ``scan_out[k]`` for each chain),
       source stream (``src_valid``, ``src_ready``, ``src_type``, ``src_data``)
     - M5
   * - South, near the middle
     - ``clk``, in the centre of the memory-row channel nearest the middle of the edge
       (x = 376.912 um, the pin channel of banks 1 and 5)
     - M7
   * - North, west region
     - output stream (``out_valid``, ``out_ready``, ``out_data``), display timing
       (``disp_frame_start``, ``disp_stall``)
     - M5
   * - Supply
     - ``VDD`` and ``VSS``, the M9 straps
     - M9

Power grid
==========

Signals use M1 to M7, and M8 and M9 carry only power. The tiles take about 90% of
the power at about 2.9 W/mm2, so the grid is built to bring current from M9 down to
the tiles' M5 straps.

.. list-table:: Grid layers (``flow/rpc_top/pdn.tcl``)
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch of one net (um)
   * - M1, M2
     - rails of the top's standard-cell rows
     - 0.018
     - 0.54
   * - M5
     - straps over the top's standard-cell areas
     - 0.12
     - 2.7
   * - M5
     - straps over each SRAM, joined to its M4 stripes
     - 0.12
     - 5.4
   * - M8
     - horizontal mesh over the whole strip, a VSS and a VDD strap 1.0 um apart
     - 1.6
     - 8.0
   * - M9
     - vertical mesh over the whole strip, the block's supply pins
     - 1.6
     - 8.0

Stacked vias join M8 to every M5 strap that it crosses, the tiles' supply pins
included. They hold eight cuts a level (four over the SRAMs), which keeps most of M6
and M7 under an M8 strap free for signals. Stacks of the whole strap width (20 cuts on
V5 and V6) over the tiles were tried for the drop, and their 1.54 um M6 landing broke
the deck's 0.64 um limit (Top sign-off 5). M6 is the only horizontal layer over the memory row, so the
SRAM straps are sparser there. The cut pitch is 0.078 um on V5 to V7 and 0.114 um on
V8, as the ASAP7 deck needs. M8 and M9 get the extraction rules' resistance (8.4e-3
and 8.9e-3) before the drop analysis of the flow (``flow/rpc_top/layer_rc.tcl``).

The M8 pairs are placed so that one pair is centred on the tiles' mid-height
(y = 155.355 um, the VSS strap below and the VDD strap above). The drop analysis of
the top feeds each tile's current in at the middle of each of the tile's M5 straps, so
a stack of each net lies about 0.5 um from that point. With a single M8 strap at that
height, the VDD current ran 4 um along the 0.12 um M5 strap to the nearest stack (Top
drop 1, section Cause). ``flow/rpc_top/pdn.tcl`` takes the height from the placed
tiles. The tile's own five M5 strap pairs (0.12 um wide, 0.072 um apart, 5.4 um pitch)
are centred in its core, so that no tile cell lies more than 2.7 um from a strap
(``flow/rpc_tile/pdn.tcl``).

The static drop budget is 2.0% of each rail at the top and 0.5% inside the tile. The
feed points model the chip's grid. Its supply straps, 40 um apart for each net, cross
every M9 strap of the block, and each crossing is a feed point. The
``[power]`` table of ``signoff/rpc_top.toml`` lists them. You rewrite it with
``scripts/feed_points.py`` from the placed DEF whenever the outline changes.

The current grid gave the drops below. The final figures are those of the whole
sign-off, in the README (section Targets and results).

.. list-table:: Static drop of the current grid
   :header-rows: 1

   * - Run
     - Layout and analysis
     - VDD
     - VSS
   * - rpc_top-drop-1c
     - the grid rebuilt on the routed top of Top route 4, drop analysis alone
     - 1.79%
     - 1.88%
   * - rpc_top-signoff-7
     - the grid laid out by the flow in Top route 5, whole sign-off
     - 1.79%
     - 1.88%
   * - rpc_tile-signoff-5
     - the tile, whole sign-off
     - 0.30%
     - 0.30%

Clock trunk
===========

The core clock enters at ``clk`` in the south edge, in the memory-row channel
nearest the middle (x = 376.912 um). The tree builder of the layout tools builds one
tree for ``clk`` from there, with a skew bound of 40 ps and a leaf slew of 50 ps
(``tools/flow.mk``). It builds the tree of BUFx12f, BUFx16f and BUFx24 cells only,
since smaller buffers on the trunk's nets of 150 to 250 um took 60 to 90 ps a level.
Before the tree is built, every clock gate that drives more than two registers is
upsized from ICGx1 to ICGx4 (``flow/rpc_top/clock.tcl``), so that most gated branches
need one or two buffer levels under the gate. The deepest gated branch sets the
latency of the whole tree, and Top clock 2 gives the figures. Its upper levels are routed on M6 and M7
(``flow/rpc_top/route_layers.tcl``), with double spacing on the upper half of the
levels, and the nets that reach registers use the signal layers. The tree feeds
three kinds of load.

* Each tile's ``clk`` pin in the middle of its south edge. The tree takes the tile's
  clock latency from its timing view, so that the tile flops are balanced with the
  top's registers.
* The depth copies and the color banks, each behind a clock gate of its own that
  passes the clock only in cycles with an access. Their clock pins get a latency of
  -35 ps while the tree is built (``flow/rpc_top/clock.tcl``), which the builder turns
  into a lead over the registers around them.
* The top's own registers.

The tree is sized on clock wires priced as M5, because the platform's estimate of
51 ohm/um makes it come out later than the routed tree. The configuration clock has
a small tree of its own in the west region.

.. list-table:: Clock targets and where they come from
   :header-rows: 1

   * - Segment
     - Target at SS
     - Set by
   * - ``clk`` to every tile clock pin
     - 410 ps or less
     - the tile's latency in its view, and the SRAM lead
   * - ``clk`` to any flop
     - 650 ps or less
     - the same
   * - Skew across the block
     - 120 ps or less
     - the tree's skew bound
   * - SRAM lead over their registers
     - about 50 ps
     - the SRAM pin latency

A lead of 50 ps in the pin latency delays the whole tree by about 130 ps and puts
the tile clock pins at about 420 ps, so the latency is 35 ps, which gave a lead of
about 27 ps at SS in Top clock tree 1. The measured figures of each run are in the
run records.

Routing
=======

Signals and clocks use M2 to M7. Global routing keeps back 10% of the tracks on M2
to M5 and none on M6 and M7, which carry no pins. With the stock 25% the
top-logic channel between the crossbar and the banks overflowed by about 750
tracks. The flow's own repair after global routing also buffers nets that run over
the tiles against crosstalk, which no limit asks for. It added 19,000 buffers and
left 28,000 tracks of overflow, so it is skipped, and
``flow/rpc_top/route_repair.tcl`` repairs setup and hold alone on the global routes.
This repair and the one after the clock tree keep 15 ps of setup slack in hand
(``SETUP_SLACK_MARGIN``), because the routed top read up to 6 ps worse in the
sign-off's extraction than in the layout's last report and the long port and crossbar
paths move by more between layouts. Hold keeps 5 ps in hand, as in the tile.

Scan
====

``flow/rpc_top/scan_swap.tcl`` swaps every flop of the top into its scan twin after
the floorplan (``DFFHQNx*`` to ``SDFHx*``). The reset synchronizers and stretchers
(``u_core_reset``, ``u_config_reset``) and the two stages of each handshake
synchronizer stay plain, as ``SCAN_PLAIN_FLOPS`` lists them, because a chain must
not join the stages of a synchronizer. ``scan_en`` drives every SE pin.
``flow/rpc_top/scan_stitch.tcl`` places the design once and sorts the scan flops by
clock domain. In each domain it groups the flops by the clock gate that drives them,
orders the gates by the centre of their flops in 20 um columns, up one column and down
the next, and orders the flops of each gate's group in the same way. The chains then
run gate by gate, and each domain is split into its chains. Each chain starts at the
end nearer its ``scan_in`` pin. The chains invert, because the scan flops have only QN.

The flops behind one clock gate share a branch of the tree down to their leaves, so a
scan hop inside a gate's group needs no hold buffer, while hops between branches that
split near the root need one or two. Chains stitched by location alone, as in Top
route 3, hopped between groups at almost every flop. The hold repair put 10,069 buffers
on scan hops there and 595 in Top route 4 (Top hold 1, section Causes).

.. list-table:: Chains at LANES = 16
   :header-rows: 1

   * - Chains
     - Contents
     - Clock
   * - 0 to 31
     - tile i's chains 0 and 1, on ports 2i and 2i + 1
     - ``clk``
   * - 32, 33
     - the top's core flops, halves of equal length
     - ``clk``
   * - 34
     - the top's configuration flops
     - ``cfg_clk``

Placement
=========

Placement is timing-driven and routability-driven at a target density of 0.6. The
top's own cells take only about 14% of the free row area, because the ratio and the
tile shape fix the outline. Most of the west region therefore stays empty, and the
placer gathers the top's logic near tile 0, in the channel and in the pin channels.

Checking a placed layout
========================

``scripts/check_floorplan.py`` reads a placed DEF, the LEF files and
``flow/rpc_top/config.mk``, prints each item with PASS or FAIL, and exits with 1 if
any item fails or any input cannot be read. It checks the rules of this document
and the limits below.

.. list-table:: Limits of the floorplan check
   :header-rows: 1

   * - Item
     - Limit
   * - Die ratio
     - 3.5, within 1%
   * - Tile channel
     - 10 um at most
   * - Rows, pin channels and the top-logic channel
     - 14 um at least, halos excluded
   * - Standard-cell density of each region
     - 60% at most after placement
   * - Distance of the M9 straps of one net
     - 40 um at most
   * - SLVT share of the cells
     - 25% at most
   * - Signal layers
     - M7 at most

Status
======

The positions in this document are those of the routed layouts of runs
rpc_tile-route-3 and rpc_top-route-4. The README holds their sign-off figures and
what is still open (sections Targets and results, and What is closed and what is
open).

Checking the routed layouts
===========================

``scripts/check_targets.py`` holds the routed tile and top to the targets that the
sign-off command does not measure. ``make check-targets`` runs it on
``build/rpc_tile/final.def`` and ``build/rpc_top/final.def`` and reads the drop
figures of the last sign-off runs in ``build/signoff-tile`` and
``build/signoff-top``. It prints each item with PASS or FAIL and exits with 1 if any
item fails or any input cannot be read.

.. list-table:: Limits of the target check
   :header-rows: 1

   * - Item
     - Limit
   * - SLVT share of the standard cells, at each level
     - 25% at most
   * - Tile utilization, cells and taps over the row area, fill and decap cells left out
     - 68%, within 2 points
   * - Tile height over width
     - 4.0, within 5%
   * - Strip width over height
     - 3.5, within 1%
   * - Tiles
     - one row against the north core edge, lane order from the west, every tile R0
   * - Tile channels
     - 8 um to 10 um
   * - Pins of both levels
     - on the edge and layer, and in the order, that the pin tables give
   * - Tile ``clk`` pin
     - within one M5 track (0.048 um) of the middle of the south edge
   * - Static drop on each rail
     - 0.5% in the tile, 2.0% in the top, 2.5% for the two together

The tile is sized before its clock tree and hold repair are built, so its routed
utilization is allowed two points either way. A drop figure counts only for the
layout that it was measured on. A whole sign-off run records the hash of its DEF, and
the check fails when that hash is not the one of the DEF being checked. The top's
figures can also come from the drop logs of a run that did not finish, which carry
no hash, so you must rerun the top's drop analysis after its layout changes.

You can point the check at saved copies with the make variables
``TARGETS_TILE_DEF``, ``TARGETS_TOP_DEF``, ``TARGETS_TILE_PINS``,
``TARGETS_TOP_PINS``, ``TARGETS_TILE_SIGNOFF``, ``TARGETS_TOP_SIGNOFF`` and
``TARGETS_LEFS``. ``make check-targets-faults`` plants one fault at a time in copies
of those inputs (``scripts/check_targets_faults.py`` lists them) and passes only when
the check fails on every one.

Hand-off views
==============

``make pin-order`` writes the pin order file of each level, ``build/rpc_tile/rpc_tile.pins``
and ``build/rpc_top/rpc_top.pins``, from the routed DEF with ``scripts/pin_order.py``.
Each line holds the edge of a signal port (N, E, S or W), its place along that edge,
the port, its layer and the pin centre in um. The north and south edges count from
their west end, the east and west edges from their south end. The supply ports are
straps across the block and are not listed.

.. code-block:: text

   S 143 clk M5 13.932 0.100

The target check fails when a pin order file no longer matches its DEF.

``make lef-top`` writes the top's abstract, ``build/rpc_top/rpc_top.lef``, from its
routed database. Every layer that the top uses is blocked over the whole die, as in
the tile's LEF, so the chip reaches the block through its pins alone.
