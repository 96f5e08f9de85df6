===========================
Bridleway-RPC specification
===========================

Design
======

Bridleway-RPC is the depth-aware positional reprojection compositor for one eye of
the XR display processor. For every output pixel it finds, in each of two source
layers, the source position that lands on the pixel, fetches bilinear color there
and blends the front layer over the back one. The search runs along the pixel's
epipolar segment in inverse depth with eight fixed bisection steps. Because the
source position is linear in inverse depth, each step adds or subtracts half of the
previous move and no divider is needed.

The block is built on ASAP7 at 1.41 GHz as two hardened levels:

* ``rpc_tile`` is one lane of logic. It holds four pixel contexts, the search
  datapath, filter and blend, and the registered setup and result chains.
* ``rpc_top`` places LANES tiles in one row and adds one depth SRAM per lane, eight
  color SRAM banks, the source-row fill, dispatch, the color crossbar, the reorder
  buffer, the output stream and the register port.

LANES is the sizing parameter in ``rpc_pkg``. Its range is 10 to 16 and it is now
16. You set it after the first synthesis so that LANES tiles and the top come
nearest to 300,000 placed cells. Every lane brings its own depth copy, so the block
holds LANES + 8 SRAM macros, and the throughput target scales with LANES.

.. list-table:: Levels and sizes at LANES = 16 (estimates)
   :header-rows: 1

   * - Item
     - Count
     - Size
     - Contents
   * - ``rpc_tile``
     - 16
     - 17,000 cells each
     - one lane, logic only
   * - ``rpc_top`` own logic
     - 1
     - 30,000 cells
     - fill, dispatch, crossbar, reorder buffer, output, registers
   * - Depth copy ``fakeram_256x128``
     - 16
     - 16.72 x 84.0 um
     - one per lane, behind ``rpc_depth_ram``
   * - Color bank ``fakeram7_256x32``
     - 8
     - 8.36 x 42.0 um
     - behind ``rpc_color_ram``

Clock gates are instantiated through ``rpc_clock_gate`` and two-flop synchronizers
through ``rpc_sync``. The SRAMs are abstract views with a typical corner only, so
every figure below that depends on their timing or power is marked as an estimate.

Data flow
=========

A frame is processed in vertical stripes of 112 output columns, each from its top
row to its bottom row. The source band of a stripe is 128 columns wide, with an
apron of 8 columns on each side, so neighbouring bands overlap by 16 columns and no
output pixel needs a column outside its own band. Band column c holds output column
c - 8. Outside the frame, in the west apron of its first stripe and the east apron
of its last, the band holds whatever the fetch unit sends, which is the
integrator's choice. Searches and footprints read these columns like any other, so
the pixels near the frame's left and right edges follow that choice.

The fetch unit sends each source row of the stripe on the 128-bit source stream as
98 beats: two header beats with the ray coefficients of the row, one for each
layer, then 32 beats of inverse depth and 64 beats of color. The header of source
row r carries the coefficients of output row r. The top writes the row into one
slot of a rolling band of eight row slots. Inverse depth is broadcast to all LANES
depth copies, and color goes to the eight color banks.

The top dispatches output pixels in output order and sends each job east on the
setup chain to a lane with a free context. The lane runs the pixel's back layer
(layer 0), then its front layer (layer 1). For each layer it runs eight search
steps, each one a read of one word of the lane's own depth copy, then asks the
crossbar for the 2x2 color footprint. It filters the footprint, or takes one
unfiltered sample for a hole, and blends the front layer over the back one. The
finished pixel travels west on the result chain into the reorder buffer, which
releases pixels in output order, four to each 128-bit output beat.

Number formats
==============

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Meaning
   * - Inverse depth
     - UQ0.16
     - 0 is infinitely far, larger is nearer
   * - Positions, offsets and vectors
     - S9.6, two's complement
     - band columns and rows
   * - Vector gradients ``gx``, ``gy``
     - S7.8, two's complement
     - S9.6 LSBs per output column
   * - Color
     - premultiplied RGBA8
     - R in bits [7:0], G [15:8], B [23:16], A [31:24]

Every rounding in the datapath is to nearest with ties up, which is done by adding
half an LSB of the result and then shifting right arithmetically. Division by 255
is exact::

    div255(t) = (t + 128 + ((t + 128) >> 8)) >> 8        for 0 <= t <= 255 * 255

This equals t / 255 rounded to nearest. No tie can occur, because 255 is odd. The
RTL is bit-exact against the reference model.

Band storage
============

The band holds 8 row slots of 128 columns for both layers. Row r of the
stripe (0 to H - 1) is held in slot ``r & 7``.

