# Bridleway-RPC

Bridleway-RPC is the depth-aware positional reprojection compositor of one eye of
an XR display processor, built on ASAP7 at 1.41 GHz. Each lane searches the
epipolar segment of an output pixel in inverse depth with eight bisection steps,
fetches a 2x2 bilinear color footprint (or the background sample of a hole), and
blends two premultiplied layers back to front. `rpc_tile` is one lane, hardened
once and placed 16 times in a row. `rpc_top` holds the tiles, one 256x128 depth
SRAM per lane, eight 256x32 color banks, the source-row fill, dispatch, the color
crossbar, the reorder buffer, the output stream and the register port.

![Floorplan of the routed top](runs/rpc_top-floorplan.png)

The picture shows the routed top of Top route 4 at commit 638a2f8, drawn by
`make picture-floorplan-top` (`scripts/floorplan_picture.py`) with the signal
routing hidden: the tile row along the north edge, the depth copies and the
stacked pairs of color banks along the south edge, and the top's own cells, with
the control logic at the west end and the top-logic channel between the rows.
`runs/rpc_top-route.png` and `runs/rpc_tile-route.png` show the routed layouts of
Top route 4 and Tile route 3.

## Targets and results

Every figure below comes from the whole run of commit 638a2f8: `make signoff` in a
fresh clone with an empty build folder (Tile sign-off 4, Top sign-off 5, and the
project's checks of that run), unless another run is named. `runs/runs.csv` lists
every run and `runs/signoff.csv` holds the recorded sign-off figures. Figures that
rest on the abstract SRAM views (delays, hold, power) are estimates.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, every check | rpc_tile-signoff-4 |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL on DRC alone, at the via stacks over the tiles (listed); the 29 other checks pass | rpc_top-signoff-5 |
| Throughput over the workload window | at least 1.0 pixel-layer a cycle at 16 lanes | 1.036 | rpc_top-signoff-5 |
| Testbench runs on the RTL | every run passes | 15 of 15 at the top in Verilator, 11 of 11 in four states | rpc_top-signoff-5, `make bench-four-state` in the clean-clone CI run of 638a2f8 |
| Four-state reset simulation | no control output unknown after reset | passes, and fails on a planted unreset `out_valid` | `make reset-x`, `make reset-x-broken` |
| Mutants | 26 of 30 and 14 of 20 caught | tile 30 of 30; top 29 of 30 (one survivor in `u_source.stripe_q`); control 20 of 20 at both | rpc_tile-signoff-4, rpc_top-signoff-5 |
| Tile routed slack | not negative | setup +10.9 ps at SS, hold +5.0 ps at FF | rpc_tile-signoff-4 |
| Top routed slack | not negative | setup +11.3 ps at SS, hold +5.8 ps at FF, in both modes | rpc_top-signoff-5 |
| Tile clock latency and skew at SS | 180 to 240 ps, 60 ps | 211.5 to 222.3 ps, 10.8 ps (9.1 ps at FF) | `make clock-tile` |
| Clock of the flat block at SS | insertion at most 650 ps, skew at most 120 ps, tile pins by 410 ps | 571.5 ps, 47.9 ps (41.6 ps at FF), 329.8 ps | `make clock-top` |
| Static drop, tile | 0.5% | 0.30% on VDD and VSS at 5.16 mW | rpc_tile-signoff-4 |
| Static drop, top | 2.0% | 1.52% on VDD, 1.78% on VSS, at 263.3 mW (estimate) | rpc_top-signoff-5 |
| Static drop, both levels | 2.5% | 1.82% on VDD, 2.08% on VSS (estimate) | both above, `make check-targets` |
| Tile utilization and shape | 68%, 1:4 | 68.4%, 27.864 x 111.51 um (1:4.0) | `make check-targets` |
| Die area goals | tile 3,150 um2, top 158,100 um2 | 3,107.1 um2 and 158,072 um2 | rpc_tile-signoff-4, rpc_top-signoff-5 |
| Strip ratio and tile channels | 3.5:1, at most 10 um | 743.904 x 212.49 um (3.501), 9.576 to 9.624 um | `make check-targets` |
| SLVT share | at most 25% at each level | tile 11.2%, top 4.8% | `make check-targets` |
| Flat timing against the tile views | within 10 ps on every tile pin at every corner | shift mode within 5.6 ps at SS, TT and FF; functional within 9.3 ps at TT and FF; 22 hold slacks of the last tile's east chain over at SS, up to 13.2 ps (listed) | `make flat-timing`, Flat timing 2 |
| Scan shift through every chain | every chain | 35 of 35 chains; a cut chain fails | `make scan-shift`, `make scan-shift-broken` |
| Equivalence with the RTL | proved | routed tile and routed top equivalent | `make equiv-tile`, `make equiv-top` |
| Hold buffers at the top | by cause, the layout's own mended | 12,971 buffers and 1,077 um2, from 18,740 and 1,551 um2 on Top route 3; 595 on scan hops, from 10,069 | `make hold-buffers-top`, Top hold 1 |
| DRC | no marker | tile: no marker in its 36 windows, the whole die; top: 320 markers of M6.W.2 and V7.M7.EN.1 in the 330 of 1,650 windows drawn (listed) | rpc_tile-signoff-4, rpc_top-signoff-5 |

## What is closed and what is open

The design is not signed off. The whole run of commit 638a2f8 (`make signoff` in
a fresh clone with an empty build folder) gave SIGNOFF PASS for the tile and
SIGNOFF FAIL for the top, and every project check passed except flat timing at SS.

Closed in that run:

- The top's static drop: 1.52% on VDD and 1.78% on VSS, against 2.0%, and 1.82%
  and 2.08% with the tile's, against 2.5%. The sign-off's analysis feeds each
  tile's current in at the middle of its M5 straps, where the VDD current had
  4 um of M5 to the nearest stack; a VSS and VDD M8 pair now straddles that height
  (Top drop 1). The tile's own drop fell to 0.30% with its strap pairs centred.
- The top's slack after the routed ECO, which now repairs setup at SS and hold at
  FF on the extracted wires: +11.3 ps and +5.8 ps.
- Flat timing in shift mode at SS, TT and FF, and in functional mode at TT and FF.
  The tile's lane register takes a false path with an assertion and a planted
  fault, and the flat run reads the constraints as the views session resolved them
  (Flat timing 2).
- The hold buffers, sorted by cause; the scan chains are stitched gate by gate, so
  the hops that needed 10,069 buffers need 595 (Top hold 1).
- The hand-off views (`make handoff`) and the integration notes
  (`doc/integration.rst`), the layout pictures, and the routed, clock, target,
  scan shift, reset, equivalence and census checks with their failing cases.

Open:

- Top DRC: 278 markers of M6.W.2 and 42 of V7.M7.EN.1 in the windows drawn, all at
  the stacks from the tiles' M5 straps to M8, which take 20 cuts a level. Their M6
  landing is taller than the deck allows. Eight cuts a level, as elsewhere, mend
  it and keep the top's drop at 1.79% on VDD and 1.88% on VSS (run
  rpc_top-drop-1c). A layout with that grid, not committed, missed setup by
  2.9 ps in sign-off on the port path from `disp_stall`, which the layout's own
  timing had at +10.2 ps (run rpc_top-route-5a), so the change still needs a
  layout that meets timing and a whole sign-off (Top sign-off 5).
