===========================
Bridleway-RPC design review
===========================

Before design work began, the plan was checked against the requirements by working
concrete cases through it: sizes against the floorplan, timing budgets across the
levels and corners, the clock and power plans, and the design's own hazards. Every
row below is a case that failed, with the change that followed and what covers it.
Rows A to C are cases found later by reading the plan again, row D is the
review of a later change to the band rules, row E the review of the timing
exception on the lane register and of a proposed change to the result chain's end,
and rows F to H the review of the SRAM clock gates. An entry marked planned does not run
yet.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Credits return when a context frees, but a reorder-buffer entry frees only
       when its output beat leaves. With ``out_ready`` low in mid-stripe,
       dispatch goes on, and after about 80 to 100 cycles pixel p + 128 takes the
       tag of pixel p before p has been sent. It can also happen at stripe start
       with ``out_ready`` high.
     - high
     - Dispatch needs a free reorder-buffer entry as well as a credit, and an
       entry is freed when its output beat is accepted.
     - ``test=backpressure``
   * - R2
     - With an output stripe as wide as the 128-column band, a pixel at stripe
       column 4 with 12 columns of disparity searches column -8, which the clamp
       moves to column 0. Columns 0 to 11 of every stripe are wrong, and a model
       that clamps the same way hides it.
     - high
     - Bands overlap by an apron of 8 columns on each side, the stripe is 112
       columns and the horizontal reach is 8 columns. The throughput budget was
       recomputed for 224 cycles a row.
     - ``test=edges``, and the case generator's check that no search or
       footprint of the workload is clamped horizontally
   * - R3
     - Output row 0 searches rows -3 to -1, which the band holds in slots 5 to 7,
       so it reads stale data without error. At the bottom, dispatch of row H - 3
       waits for a fill of row H + 1 that never comes, and the stripe never ends.
     - high
     - Rows are clamped to 0 to H - 1, with H from the snapshot, and no fill
       beyond row H - 1 is awaited. The next stripe's first fill waits for every
       footprint of the current stripe.
     - ``test=short`` and ``test=workload`` with a watchdog
   * - R4
     - When all eight steps move the same way, one end of the final interval was
       never read, so the hole rule lacks its second sample and a stale register
       decides it.
     - medium
     - The side never read takes the other side's sample, so such a pixel is never
       a hole.
     - ``test=holes``
   * - R5
     - With one reset register per tile in series, tile 15 leaves reset 16 cycles
       after the top, and a result that it finishes then enters a top that has
       already restarted, corrupting a credit count and a reorder-buffer entry.
     - medium
     - The core reset reaches the top and every tile after the same number of
       stages, and every reset is stretched to at least 8 cycles.
     - ``test=core_reset`` and ``test=cfg_reset`` with 1-cycle and 8-cycle pulses
   * - R6
     - Two top chains that hold both ``clk`` and ``cfg_clk`` flops shift from a
       flop clocked at about 100 ps into one clocked at about 620 ps, a hold miss
       of about 500 ps in ``shift``.
     - medium
     - Every chain stays in one clock domain. The configuration flops get a chain
       of their own, so K = 2 x LANES + 3.
     - Hold in ``shift`` in sign-off at both levels, and ``make scan-shift`` through
       all 35 chains of the flat block
   * - R7
     - In a 32-row stripe the fills of rows 7 to 31 overlap output rows 3 to 27,
       so seven rows in the window run without fills, and a design 5% short of
       the target measures 1.015.
     - medium
     - The window runs from the acceptance of the last output beat of row 3 to
       that of row H - 5, with H of at least 64, measured at the ports. The
       whole-stripe ratio is printed without a bound.
     - ``test=workload`` (FIGURE lines) and the throughput goal in sign-off
   * - R8
     - Sized from 17,000 x 0.11 um2 at 68%, the tile reaches about 78% after the
       scan swap, taps, clock tree and hold buffers.
     - high
     - The tile is sized from its area after scan, clock tree and repair, about
       2,180 um2, giving about 28 x 114 um and a strip of about 753 x 215 um. The
       figures are redone after the first synthesis.
     - Utilization of the placed tile in ``make check-tile`` and of the routed tile
       in ``make check-targets``: 68.8% on the 27.864 x 111.51 um outline, which is
       sized from the routed area
   * - R9
     - The tiles hold about 90% of the logic in the densest region. The tile's own
       drop is about 0.1 to 0.2%, while the top's path from M9 down to the tiles'
       M5 needs well over 1.5% with sparse feed points.
     - high
     - The split is 0.5% in the tile and 2.0% in the top. Feed points are modelled
       at a pitch of 40 um or less, and power is budgeted by region.
     - ``ir`` in sign-off at each level and the split in ``make check-targets``:
       0.46% in the tile, and 1.85% on VSS and 2.37% on VDD in the top, which
       misses
   * - R10
     - The tile's capture latency inside a Liberty setup arc is not derated at the
       top, while flat timing derates it early by 5%, about 9 to 12 ps, which
       breaks the 10 ps agreement.
     - medium
     - Tile views are written with the sign-off derates set, one corner a session.
       The view writer derates only the check arcs and leaves the delay arcs
       nominal, so the tile instances take the top's general derate, which scales
       delays and no checks. The lane number is registered in the tile, so that
       every copy times the same lane logic as the one view.
     - ``make flat-timing`` on every tile boundary pin at SS, TT and FF
   * - R11
     - A 40 ps clock lead of the depth copies at SS shrinks to about 22 ps at FF,
       so the registers that drive SRAM data and enable pins miss the 50 ps hold
       by about 5 ps on about 2,100 pins, and the color banks, with no lead, by
       about 25 ps.
     - medium
     - Every SRAM input has a hold budget at FF. Hold buffers stand in pin
       channels of at least 14 um.
     - Hold at FF in sign-off on every SRAM pin at the top (3.7 ps worst over the
       whole top). ``make clock-top`` measures the lead: 25.5 ps at SS and 16.5 ps
       at FF on the mean
   * - R12
     - The ``cells`` limits are twice the estimates (34,000 and 60,000), so a tile
       of 51,000 cells would pass the size check.
     - medium
     - None to the limits. ``cells`` is a ceiling, because synthesis settings
       alone move the count by half. The planned size is the placed-cell total
       against 300,000, and LANES is set from it.
     - The placed-cell count at each level, recorded in ``runs/runs.csv``: 66,301
       in the top and 11,969 in each tile, 257,805 in all
   * - R13
     - The tile's limits have no goal on its clock latency or skew.
     - medium
     - None to the limits. The sign-off figures count one level's registers only,
       so the project's clock script measures tile latency (180 to 240 ps), skew
       and insertion delay at both levels.
     - The project's clock scripts: ``make clock-tile`` (215.7 to 225.2 ps at SS,
       9.5 ps of skew) and ``make clock-top`` on the flat block (570.6 ps of
       insertion and 68.6 ps of skew at SS, tile pins by 312.7 ps)
   * - A
     - The fill of row y + 4 could start once every search of output row y - 1 had
       ended. A finished search has only queued its footprint, and the fill's 64
       color beats each lock the four banks of one row parity, which every
       unclamped footprint needs. A footprint of row y - 1 on row y - 4 can then
       wait through the color writes and read row y + 4 from the same slot.
     - high
     - The fill of row r waits until every job of output row r - 5 has been
       dispatched and every footprint of it has been granted, counted by row
       parity. The next stripe's first fill waits until every footprint of the
       stripe has been granted.
     - ``test=short``, whose 16-row stripe reads three rows up at full source
       rate, and a planted fault that drops the grant condition
   * - B
     - The plan did not say what a ``disp_frame_start`` does while a frame runs. A
       snapshot then would change H in mid-stripe, or restart the receiver and
       shift every later beat of the frame.
     - medium
     - A start during a frame is held pending, one deep, and taken with a fresh
       snapshot after the last output beat. A further start is dropped and
       counted in STATUS.OVERRUNS.
     - ``test=frame_overlap``, and a planted fault that takes the snapshot at
       once
   * - C
     - The receiver counts beats from the start of a frame. After a core reset the
       fetch unit can still hold a beat of the interrupted frame and send the rest
       of it, which the receiver would take as the start of the new frame,
       misplacing every later beat.
     - high
     - The first beat of a frame has the type FRAME, and while it waits for one
       the receiver accepts and discards every other beat.
     - ``test=core_reset`` and the stale beats of ``test=short``, and a planted
       fault that takes any beat as the first
   * - D
     - Dispatch of row y + 1 now waits only for the depth of row y + 4, color beats
       are spaced to every other cycle, and the crossbar holds footprints that read
       a row whose color is not written yet. Read per beat, the band rule would
       stop a started row's color beats while the footprints that only that color
       releases raise the counters, which deadlocks. The stripe rule, read as
       counters alone, lets a stripe held by ``disp_stall`` be overwritten by the
       next one. The row-period estimate assumed the hold never acts at full rate.
     - medium
     - The specification now says that the band rules gate only a row's first
       header beat, that the stripe rule also waits for every job of the stripe
       to be dispatched, and that the hold can act for a few tens of cycles at full
       rate. The design already behaved so.
     - ``test=workload``, and ``test=bursty`` with source pauses inside rows
   * - E
     - The top ties each tile's ``lane_id`` and the last tile's east result inputs
       to constants. The timer takes gate inputs that carry one tied value as
       switching together, so flat timing of the top gave paths from the lane
       register and from the last tile's east capture registers up to 23.9 ps less
       hold slack at SS than the one tile view, which is written with free inputs.
       A proposed fix took the last tile's tag and pixel outputs back on its east
       inputs. Every path that then leaves and enters the last tile through the
       top's wires gets the reconvergence credit of the tile's own clock tree in
       flat timing (58 to 83 ps at SS) and only the credit up to the tile's clock
       pin on the views (42 ps), so flat timing and the views differed on 85, 80
       and 39 slacks at SS, TT and FF, by up to 41 ps.
     - medium
     - The east inputs of the last tile stay tied. Paths from the lane register
       to functional endpoints are false at both levels, since it holds its tied
       lane number from the first clock, with an assertion that it never changes
       once the core is out of reset. Its scan hops stay timed. The specification
       now says that functional operation starts with a core reset, also after a
       shift. The last tile's east capture registers stay as they are. Their
       differences came from the router's joint-input model, which times two gate
       inputs loaded from one tied net as switching together, and which the
       sign-off timer does not have. Flat timing and the tile views that sign-off
       reads are now timed with that model off, as the sign-off timer times, and
       agree within 10 ps at every corner in both modes (Flat timing 3).
     - ``make flat-timing`` at SS, TT and FF in both modes, ``make
       flat-timing-timer`` against OpenROAD's timer, the tile assertion and its
       planted fault, and shift hold in the tile's sign-off
   * - F
     - The depth copy's read strobe from the tile now also enables the SRAM's clock
       gate. The gate's latch closes at the gate's own clock pin, which sits ahead of
       the macro's clock pin by the gate and the buffer after it, and needs about
       70 ps of setup at SS. The strobe therefore keeps less of its 350 ps output
       budget than the macro's ``ce_in`` allowed, about 20 ps by the estimates of the
       timing budgets.
     - medium
     - The depth port's budget text now covers the gate. On the routed top the
       tightest lane keeps 72.5 ps of setup slack at the gate at SS (lane 6), and the
       tightest ``ce_in`` of release 1.1 kept 82.3 ps (lane 8). The color banks' gates
       are enabled from a register beside the bank.
     - sign-off timing of the top at SS, and the tile's output budget
   * - G
     - Each SRAM gate is the smallest ICG, and on its own it would drive the
       macro's clock pin of about 25 fF with a slew of about 357 ps at SS, over the
       320 ps limit.
     - low
     - None in the RTL. The tree builder buffers every gated clock net to its slew
       target, and it puts one buffer after each SRAM gate. The SRAM lead is measured
       on the routed top at the macro's clock pin.
     - sign-off slew checks, ``make clock-top``
   * - H
     - The testbench cannot see the gating. A mutant that holds a gate's enable high
       changes no output, so the mutant check replaces it as equivalent, and the saving
       rests on the SRAM views, which charge the clock pin on every edge.
     - low
     - The top's sign-off carries a power goal of 236 mW, which fails if the gates
       stop gating. The saving is stated as an estimate.
     - the ``power_mw`` goal of the top's sign-off