A depth word holds eight UQ0.16 samples of one row and layer. Its address in each
depth copy is ``{layer, slot[2:0], column[6:3]}``. The tile selects sample
i = ``column[2:0]`` from bits ``[16*i+15:16*i]`` of the word.

A color word is one RGBA8 pixel. The bank is ``{slot[0], column[1:0]}`` and the
word within the bank is ``{layer, slot[2:1], column[6:2]}``. A footprint covers two
neighbouring columns and two neighbouring rows, so it meets four different banks.
Where the footprint is clamped at the edge of its reach, two taps fall on the same
bank word, and one read serves both.

The fill writes each accepted depth beat j of row r to word
``{j >> 4, r & 7, j & 15}`` of every depth copy. A balanced register pipeline
brings the write to all copies in the same cycle. Each color beat j of row r writes
its pixels i = 0 to 3 to banks ``{r & 1, i}`` at word ``{j >> 5, (r & 7) >> 1, j & 31}``,
that is to the four banks of one row parity in one cycle. The receiver takes color
beats at most every other cycle, so no two color writes fall in consecutive cycles
and the crossbar can grant footprints between them.

Frames and stripes
==================

A frame is STRIPES stripes of H rows each. H and STRIPES come from the
configuration snapshot that the core takes at the frame start, together with the
hole threshold. The source therefore sends STRIPES x H x 98 beats in a frame, and
the block sends STRIPES x H x 28 output beats, stripe by stripe, row by row and
from output column 0 to 111.

A frame starts on a ``disp_frame_start`` pulse. If no frame is active and none is
pending, the core requests a snapshot from the configuration domain and starts the
frame when it has arrived. The receiver then waits for the frame's first beat,
which has the beat type FRAME. While it waits, ``src_ready`` is high and every beat
of another type is accepted and discarded. From the FRAME beat on, the receiver
counts beats by their position in the frame and ignores their type. A frame ends
when its last output beat is accepted, and STATUS.FRAMES then counts it.

A ``disp_frame_start`` that arrives while a frame is active is held pending, one
deep. The pending start is taken right after the active frame's last output beat
has been accepted, and its snapshot is taken at that time, so it contains register
writes made after the pulse. A start that arrives while another is already pending
is dropped and counted in STATUS.OVERRUNS, which saturates at 255. A start that
arrives while the snapshot of the previous start is still being taken counts as
arriving during a frame. A start in the cycle in which a frame's last output beat
is accepted counts as arriving after that frame.

A job is dispatched only at the edge after one that samples ``disp_stall`` low.
Jobs in flight finish, and the fill and the output stream carry on.

Every source beat carries a type, which is DEPTH, COLOR, HEADER or FRAME. FRAME
marks the first header beat of a frame. The codes and bit layouts are in
Bridleway-RPC interface, section Source stream. The type field exists to
resynchronize after a core reset. The fetch unit may still hold a beat of the
interrupted frame when the reset ends, or go on with the rest of that frame, and
the discard rule drops these beats until the fetch unit sends the first beat of a
new frame.

Band rules
==========

Output row y searches source rows ``y - lo_off`` to ``y + hi_off`` and band columns
``x`` to ``x + 16``, where ``lo_off = min(y, 3)`` and ``hi_off = min(H - 1 - y, 3)``.
Searches and footprints are clamped to these ranges, so no read leaves the stripe's
own rows 0 to H - 1 and a footprint never needs row y + 4. The band therefore holds
the seven rows y - 3 to y + 3 for output row y, and the eighth slot receives row
y + 4 in the meantime.

The fill of row r writes slot ``r & 7``, which last held row r - 8. The last output
row that reads row r - 8 is row r - 5. The top enforces these rules:

* Rows 0 to min(6, H - 1) of a stripe can be filled without waiting, except as the
  stripe rule below says.
* For r of 7 or more, the fill of row r may start only when every job of output
  rows up to r - 5 has been dispatched and every color footprint of those rows has
  been granted, that is read from the banks. A finished search is not enough, because
  its footprint is read later and the fill's color writes lock out footprints that
  need both row parities.
* The first fill of every stripe after the first of a frame may start only when
  every job of the previous stripe has been dispatched and every footprint of it
  has been granted. Counting granted footprints alone is not enough, because a
  stripe held back by ``disp_stall`` has no footprint outstanding yet.
* A fill starts with the acceptance of the row's first header beat, so
  ``src_ready`` stays low for that beat until the fill may start. These rules gate
  only that first beat. Once a row has started, its other beats are held back only
  by the spacing of color beats, because the footprints that the row's color
  releases may raise the footprint counters again.
