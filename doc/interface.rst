=======================
Bridleway-RPC interface
=======================

Top ports
=========

``rpc_top`` has a source stream from the fetch unit, an output stream to the color
pipeline, two display timing inputs, a register port on its own clock and the scan
ports. Every signal is active high except the two resets. A budget is the external
delay, counted from the mean clock arrival at the block's registers, with a minimum
of 0 for hold. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output
drives 5 fF.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``clk``
     - in
     - 1
     -
     - south, middle
     - core clock
   * - ``rst_n``
     - in
     - 1
     - none
     - south, west end
     - asynchronous
   * - ``src_valid``
     - in
     - 1
     - ``clk``
     - south, west end
     - 320 ps
   * - ``src_ready``
     - out
     - 1
     - ``clk``
     - south, west end
     - 320 ps
   * - ``src_type``
     - in
     - 2
     - ``clk``
     - south, west end
     - 320 ps
   * - ``src_data``
     - in
     - 128
     - ``clk``
     - south, west end
     - 320 ps
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - north, west end
     - 285 ps
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - north, west end
     - 285 ps
   * - ``out_data``
     - out
     - 128
     - ``clk``
     - north, west end
     - 285 ps
   * - ``disp_frame_start``
     - in
     - 1
     - ``clk``
     - north, west end
     - 390 ps
   * - ``disp_stall``
     - in
     - 1
     - ``clk``
     - north, west end
     - 390 ps
   * - ``cfg_clk``
     - in
     - 1
     -
     - south, west end
     - configuration clock
   * - ``cfg_rst_n``
     - in
     - 1
     - none
     - south, west end
     - asynchronous
   * - ``cfg_req``
     - in
     - 1
     - ``cfg_clk``
     - south, west end
     - 2 ns
   * - ``cfg_write``
     - in
     - 1
     - ``cfg_clk``
     - south, west end
     - 2 ns
   * - ``cfg_addr``
     - in
     - 4
     - ``cfg_clk``
     - south, west end
     - 2 ns
   * - ``cfg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - south, west end
     - 2 ns
   * - ``cfg_ack``
     - out
     - 1
     - ``cfg_clk``
     - south, west end
     - 2 ns
   * - ``cfg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - south, west end
     - 2 ns
   * - ``scan_en``
     - in
     - 1
     - both
     - south, west end
     - 40% of the shift period in ``shift``
   * - ``scan_in``
     - in
     - K
     - see below
     - south, west end
     - 40% of the shift period in ``shift``
   * - ``scan_out``
     - out
     - K
     - see below
     - south, west end
     - 40% of the shift period in ``shift``

K is 2 x LANES + 3, which is 35 at LANES = 16. In ``func`` the scan ports carry no
data and are cut from timing, with the reason written beside the exception.
``scan_out`` is tied low in the RTL, and the chains are stitched in the layout.

.. list-table:: Scan chains
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - Flops
     - Clock
   * - 2i and 2i + 1
     - tile i
     - ``clk``
   * - 2 x LANES and 2 x LANES + 1
     - top, core domain
     - ``clk``
   * - 2 x LANES + 2
     - top, configuration domain
     - ``cfg_clk``

Source stream
=============

A beat transfers at a rising ``clk`` edge at which ``src_valid`` and ``src_ready``
are both high. Once the fetch unit raises ``src_valid``, it must hold the beat and
its type until the beat transfers. ``src_ready`` is low while the core is in reset,
while no frame is active, from the last beat of a frame until the next frame
starts, and, for the first header beat of a row, while that row may not be filled
yet under the band rules (Bridleway-RPC specification, section Band rules). The
other beats of a row that has started are not held back by the band rules. In an
active frame, ``src_ready`` is also low in the cycle after every accepted color
beat, so color beats, the last beat of each row among them, transfer at most every
other cycle. While the receiver waits for the first beat of an active frame,
``src_ready`` is high in every cycle, also after a discarded color beat.

.. list-table:: Beat types (``src_type``)
   :header-rows: 1

   * - Code
     - Name
     - Use
   * - 0
     - DEPTH
     - inverse depth, eight samples
   * - 1
     - COLOR
     - color, four pixels
   * - 2
     - HEADER
     - ray coefficients of one layer
   * - 3
     - FRAME
     - the first header beat of a frame

The receiver reads ``src_type`` only while it waits for the first beat of a frame.
In that state it accepts and discards every beat whose type is not FRAME. After the
FRAME beat it takes each beat by its position in the frame and ignores the type.
The fetch unit must still send the types below.

A frame is STRIPES stripes, each of H source rows sent in order, and each row is
98 beats:

.. list-table:: Source row
   :header-rows: 1

   * - Beats
     - Type
     - Content
   * - 0
     - FRAME for row 0 of stripe 0, HEADER otherwise
     - header of layer 0
   * - 1
     - HEADER
     - header of layer 1
   * - 2 to 33
     - DEPTH
     - depth beat j = 0 to 31
   * - 34 to 97
     - COLOR
     - color beat j = 0 to 63

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - [15:0]
     - ``ox``
     - S9.6
   * - [31:16]
     - ``oy``
     - S9.6
   * - [47:32]
     - ``vx``
     - S9.6
   * - [63:48]
     - ``vy``
     - S9.6
   * - [79:64]
     - ``gx``
     - S7.8
   * - [95:80]
     - ``gy``
     - S7.8
   * - [127:96]
     - ignored
     -

Depth beat j holds layer ``j >> 4``. Bits ``[16*i+15:16*i]`` hold the UQ0.16 sample
of band column ``8*(j & 15) + i``, for i = 0 to 7.

Color beat j holds layer ``j >> 5``. Bits ``[32*i+31:32*i]`` hold the premultiplied
RGBA8 pixel of band column ``4*(j & 31) + i``, for i = 0 to 3, with R in its bits
[7:0], G [15:8], B [23:16] and A [31:24].

Output stream
=============

A beat transfers at a rising ``clk`` edge at which ``out_valid`` and ``out_ready``
are both high. Pixels leave in output order: stripe by stripe, rows 0 to H - 1 and
columns 0 to 111. Beat k of a row holds pixels 4k to 4k + 3, with pixel 4k + i in
bits ``[32*i+31:32*i]`` in the RGBA8 format above, so a row takes 28 beats and a
frame STRIPES x H x 28 beats. Once ``out_valid`` is high, the beat is held unchanged
until it transfers. A core reset is the only exception. ``out_valid`` is low while
the core is in reset.

Display timing
==============

``disp_frame_start`` is a pulse of one ``clk`` cycle. What it does depends on the
state of the core when it arrives:

.. list-table::
   :header-rows: 1

   * - State
     - Outcome
   * - Idle, no start pending
     - The core takes a snapshot of HEIGHT, STRIPES and THRESHOLD and then starts
       the frame.
   * - Snapshot in progress, or frame active, with no start pending
     - The start is held pending and STATUS bit 1 is set. It is taken right after
       the last output beat of the active frame is accepted, with a snapshot taken
       at that time.
   * - A start already pending
     - The start is dropped and STATUS.OVERRUNS counts it, saturating at 255.
       No frame is taken for it, so the fetch unit must not send one.
   * - Core in reset
     - The start is ignored.

A pulse in the cycle in which the last output beat of a frame is accepted counts as
arriving after that frame. If a start was pending, that one begins and the new one
is held pending. ``disp_stall`` holds back new jobs, and a job is dispatched only
at the edge after one that samples ``disp_stall`` low. Jobs in flight finish, and
the source and output streams go on.

Register port
=============

The block samples a request at a rising ``cfg_clk`` edge at which ``cfg_req`` is
high and ``cfg_ack`` is low. It performs the access and holds ``cfg_ack`` high for
exactly the next cycle, with ``cfg_rdata`` valid in that cycle (0 for a write).
``cfg_rdata`` is 0 outside the acknowledge cycle. The requester holds
``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable while ``cfg_req`` is high and
``cfg_ack`` low. A request still high after the acknowledge is sampled again in the
cycle after it, so an access takes at least two cycles. ``cfg_addr`` is a word
address. You can read LANES from INFO, which is how the testbench learns it.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 0x0
     - HEIGHT
     - RW
     - [11:0] H, rows per stripe. 0 means 4096.
     - 64
   * - 0x1
     - STRIPES
     - RW
     - [7:0] stripes per frame. 0 means 256.
     - 1
   * - 0x2
     - THRESHOLD
     - RW
     - [15:0] hole threshold, UQ0.16
     - 0x0800
   * - 0x3
     - STATUS
     - RO
     - [0] frame active, from the frame start, its snapshot included, to its last
       output beat, [1] frame start pending, [15:8] OVERRUNS, [31:16] FRAMES
     - 0
   * - 0x4
     - INFO
     - RO
     - [4:0] LANES
     - LANES

Unused bits read as 0. A write to a read-only or unmapped address is ignored and
acknowledged, and a read of an unmapped address returns 0. OVERRUNS counts dropped
frame starts and saturates at 255. FRAMES counts completed frames and wraps. Both
are core registers, so a core reset clears them and a configuration reset does
not.