- Flat timing at SS: 22 hold slacks of the last tile's east chain differ from the
  views by up to 13.2 ps, on registers that the top's ties hold at constants.
  Three fixes were tried and failed (Flat timing 2, design review row E).
- Two further draws of the top's DRC (`--seed`) were not run on the final layout,
  and the release runs with `--release` were not made. The tile's DRC covers its
  whole die in every run.
- The top's mutant survivor in `u_source.stripe_q` has no test that catches it.

Every miss stands in `signoff/pending` with its figure, its cause and the attempts
made.

## Release 1.0

Release 1.0 is not made: its candidate, commit 638a2f8, is not signed off at the
top. `runs/release-1.0.rst` records what the release needs and what stands open.
A release is rebuilt from a clean checkout of its commit with `make signoff
SIGNOFF_FLAGS=--record`, then `signoff run signoff/rpc_tile.toml --release --out
build/release-tile` and `signoff run signoff/rpc_top.toml --release --out
build/release-top`; `make handoff` then collects its views.

## RTL freeze

The RTL is frozen as of commit 35f7d6a (`runs/rtl-freeze.rst`). After it, an RTL
change needs a reason from a report, a review or a failing test, named in its
commit message. The one change since, an assertion in `rpc_tile` that guards the
lane register's timing exception, is listed there.

## Building and testing

The test command is `make ci`. It runs the testbench in Verilator (through
sign-off, at both levels) and in the four-state simulator, the four-state reset
simulation and its planted fault, coverage, the mutants at both levels, both
levels at full size through detailed routing and the routed ECO with the
project's floorplan, scan, routing and clock checks, the early sign-off on each
placed level, the scan shift through every chain of the flat block and on a broken
chain, the flat block's clock check, the database check's planted faults, and
equivalence of each level's routed netlist with the RTL. `.ci/run` installs what
it needs and calls it. A clean clone of commit 638a2f8 with an empty HOME passed
`.ci/run` in 44 minutes.

`make signoff` rebuilds both levels to GDS where their inputs changed, with the
tile's routed views, the top's LEF and the pin order files, then runs the whole
sign-off of the tile and of the top and every check of the project: the routed
checks, both clock checks, the floorplan targets, flat timing in both modes, the
scan shift and the reset simulation, each with its failing case, equivalence, the
hold buffer census, the hand-off collection and the floorplan picture. Add
`SIGNOFF_FLAGS=--record` to write the figures into `runs/signoff.csv`. The whole
run of commit 638a2f8 took 99 minutes on twelve threads. `make handoff` builds
both levels and collects every view that integration receives into
`build/handoff/`; `doc/integration.rst` describes them.

The project needs the installed `signoff` command, which is its sign-off, the
OpenROAD flow scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD,
KLayout, Verilator, and the synthesis, layout, simulation and equivalence tools
that `tools/README.rst` names with their versions and steps. Every call of those
tools is in `tools/`.

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog of both levels, one module a file |
| `tb/` | the top testbench, the reset and scan shift benches, and the SRAM models |
| `model/`, `tests/cases/` | the bit-exact reference model and the cases it writes |
| `tests/faults/` | planted faults that the testbench and the reset bench must catch |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan, placement, clock, routing and ECO settings of each level |
| `scripts/` | the project's own checks and generators |
| `signoff/` | the specification's limits, the sign-off settings and the pending list |
| `doc/` | specification, interface, floorplan, timing budgets, design review, integration notes |
| `runs/` | the run tables, run records, sign-off excerpts and layout pictures |
| `tools/` | every call of the synthesis, layout, simulation and equivalence tools |