* Row numbers in these rules are those of the current stripe.
* Dispatch of output row y may start when the depth of row min(y + 3, H - 1) has
  been written to every depth copy (its header and depth beats accepted and the
  depth write pipeline drained), the color of row min(y + 2, H - 1) has been
  written to the color banks, and row y - 1 has been dispatched completely. No
  fill beyond row H - 1 is ever awaited. The color of row y + 2 comes ahead of the
  depth of row y + 3 on the stream, so the color condition only acts at the end of
  a stripe, where it keeps the stripe from draining before its last fill has been
  written.
* A footprint that reads the slot of a row whose depth has been written but whose
  color has not is held in the crossbar until the last color beat of that row is
  in the banks. Only the newest row can be in this state. The old row of its slot
  was last read by footprints that were granted before the fill began, so the hold
  only delays footprints that need the new row.

To track footprints, the top keeps one counter for each output-row parity. Each
dispatched pixel adds 2 to the counter of ``y & 1``, and each grant subtracts 1 from
the counter named by the request's row-parity bit. The fill of row r reads the
counter of the parity of r - 5, and under the rules above every row of that parity
that is still outstanding lies at or before r - 5, so two counters suffice. At the
start of a stripe up to four rows can have footprints outstanding, which the rule
allows for.

The allocator stands in the middle of the strip and the band control at its west
end, so each grant passes a register beside the allocator and one beside the band,
and it is counted three cycles after the allocator makes it. By then the banks have
taken its read. The delay can only keep a counter above zero for longer, which
delays a fill or the first fill of the next stripe and never starts one early, so
every rule above still holds.

Dispatch
========

The top dispatches output row y from pixel 0 to 111, at most one job a cycle, and
only when ``disp_stall`` was sampled low at the edge before, a reorder-buffer entry
is free and some lane has a credit. The lane is chosen round-robin, starting after
the last lane used, among the lanes with a credit. Every lane starts with four
credits, one for each context, and a credit returns on the result chain when a
context is released. A credit can be used in the cycle in which it returns. Neither
chain has back-pressure.

Each job also takes the next reorder-buffer entry in output order, and its tag is
the entry number (modulo 128). An entry is freed only when its output beat is
accepted, so a stalled output stream stops dispatch and never overwrites a pixel
that has not been sent.

A job carries the pixel's column, row slot, row clamps, the threshold and, for
each layer, ``ox`` and ``oy`` from the header and the pixel's own vector::

    vx(x) = wrap16((vx * 256 + x * gx + 128) >>> 8)
    vy(x) = wrap16((vy * 256 + x * gy + 128) >>> 8)

with exact signed arithmetic and only the low 16 bits kept. The top forms
``x * gx`` by adding ``gx`` once per pixel along the row. The bit layout of the job
is in Bridleway-RPC interface, section Setup chain.

Search step
===========

One search step takes five cycles. A lane's four contexts share the loop in turn,
so each context makes one step every five cycles, and the fifth slot is the bubble
in which a new job enters.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Level
     - Work
   * - S0
     - tile, then top
     - The tile's address register drives ``depth_addr``. The top's port mux passes
       it to the macro unless a fill write takes the macro in this cycle.
   * - S1
     - top, then tile
     - The macro reads, in 218 ps at its typical view and 240 ps with a 10%
       derate (estimates). The word and ``depth_rvalid`` are registered at the
       tile's south edge.
   * - S2
     - tile
     - The sample is selected by ``column[2:0]`` and compared with the candidate.
   * - S3
     - tile
     - The candidate and the position move by half of the last move, by shift and
       add.
   * - S4
     - tile
     - The band clamp gives the next word address, which enters the address
       register.

A read that a fill write displaced returns with ``depth_rvalid`` low. It changes
nothing, and the context repeats the step in its next turn. The port mux decides
the displacement from a register beside each macro, so no stall signal runs along
the strip.

For layer L of a pixel at output column x, the arithmetic is exact and signed.
Offsets count from the pixel's own band position (x + 8, y), and ``vx``, ``vy``
are the pixel's own vectors from the job::

    m  = 256                         9 bits, candidate d = m << 7 (UQ0.16)
    Ax = ox * 512 + vx * 256         2^15 per band column, 27 bits signed
    Ay = oy * 512 + vy * 256

    cr = clamp((Ax + 16384) >>> 15, -8, 8)
    rr = clamp((Ay + 16384) >>> 15, -lo_off, hi_off)
    bc = x + 8 + cr                  band column, 0 to 127
    slot = (yslot + rr) & 7          yslot = y & 7
    depth_addr = {L, slot[2:0], bc[6:3]}, sample = word[16*bc[2:0] +: 16]

Step k runs from 0 to 7 and reads the sample s at the current position:

* If s > d, the surface lies nearer than the candidate: ``s_lo = s``,
  ``lo_pos = (cr, rr)``, ``m += 128 >> k``, ``Ax += vx << (7 - k)``,
  ``Ay += vy << (7 - k)``.
* Otherwise ``s_hi = s``, ``hi_pos = (cr, rr)``, ``m -= 128 >> k``,
  ``Ax -= vx << (7 - k)``, ``Ay -= vy << (7 - k)``.

The next read position is computed from the new Ax and Ay. After step 7 the last
sample read on each side of the final interval are ``s_lo`` and ``s_hi``.

Holes, filter and blend
=======================

When all eight steps move the same way, one side of the final interval was never
read, which happens for a sky pixel or for content nearer than the segment. The
side never read then takes the sample and position of the other side, so such a
pixel is never a hole.

The pixel-layer is a hole when ``|s_lo - s_hi| > threshold``. It then takes the
color of the background sample, the one with the smaller inverse depth, at the
position where that sample was read, without filtering. Its footprint has
``c0 = c1`` and ``r0 = r1`` equal to the (cr, rr) of that read, and
``fx = fy = 0``.

Otherwise the footprint follows from the final position, rounded to nearest::

    px = clamp((Ax + 256) >>> 9, -512, 512)          S9.6, relative
    py = clamp((Ay + 256) >>> 9, -64 * lo_off, 64 * hi_off)
    c0 = px >>> 6,  fx = px & 63,  c1 = min(c0 + 1, 8)
    r0 = py >>> 6,  fy = py & 63,  r1 = min(r0 + 1, hi_off)

The taps are at band columns ``x + 8 + c0`` and ``x + 8 + c1`` and slots
``(yslot + r0) & 7`` and ``(yslot + r1) & 7``. The limits on c1 and r1 only act
where the second tap's weight is zero, so they never change a result.

Each channel of the four taps t00, t01, t10 and t11 is filtered as::

    top = t00 * (64 - fx) + t01 * fx
    bot = t10 * (64 - fx) + t11 * fx
    c   = (top * (64 - fy) + bot * fy + 2048) >> 12

For a hole this gives t00 exactly. The back layer's color is the pixel over
transparent black, and the front layer's color is blended over it, for each
channel including alpha::

    out = min(255, front + div255(back * (255 - front.A)))

A context runs layer 0, queues its color request, runs layer 1 and queues that
request. It is released, and its credit returned, when the layer-1 request is
queued, so filter and blend never hold a context. While the lane's request
register is full, the context keeps circulating without reading. The layer-0 color
waits in a buffer of its context until the layer-1 response arrives. This is safe
because responses return in request order and the next job of a released context
issues its first request at least 40 cycles later.

Crossbar
========

The crossbar allocator is placed among the color banks in the middle of the strip.
A request needs the banks of its taps, which are one, two or four banks. Each cycle
the allocator grants up to two pending requests whose bank sets overlap neither
each other nor the four banks that a color write uses in that cycle, and none that
is held under the band rules. Writes always win. Priority rotates over the lanes.
Because an unclamped footprint needs both row parities, two such footprints can
share a cycle only when their column pairs are complementary, and none can be
granted in a cycle with a color write.

The eight bank outputs form a 256-bit return bus that is pipelined east and west,
and a selector beside each lane picks its four words. The granted requests are
registered beside the allocator before they reach the banks, and each color write
passes three registers on its way there, so that it meets the grants that the
allocator kept off its four banks. The latency from grant to ``color_rsp_valid`` is
the same for every lane. It must lie between 6 and 8 cycles and is 7. Each lane
has one request in flight at a time.

Results and reorder buffer
==========================

A finished pixel enters the result chain in the first empty slot that passes its
tile, and waits in a small buffer in the tile until then. The chain brings at most
one pixel a cycle into the top. The reorder buffer has 128 entries indexed by tag.
A result sets its entry valid, and the packer sends a beat when the next four
entries in output order are valid.

The output stage holds up to two beats, in the output register and a skid register
beside it. The packer moves a beat out whenever the skid register is empty, so
``out_ready`` acts in its own cycle only on the output stage and the beat count.
The entries of a beat are returned to dispatch in the cycle after the beat is
accepted.

A job spends about 130 cycles between dispatch and its result reaching the buffer:
up to 16 hops on each chain, 80 cycles of search and one color return with filter
and blend. At the target of half a pixel a cycle this keeps about 65 entries busy,
so 128 entries leave room for results that finish out of order (estimate).

Throughput
==========

The target is one pixel-layer a cycle at 16 lanes, in proportion to LANES,
sustained over a stripe with its row fills. At LANES = 16 an output row of 112
pixels and two layers then takes 224 cycles, and each lane handles 14 pixel-layers
of it.