HEIGHT, STRIPES and THRESHOLD reach the core only through the snapshot at a frame
start. The core raises a request through ``rpc_sync``, and the configuration side
copies the three registers into a holding register when it sees the request and
then raises its acknowledge. The core copies the holding register into its
snapshot when it sees the acknowledge, and the four-phase handshake then returns
to idle. The holding register changes only at a copy, so the three values always
come from the same ``cfg_clk`` cycle. STATUS returns the same way, repeated
continuously, and a read shows the core's state as it was at most 16 ``cfg_clk``
cycles earlier. From at most 16 ``cfg_clk`` cycles after a core reset takes hold,
STATUS reads the cleared state, or the state of a frame started after the reset.
After a configuration reset, STATUS reads 0 until the core's first update arrives,
at most 16 ``cfg_clk`` cycles after edge 11 of its release (see Resets).

Resets
======

Both resets are active low and asynchronous to their clocks at the port, and the
domain's clock must run during reset. Each port passes a two-flop synchronizer in
its domain, both as it falls and as it rises. A low level that the synchronizer
samples at a single rising edge gives a full reset, and one that spans two rising
edges of the domain's clock is always seen. On entry, count as edge 1 the first
rising edge at which the synchronizer samples the port low. The registers behind
``src_ready`` and ``out_valid`` take the synchronizer's output and the stretcher's,
so both ports are low after ``clk`` edge 3 and stay low to the end of the reset,
however few edges sampled the port low. The rest of the core takes the reset
through the stretcher and the two stages of its distribution, so the top logic and
the tiles take their reset values at ``clk`` edge 6. The configuration registers,
behind the stretcher alone, take theirs at ``cfg_clk`` edge 4.

Edge 3 is the last one at which the core's ports behave normally. Sampled there,
``src_ready`` and ``out_valid`` still have their values from before the reset, so
a beat can still transfer, and it belongs to the frame that the reset ends. In the
same way, a register request sampled at ``cfg_clk`` edge 3 is performed and
acknowledged, but a write there is lost with the reset at edge 4. No port accepts
a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - During reset
     - Effect
   * - ``rst_n``
     - ``src_ready`` and ``out_valid`` low, ``disp_frame_start`` ignored
     - frame ended, band, contexts, chains, reorder buffer, pending start,
       OVERRUNS and FRAMES cleared, registers kept
   * - ``cfg_rst_n``
     - ``cfg_ack`` low
     - registers at their reset values, the core's snapshot and the running
       frame kept

The end of a reset does not depend on how long the port was low. Count as edge 1
the first rising edge of the domain's clock at which the synchronizer samples the
port high. The synchronizer releases after edge 2, and the stretcher then holds the
domain's reset through 8 more edges. The core's reset also passes the two stages of
its distribution, so the core leaves reset two edges later than the configuration
domain.

.. list-table::
   :header-rows: 1

   * - Reset
     - Last edge in reset
     - First edge that is taken
   * - ``rst_n``
     - 12
     - 13, a ``disp_frame_start`` that is high at this ``clk`` edge starts a frame
   * - ``cfg_rst_n``
     - 10
     - 11, a request sampled at this ``cfg_clk`` edge is performed, and
       ``cfg_ack`` is high in the cycle after it

A ``disp_frame_start`` at edge 12 or earlier is ignored. A register request that is
raised after ``cfg_clk`` edge 3 of the entry, or at the reset's end, must be held
by the requester, and it is sampled at edge 11. When the port falls or rises close
to a clock edge, the synchronizer can sample it one edge later, which moves edge 1
but not the count that follows.

Tile ports
==========