.. list-table:: Load per output row at LANES = 16
   :header-rows: 1

   * - Resource
     - Demand
     - Capacity
     - Load
   * - One depth copy
     - 112 search reads and 32 fill writes
     - 224 cycles
     - 64%
   * - One lane's search loop
     - 14 pixel-layers x 8 steps x 5 cycles over 4 contexts = 140 cycles
     - 224 cycles
     - 63%, and 80% if every fill write displaces a read
   * - Color banks
     - 224 footprints x 4 banks and 64 color beats x 4 banks
     - 8 x 224 = 1,792 bank-cycles
     - 64%
   * - Crossbar grants
     - 224 footprints
     - 2 a cycle in the 160 cycles without a color write
     - 70%
   * - Source stream
     - 98 beats in at least 162 cycles, color beats every other cycle
     - 224 cycles
     - 72%
   * - Setup chain
     - 112 jobs
     - 224 cycles
     - 50%
   * - Result chain into the top
     - 112 pixels
     - 224 cycles
     - 50%
   * - Output stream
     - 28 beats
     - 224 beats
     - 13%
   * - Band turnaround
     - about 160 cycles to dispatch, see below
     - 224 cycles
     - about 70% (estimate)

The crossbar figure assumes that a request with a complementary column pair is
usually pending, which holds while several lanes wait.

The band rules also bound the row period. The fill of row y + 4 may start only
when the last footprint of output row y - 1 has been granted, about 100 to 120
cycles after that row's last dispatch (chain hops, 80 cycles of search and the
grant). Output row y + 1 then waits only for the 34 header and depth beats and the
depth write pipeline, about 160 cycles in all against 224. The 64 color beats take
another 128 cycles and are written about 265 to 290 cycles after the last dispatch
of row y - 1. The first layer-0 footprints of row y + 1 come about 260 to 285
cycles after it at full rate (the row starts after about 217 to 225 cycles, and a
layer takes 40 cycles of search after up to 16 chain hops). Footprints that reach
row y + 4 can therefore be held for a few tens of cycles even at full rate, and
they keep their lanes' later footprints waiting behind them. The fetch unit must
deliver each row with few gaps, or these holds grow.

The workload run of the top testbench measures throughput at the ports. Its stripe
has H of at least 64 rows. The window runs from the acceptance of the last output
beat of row 3 to the acceptance of the last output beat of row H - 5, so that every
row in it has its fill going on. The run prints these figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``FIGURE pixel_layers``
     - (H - 8) x 112 x 2
   * - ``FIGURE stripe_cycles``
     - ``clk`` cycles in the window
   * - ``FIGURE lanes``
     - LANES, as the INFO register reports it

The specification's limits hold ``pixel_layers x 16 / (stripe_cycles x lanes)`` to
at least 1.0. The run also prints the ratio over the whole stripe, from the frame
start pulse to the last beat, as a plain line without a bound.

The workload run itself fails when the ratio is below 0.90, which is 249 cycles an
output row. This floor is a regression bound of the testbench, and the limit of 1.0
is judged apart from it. Every resource in the table above stays below 100% at the
target, so a design built as planned stays clear of the floor. A lane with one
context fewer needs 187 of its 224 cycles for searches alone, and more with
displaced reads, so the loss of a context or a credit takes the ratio below it.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
   * - Core
     - ``clk``
     - 0.709 ns (1.41 GHz)
     - 10.0 ns
   * - Configuration
     - ``cfg_clk``
     - 4.0 ns (250 MHz), asynchronous to ``clk``
     - 10.0 ns

Setup is timed at SS, 0.63 V and 100 C, and hold also at FF. Uncertainty is 21 ps
for setup and 10 ps for hold in every mode. In ``func`` the input ``scan_en`` is
held at 0, and in ``shift`` it is held at 1 with both clocks at 100 MHz.

The configuration reaches the core only through two handshakes, each a
four-phase request and acknowledge through ``rpc_sync``:

.. list-table::
   :header-rows: 1

   * - Crossing
     - Direction
     - Scheme
   * - Snapshot of HEIGHT, STRIPES and THRESHOLD
     - ``cfg_clk`` to ``clk``
     - holding register, stable while the core copies it
   * - STATUS
     - ``clk`` to ``cfg_clk``
     - holding register, repeated continuously
   * - ``rst_n``, ``cfg_rst_n``
     - asynchronous to each domain
     - ``rpc_sync`` on both edges and a stretcher in the domain

The core sets the status word as it raises the request and holds it until the
handshake has returned to idle, also through a core reset. A request raised while
the core is in reset carries the cleared state. After a configuration reset, the
configuration side acknowledges a request that is already up without loading its
word, and it loads words again once it has seen the request low.

Each domain has its own active-low reset, ``rst_n`` and ``cfg_rst_n``. Each is
asynchronous at the port, synchronized by ``rpc_sync`` in its own domain as it
falls and as it rises, and then stretched so that the internal reset lasts at
least 8 cycles, and as long as the port stays low. The logic resets synchronously,
so the clock must run during reset. The core reset reaches the top logic and every
tile after the same number of register stages, so the chains, the credits and the
reorder buffer leave reset in the same cycle. Counted from the first edge at which
the synchronizer samples the port low, the configuration registers take their reset
values at edge 4, and the core's, after the two stages of its distribution, at
edge 6. The registers behind ``src_ready`` and ``out_valid`` take the
synchronizer's output and the stretcher's, so these ports are low after edge 3,
before the logic behind them resets, and stay low until that logic holds its reset
values, however few edges sampled the port low.
To keep each reset register near its loads, the stretcher's output register has one
copy for the top's units and one for each group of four lanes. Each unit of the
top, each lane's depth port and crossbar registers, and each tile then take the
reset through registers of their own.

A core reset alone ends the frame in progress. It empties the band (with its fill
and footprint counters and the crossbar's hold), the contexts, the chains, the
crossbar's request registers and the reorder buffer, returns every lane's credits
to four, and clears the pending frame start, OVERRUNS and FRAMES. ``src_ready`` and ``out_valid`` are
low while it lasts, and the configuration registers keep their values. After it
the core is idle until the next frame start, whose receiver again waits for a
FRAME beat.

A configuration reset alone returns the registers to their reset values and holds
``cfg_ack`` low while it lasts. The core keeps the snapshot that it took at the last
frame start and carries on. The port timing of both resets is in Bridleway-RPC
interface, section Resets.

Scan and clock gating
=====================

Every flop except the reset synchronizers and stretchers and the stages of the
handshake synchronizers is a scan flop. ASAP7's scan flop has
only an inverted output, so the chains invert. Each tile has two chains of about
1,000 flops that end at its own pins, and the top stitches each tile chain to scan
ports of its own. The top's core flops form two more chains and its configuration
flops one, so that no chain crosses a clock domain, and there are
K = 2 x LANES + 3 chains. Scan is inserted after the floorplan by the project's own
scripts and stitched by location after global placement. The top stitches its core
chains gate by gate, in the order of the clock gates' locations, so that most scan
hops stay within one branch of the clock tree and need no hold buffer.

A shift leaves every scan flop with shifted data, the tile's lane register included.
Functional operation therefore starts with a core reset, also after a shift. The
lane register takes the tied ``lane_id`` on every clock, so it holds its lane number
before the reset ends, and the constraints take paths from it to functional
endpoints as false.

Clock gates are ICG cells in ``rpc_clock_gate``, with the test enable tied to
``scan_en``. They gate wide register groups that have an enable, such as the
reorder-buffer rows, the job registers and the context buffers. Each SRAM wrapper
also gates its macro's clock with the macro's own ``ce_in``, so that the clock pin
toggles only in cycles with an access. The macro's view charges its clock pin on
every edge, enabled or not, and that was the largest share of the top's estimated
power (Top power 1). The gate leaves the function unchanged, because a macro with
``ce_in`` low does not write, and its read data is used only in the cycle after a
read. In scan shift the gates are open, so the macros are clocked as before.

Floorplan
=========

The block is a 3.5:1 strip, long east to west, between the fetch unit to the south
and the color pipeline to the north. The tile row runs along the north edge with
tile 0 at the west, every tile in orientation R0 and plain channels of 9.6 um
between tiles. Each chain has one register per tile, so a job or a pixel moves one
tile a cycle. The register captures the chain right after the input pins (west for
the setup chain, east for the result chain), and the output pins are driven from it
through at most a lane compare or a 2:1 slot mux. Each hop therefore crosses one
tile and one channel.

The memory row runs along the south edge. Depth copy i stands below tile i. Each
copy is flipped so that the read-data end of its pin edge faces the tile row, and
neighbouring copies are mirrored so that their pins face one shared channel of at
least 14 um. Rows narrower than that beside a macro get no taps, and the channel
also holds the macros' hold buffers. The color banks stand two high in the gaps
under the middle lanes. A 14 um top-logic channel between the two rows holds each
lane's depth port mux, its color request register and return selector, the fill
write pipeline and the clock trunk. The west end holds the fill unit, dispatch, the
reorder buffer, the output stream, the register port and the reset synchronizers.
The source stream and register port pins are at the west end of the south edge,
and the output and display timing pins at the west end of the north edge.

The tile is sized from its cell area after scan insertion, the clock tree and
repair, so that it is at 68% when placed. The strip's height is the tile plus the
top-logic channel, the memory row and a 3 um margin, and the ratio then gives its
width. The west region is sparse, because the ratio and the tile shape fix the
outline. The outline joins the specification's limits at RTL freeze as a goal on
``die_area_um2``.

The figures below were recomputed from the first synthesis and placement of both
levels at LANES = 16 (runs/sizing-1.rst). The plan's estimates were 17,000 cells
and about 2,180 um2 for a tile, which gave a 28 x 114 um tile and a 753 x 215 um
strip. The tile came out at less than two thirds of that, so both outlines shrank.
The first routed tile, sized at 68% after the scan swap, was at 74.7% once the
clock tree and hold repair stood, so the outline is now sized from that routed
area. The floorplan document of the top gives the exact placement grid.

.. list-table:: Floorplan figures
   :header-rows: 1

   * - Figure
     - Value
     - Derivation
   * - Tile cells and area after synthesis
     - 9,600 cells, 1,575 um2
     - synthesis at SS with clock gating, before scan
   * - Tile cell area after the scan swap
     - about 1,830 um2
     - 62% of the core below
   * - Routed tile cell area
     - about 2,010 um2 with taps
     - the clock tree, hold repair and resizing add about a tenth
   * - Tile outline
     - 27.864 x 111.51 um (1:4.0)
     - 2,006 / 0.68 = 2,950 um2 of core at 1:4, on the placement grid
   * - Tile channel
     - 9.6 um
     - a color bank column with its pin channel needs at least 8.14 um, under the
       10 um limit
   * - Tile row
     - 589.8 um
     - 16 x 27.864 + 15 x 9.6
   * - Strip height
     - 212.49 um
     - 111.51 (tile) + 14 (top-logic channel) + 84.0 (memory row), in whole rows,
       plus 1.35 um margins
   * - Strip width
     - 743.904 um
     - 3.5 x 212.49, rounded up to a whole multiple of 0.432 um
   * - West control region
     - about 151 um
     - what the tile row leaves
   * - Depth copy pin channel
     - 15.2 um
     - at least 14 um, and wide enough for taps and hold buffers
   * - Die area
     - 158,070 um2
     - 743.904 x 212.49

Clock tree
==========

The core clock enters at the middle of the south edge and drives a balanced trunk
east and west along the top-logic channel on M6 and M7, with a non-default rule.
Each tile has its clock pin in the middle of its south edge. The top balances its
own flops to the tile flops as the tiles' Liberty latency gives them.

.. list-table::
   :header-rows: 1

   * - Segment
     - Target at SS
   * - ``clk`` port to every tile clock pin
     - 410 ps or less
   * - Tile clock pin to tile flops
     - 180 to 240 ps
   * - ``clk`` port to any flop (insertion delay)
     - 650 ps or less
   * - Skew within a tile
     - 60 ps or less
   * - Skew across the block
     - 120 ps or less
   * - Depth copy clock ahead of the tile flops
     - about 50 ps

The depth copies are clocked early so that the address path can meet the macros'
50 ps input hold (estimate). The lead shrinks to about half at FF. Every SRAM input,
including the fill write data and the color bank inputs, is therefore held to a
hold budget at FF of 50 ps of macro hold plus 10 ps of uncertainty plus the skew
there, and the hold buffers that this needs stand in the pin channels. Each
SRAM's lead is set at its clock pin, behind its clock gate. On the routed top the
depth copies lead their tile flops by 18.3 ps on the mean at SS, and by 30.3 ps in
release 1.1, so about 50 ps remains a target that the layout does not reach (Top
clock 2). The configuration clock has its own small tree in the west region.

Power grid and IR drop
======================

The tile uses M1 to M5 only. Its grid is M1 and M2 rails with M5 straps, and its
supply pins are the M5 straps. The top routes signals on M1 to M7. Its grid has M1
and M2 rails in its own standard-cell areas, M5 straps over the SRAMs to meet their
M4 stripes, and M8 and M9 meshes over the whole strip, stacked down to the tiles'
M5 straps at every crossing.

The static drop limit of 2.5% of each rail is shared out between the levels,
because their drops add. The tile gets 0.5%, since its M5 pins feed short rails.
The top gets 2.0%, because it carries all current from the feed points down to the
tile pins, and the tile row is the densest region. Feed points are modelled as the
chip grid's connections to the M9 straps, at a pitch of 40 um or less.

.. list-table:: Power by region at TT on the workload (Top sign-off 9 and Tile sign-off 7; SRAM figures are estimates)
   :header-rows: 1

   * - Region
     - Power
     - Density
   * - Tile row
     - 82.5 mW, 5.16 mW per tile
     - about 1.7 W/mm2 in a tile
   * - Top logic
     - 23.4 mW
     - low, spread over the west region and the channel
   * - Depth copies
     - 89.2 mW: 41.2 mW from the SRAM views and 16 x 3 mW of allowance
     - about 1.9 W/mm2 over the memory row, with the banks
   * - Color banks
     - 32.0 mW: 20.0 mW from the SRAM views and 8 x 1.5 mW of allowance
     -
   * - Whole strip
     - 227.1 mW
     - about 1.4 W/mm2

The sign-off counts each SRAM twice over, with the power of its timing view and with
its allowance, and the tiles by the power of their own sign-off. Top power 1 gives
the split of release 1.1, before the SRAM clocks were gated.

Verification
============

The specification and a bit-exact Python reference model come before the RTL. The
model writes each case's source beats, register values and expected output beats
into ``tests/cases/``. The self-checking top testbench is written from this
specification, drives the ports and checks every output beat against the model.
The tile is tested where it stands, by the top's testbench. You select a run with
``+test=NAME``.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``test=workload``
     - One stripe with H of at least 64 at full source rate and with ``out_ready``
       high. It prints the throughput figures, fails below the floor of 0.90 and
       gives the activity for power.
   * - ``test=holes``
     - Thresholds 0 and 0xFFFF, all-near and all-far pixels (one-sided brackets)
       and holes at depth edges. A third frame places the reads of its near
       pixels less than 1/256 of a sample short of the rounding point, on a
       checkerboard of 0 and 0xFFFF, so that a read rounded the wrong way in any
       lane makes a hole.
   * - ``test=edges``
     - The first and last output columns of a stripe with reach beyond the
       horizontal clamp, row clamps at the first and last rows, and two stripes a
       frame. A second frame ends every search 64 to 72 columns or 64 to 67 rows
       from its pixel, on each of the four sides, where bit 12 of the position
       decides the footprint clamp.
   * - ``test=short``
     - Whole frames of short stripes (H from 1 to 16), several stripes a frame,
       stale beats before a FRAME beat, and a watchdog.
   * - ``test=backpressure``
     - ``out_ready`` low for 1,000 cycles in mid-stripe and at stripe start, and
       ``disp_stall`` held in mid-stripe.
   * - ``test=bursty``
     - Source beats with random gaps, ``out_ready`` and ``disp_stall`` toggled at
       random. In every stripe of 4 rows or more, the source also pauses for 300
       to 450 cycles inside three rows from the middle on and inside the last
       three rows, in turn in a row's depth beats, between its depth and color
       beats and in the middle of its color beats. These pauses make dispatch
       wait for the depth of row y + 3 and make the crossbar hold footprints
       that read the newest row.
   * - ``test=registers``
     - Reset values, reads and writes of every register, read-only and unmapped
       addresses, back-to-back accesses, writes in mid-traffic and next to a
       frame start, and the STATUS fields.
   * - ``test=core_reset``
     - A core reset alone in mid-traffic, as a 1-cycle and an 8-cycle pulse, while
       the source holds a beat and an output beat waits. The first frame start
       taken after each pulse must be exactly at edge 13. Then a frame start at
       that edge, resynchronization on a FRAME beat, registers kept and STATUS
       cleared. A 1-cycle reset also lands in the middle of a snapshot
       handshake, HEIGHT is written after the request has been copied, and the
       frame started at edge 13 must run with the new HEIGHT.
   * - ``test=cfg_reset``
     - A configuration reset alone in mid-traffic, as a 1-cycle and an 8-cycle
       pulse, with the frame going on unchanged. A request held through the end
       of each pulse must be taken exactly at edge 11, and the registers read
       their reset values.
   * - ``test=frame_overlap``
     - Frame starts during a frame: one held pending and taken with a fresh
       snapshot, further ones dropped and counted, and OVERRUNS saturating at 255.
   * - ``test=sizes``
     - A frame of 9 stripes of one row, and the first 8 output rows of a frame of
       513 rows, which a core reset then ends. The source holds the next frame's
       FRAME beat through that reset, and the beat must wait for the frame start.
       Last, a frame start while ``cfg_rst_n`` is low, whose frame must run with
       the registers' reset values.

The project's own scripts cover a scan shift simulation through every chain, a
short four-state simulation in which no control output is unknown after reset,
flat timing across the hierarchy against the tile models, the SLVT share (at most
25% of cells at each level), utilization and keep-outs, tile clock latency, skew
and insertion delay. Flat timing must agree with timing on the tile models within
10 ps on every tile boundary path at every corner. This needs the tile views
written with the sign-off derates set, one corner a session. The views carry the
derates in their check arcs only, so the tile instances at the top take the general
derate on their delay arcs like every other cell.