Every tile input is captured in a register right after its pin. The depth and
color outputs leave a register through at most one buffer. The chain outputs
(``setup_out_*`` and ``result_out_*``) are driven from the chain register at the
opposite edge through a lane compare or a 2:1 slot mux, so each chain has one
register per tile.
Inputs marked as registered are captured right after the pin, and the depth
outputs leave their register through at most one buffer. A budget is the external
delay in ``func``, counted from the mean clock arrival at the tile's registers,
with a minimum of 0 for hold. In ``func`` the scan data ports carry nothing and are
cut from timing, and in ``shift`` every port has 40% of the shift period.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Notes
   * - ``clk``
     - in
     - 1
     -
     - south, middle
     - clock
     -
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - south
     - 395 ps
     - synchronous, from the top's reset tree, registered at the pin
   * - ``scan_en``
     - in
     - 1
     - ``clk``, shift
     - south
     - 40% of the shift period
     - held at 0 in ``func``
   * - ``scan_in``
     - in
     - 2
     - ``clk``, shift
     - south
     - 40% of the shift period
     -
   * - ``scan_out``
     - out
     - 2
     - ``clk``, shift
     - south
     - 40% of the shift period
     - tied low in the RTL
   * - ``lane_id``
     - in
     - 4
     - ``clk``
     - south
     - 65 ps
     - tied in the top for each instance
   * - ``setup_in_valid``
     - in
     - 1
     - ``clk``
     - west
     - 465 ps
     - registered
   * - ``setup_in_lane``
     - in
     - 4
     - ``clk``
     - west
     - 465 ps
     - registered
   * - ``setup_in_job``
     - in
     - 165
     - ``clk``
     - west
     - 465 ps
     - registered
   * - ``setup_out_valid``, ``setup_out_lane``, ``setup_out_job``
     - out
     - 1, 4, 165
     - ``clk``
     - east
     - 255 ps
     - same order and offsets as the west partners
   * - ``result_in_valid``
     - in
     - 1
     - ``clk``
     - east
     - 465 ps
     - registered
   * - ``result_in_tag``
     - in
     - 7
     - ``clk``
     - east
     - 465 ps
     - registered
   * - ``result_in_pixel``
     - in
     - 32
     - ``clk``
     - east
     - 465 ps
     - registered
   * - ``result_in_credit``
     - in
     - LANES
     - ``clk``
     - east
     - 465 ps
     - registered
   * - ``result_out_valid``, ``result_out_tag``, ``result_out_pixel``,
       ``result_out_credit``
     - out
     - 1, 7, 32, LANES
     - ``clk``
     - west
     - 255 ps
     - same order and offsets as the east partners
   * - ``depth_rd``
     - out
     - 1
     - ``clk``
     - south
     - 350 ps
     -
   * - ``depth_addr``
     - out
     - 8
     - ``clk``
     - south
     - 350 ps
     -
   * - ``depth_rvalid``
     - in
     - 1
     - ``clk``
     - south
     - 380 ps
     - registered
   * - ``depth_rdata``
     - in
     - 128
     - ``clk``
     - south
     - 380 ps
     - registered
   * - ``color_req_valid``
     - out
     - 1
     - ``clk``
     - south
     - 345 ps
     -
   * - ``color_req_addr``
     - out
     - 22
     - ``clk``
     - south
     - 345 ps
     -
   * - ``color_req_ready``
     - in
     - 1
     - ``clk``
     - south
     - 280 ps
     - driven from a register in the top
   * - ``color_rsp_valid``
     - in
     - 1
     - ``clk``
     - south
     - 395 ps
     - registered
   * - ``color_rsp_data``
     - in
     - 128
     - ``clk``
     - south
     - 395 ps
     - registered

Setup chain
===========

The top drives the setup inputs of tile 0, and each tile's setup outputs drive the
setup inputs of its east neighbour, one cycle a hop. The outputs of the east tile
are not used. A tile takes a valid job whose lane field equals its ``lane_id``, and
the slot then continues east empty. Thanks to the credits the tile always has a
free context for it. Other slots pass unchanged.

.. list-table:: Job (``setup_*_job``)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [6:0]
     - tag
     - reorder-buffer entry
   * - [13:7]
     - x
     - output column, 0 to 111
   * - [16:14]
     - yslot
     - ``y & 7``, where bit 14 is the output row parity
   * - [18:17]
     - lo_off
     - ``min(y, 3)``
   * - [20:19]
     - hi_off
     - ``min(H - 1 - y, 3)``
   * - [36:21]
     - threshold
     - from the snapshot
   * - [52:37], [68:53], [84:69], [100:85]
     - layer 0 ``ox``, ``oy``, ``vx(x)``, ``vy(x)``
     - S9.6
   * - [116:101], [132:117], [148:133], [164:149]
     - layer 1 ``ox``, ``oy``, ``vx(x)``, ``vy(x)``
     - S9.6

Result chain
============

Tile 0's result outputs drive the top's reorder buffer, and each tile's result
outputs drive the result inputs of its west neighbour, one cycle a hop. The result
inputs of the east tile are tied low. A slot carries a valid flag, a 7-bit tag, a
32-bit pixel and LANES credit bits. A tile inserts a finished pixel into the first
empty slot that arrives from the east. In the cycle after a context is released, it
sets bit ``lane_id`` of the credit bits, ORed into those that pass. Credit bits are
pulses of one cycle and travel whether or not the slot holds a pixel.

Depth port
==========

The tile drives ``depth_rd`` and ``depth_addr`` in loop cycle S0 from its address
register. ``depth_addr`` is ``{layer, slot[2:0], band column[6:3]}``. In the next
cycle (S1) the top returns ``depth_rvalid`` and ``depth_rdata``, which the tile
registers at the end of S1. ``depth_rvalid`` equals the previous cycle's
``depth_rd`` unless a fill write displaced the read. Sample i of the word is in bits
``[16*i+15:16*i]``.

Color request and response
==========================

A request transfers at a rising ``clk`` edge at which ``color_req_valid`` and
``color_req_ready`` are both high. The tile holds valid and the address until then.
After a transfer, ``color_req_ready`` stays low until the top has granted that
request, so a lane has one request in flight.

.. list-table:: Color request (``color_req_addr``)
   :header-rows: 1

   * - Bits
     - Field
   * - [6:0]
     - bc0, band column of the left taps
   * - [13:7]
     - bc1, band column of the right taps
   * - [16:14]
     - s0, row slot of the upper taps
   * - [19:17]
     - s1, row slot of the lower taps
   * - [20]
     - layer
   * - [21]
     - output row parity, ``yslot[0]`` of the job

The request needs the banks ``{s0[0], bc0[1:0]}``, ``{s0[0], bc1[1:0]}``,
``{s1[0], bc0[1:0]}`` and ``{s1[0], bc1[1:0]}``, which are one, two or four
different banks. For each request, ``color_rsp_valid`` is high for one cycle, a
fixed number of cycles after the grant that is the same for every lane (6 to 8),
and responses come back in request order. ``color_rsp_data`` is
``{t11, t10, t01, t00}`` with t00 in bits [31:0]:

.. list-table::
   :header-rows: 1

   * - Tap
     - Bits
     - Column
     - Slot
   * - t00
     - [31:0]
     - bc0
     - s0
   * - t01
     - [63:32]
     - bc1
     - s0
   * - t10
     - [95:64]
     - bc0
     - s1
   * - t11
     - [127:96]
     - bc1
     - s1

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A fill write and a depth read on one depth copy in the same cycle
     - The write wins. ``depth_rvalid`` is low in the next cycle, and the tile
       repeats the step in the context's next turn. The band rules keep the read
       off the slot being written.
   * - Two footprints that need one color bank
     - They are not granted together. The one with lower priority waits. The order
       between lanes is free, and results do not depend on it.
   * - A color fill write and a footprint on one bank
     - The write wins, and the footprint waits for a later cycle.
   * - A footprint on a row whose depth has been written and whose color has not
     - The crossbar holds the request until the row's last color beat is in the
       banks, and later requests of the same lane wait behind it.
   * - A clamped footprint whose taps share a bank word
     - One bank read serves every tap on that word. A hole footprint returns the
       same word in all four taps.
   * - Results of several lanes for the result chain
     - Each tile uses only empty slots. The order between lanes is free, and the
       reorder buffer restores output order.
   * - Credits of several lanes in one slot
     - Each lane has its own bit, and none is lost.
   * - A register write in the cycle in which the configuration side copies the
       snapshot
     - The write is not in that snapshot. It is in the next one.
   * - A register write between a ``disp_frame_start`` pulse and the first
       ``src_ready`` of that frame
     - It is in the snapshot only if it is performed before the copy cycle, which
       the ports do not show. A test that writes in this window must accept
       either outcome.
   * - A STATUS read while the core updates it
     - The read returns a value at most 16 ``cfg_clk`` cycles old.
   * - A core reset while a STATUS word is on its way
     - The word is still loaded, and the next one carries the state after the
       reset (see Register port).
   * - A frame start during a frame
     - See Display timing. The pending frame uses the registers as they are when
       it is taken.
   * - A frame start while ``disp_stall`` is high
     - Both act independently. The frame starts and its fill runs, and dispatch
       waits.
   * - A core reset while the source holds a beat
     - The beat is not accepted during reset. After it, ``src_ready`` stays low
       until a frame starts. A held beat that is not FRAME is then accepted and
       discarded, and a held FRAME beat starts the new frame.
   * - A core reset while an output beat waits for ``out_ready``
     - ``out_valid`` goes low and the beat is lost with the frame.
   * - A core reset during a snapshot
     - The handshake returns to idle, and no frame starts.
   * - A configuration reset during a snapshot
     - The frame takes either the registers from before the reset or their reset
       values, all three from one copy.
   * - A frame start while ``cfg_rst_n`` is low
     - A snapshot copied before ``cfg_clk`` edge 4 of the reset holds the
       registers from before it. Otherwise the snapshot is copied at edge 11
       after the reset (see Resets), in the cycle of the first possible register
       write, so it holds the reset values. The frame starts with the copy once
       it reaches the core.
   * - A configuration reset during a frame
     - The frame runs on with its snapshot. STATUS reads resume after the reset.
