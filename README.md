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

The picture shows the routed top of Top route 6, as built by the whole runs of
commits ff88326 and 2435187 (the same layout byte for byte), drawn by `make picture-floorplan-top`
(`scripts/floorplan_picture.py`) with the signal routing hidden: the tile row
along the north edge, the depth copies and the stacked pairs of color banks along
the south edge, and the top's own cells, with the control logic at the west end
and the top-logic channel between the rows. `runs/rpc_top-route.png` and
`runs/rpc_tile-route.png` show the routed layouts of Top route 6 and Tile route 3.

## Targets and results

Every figure below comes from the whole run of commit 2435187, the release commit
of release 1.2: `make signoff` in a fresh clone with an empty build folder (Tile
sign-off 8, Top sign-off 10, and the project's checks of that run), unless another
run is named. Its layouts and recorded figures equal those of the whole run of
ff88326 (Tile sign-off 7, Top sign-off 9). The tile's layout is that of release 1.1
byte for byte. `runs/runs.csv` lists every run and
`runs/signoff.csv` holds the recorded sign-off figures. Figures that rest on the
abstract SRAM views (delays, hold, power) are estimates.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, every check | rpc_tile-signoff-8 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, every check | rpc_top-signoff-10 |
| Top power at TT on the workload | at most 236.0 mW (goal) | 226.8 mW (estimate), 262.4 mW in release 1.1 | rpc_top-signoff-10, Top power 2 |
| Throughput over the workload window | at least 1.0 pixel-layer a cycle at 16 lanes | 1.036 | rpc_top-signoff-10 |
| Testbench runs on the RTL | every run passes | 15 of 15 at the top in Verilator | rpc_top-signoff-10 |
| Four-state reset simulation | no control output unknown after reset | passes, and fails on a planted unreset `out_valid` | `make reset-x`, `make reset-x-broken` |
| Mutants | 26 of 30 and 14 of 20 caught | tile 30 of 30; top 29 of 30, and the survivor in `u_source.stripe_q` is proved to change no output (`make proof-stripe-mutant`, `formal/README.rst`); control 20 of 20 at both | rpc_tile-signoff-8, rpc_top-signoff-10 |
| Tile routed slack | not negative | setup +10.9 ps at SS, hold +5.0 ps at FF | rpc_tile-signoff-8 |
| Top routed slack | not negative | setup +27.9 ps at SS, hold +5.0 ps at FF, in both modes | rpc_top-signoff-10 |
| Tile clock latency and skew at SS | 180 to 240 ps, 60 ps | 211.5 to 222.3 ps, 10.8 ps (9.1 ps at FF) | `make clock-tile` |
| Clock of the flat block at SS | insertion at most 650 ps, skew at most 120 ps, tile pins by 410 ps | 559.8 ps, 54.3 ps (45.5 ps at FF), 316.8 ps | `make clock-top`, Top clock 2 |
| Static drop, tile | 0.5% | 0.30% on VDD and VSS at 5.13 mW | rpc_tile-signoff-8 |
| Static drop, top | 2.0% | 1.78% on VDD, 1.87% on VSS, at 226.8 mW (estimate) | rpc_top-signoff-10 |
| Static drop, both levels | 2.5% | 2.08% on VDD, 2.17% on VSS (estimate) | both above, `make check-targets` |
| Tile utilization and shape | 68%, 1:4 | 68.4%, 27.864 x 111.51 um (1:4.0) | `make check-targets` |
| Die area goals | tile 3,150 um2, top 158,100 um2 | 3,107.1 um2 and 158,072 um2 | rpc_tile-signoff-8, rpc_top-signoff-10 |
| Strip ratio and tile channels | 3.5:1, at most 10 um | 743.904 x 212.49 um (3.501), 9.576 to 9.624 um | `make check-targets` |
| SLVT share | at most 25% at each level | tile 11.2%, top 7.2% | `make check-targets` |
| Flat timing against the tile views | within 10 ps on every tile pin at every corner | functional and shift mode within 2.6 ps at SS, 1.6 ps at TT and 1.7 ps at FF; the router's flat session equals OpenROAD's timer within 0.88 ps on 182 sampled pins at SS | `make flat-timing`, `make flat-timing-timer` |
| Scan shift through every chain | every chain | 35 of 35 chains; a cut chain fails | `make scan-shift`, `make scan-shift-broken` |
| Equivalence with the RTL | proved | routed tile and routed top equivalent | `make equiv-tile`, `make equiv-top` |
| Hold buffers | by cause | top 5,500 (11,297 in release 1.1), tile 886 | `make hold-buffers-top`, Top power 2 |
| DRC | no marker | tile: no marker in its 36 windows, the whole die; top: no marker in the default draw and in seeds 2 to 7 on this layout, 876 of 1,650 windows together (53.1%) | rpc_tile-signoff-8, rpc_top-signoff-10, rpc_top-drc-route6-seed2 to rpc_top-drc-route6-seed7 |

## What is closed and what is open

Release 1.2 is signed off at commit 2435187. Its whole run (`make signoff` in a
fresh clone with an empty build folder, 44 minutes on twelve threads) gave SIGNOFF
PASS for the tile and for the top and ended with `make signoff: every step
passed`, and both release runs after it gave SIGNOFF PASS (section Release 1.2).
The power goal of 236.0 mW is met. One aim of this release is missed and stands in
`signoff/pending` as a row of the project's own: the tile's clock latency keeps
17.7 ps, not 25 ps, under its upper limit (below).

Closed:

- Power. The top draws 226.8 mW at TT on the workload against 262.4 mW in
  release 1.1, under the goal of 236.0 mW now in the top's sign-off settings.
  Top power 1 breaks release 1.1's figure down: the sign-off counts each SRAM's
  view and its allowance, and the SRAM views charge their clock pin on every edge,
  34.7 mW of it in cycles without an access. Each SRAM wrapper now gates its
  macro's clock with the macro's chip enable, which took the SRAM views from 96.6
  to 61.2 mW (Top power 2). The saving rests on those views. A reading of the
  change against the requirements and the specification gave design review rows F
  to H.
- One set of tile views. The top's layout, sign-off, flat timing and the hand-off
  read the same views, timed as the sign-off timer times.
- The clock on other placements. The tree had been balanced to gated branches
  under the smallest clock gates and built with small buffers on long trunk nets,
  so its insertion moved by up to 110 ps between placements. The top's clock gates
  that drive registers are now upsized before the tree, and the trunk uses large
  buffers only. On the release layout and on another routed placement, insertion,
  skew and the tile clock pins hold with 25 ps in hand at SS (Top clock 2).
- Hold buffers at the top fell from 11,297 to 5,500 with the new tree.

Open:

- The tile's own clock latency at SS, 211.5 to 222.3 ps, is within its limits of
  180 to 240 ps but 17.7 ps short of the upper one, not 25 ps. Three attempts
  missed (another root buffer, a tighter skew bound, other leaf slews): every
  tree spreads the flops by 9.3 ps or more, and the window with 25 ps in hand at
  both ends is 10 ps wide. The best tile built held 24.4 and 25.8 ps, and its top
  did not route clean, so the tile of release 1.1 stays (Tile clock tree 2; row
  `tile-latency-margin` in `signoff/pending`).
- The top's DRC on the new layout covers 876 of 1,650 windows (the default draw and
  seeds 2 to 7), with no marker; the other 774 windows are unchecked at the top.
  Release 1.1's 729 windows were drawn on another layout.
- The saving on the SRAM clocks rests on their abstract views. Minimum input
  budgets for the tiles' chain inputs, an SLVT swap and the top's ungated
  registers were weighed by the breakdown and not worked on: each is worth under
  2.5 mW (Top power 2).
- The sign-off timer reads up to 15 ps more hold slack than the router's model on
  the credit hops between tiles, whose gates take one net on two inputs; those
  slacks are about 200 ps (Flat timing 3).
- The top's routed slew repair did not close its route on the views of another
  tile (the BUFx5 root of Tile clock tree 2): it buffered 80 nets over depth copy
  6 and the router left 19 violations on M6, where the release layout needed 48
  buffers and routed clean. The stage stops on such a route rather than passing
  it on, but it does not yet go on routing from the wires that it left.

## Release 1.2

The release commit of release 1.2 is 2435187 (`runs/release-1.2.rst`). In a fresh
clone with an empty build folder and an empty HOME, its whole run gave SIGNOFF PASS
at both levels and `make signoff: every step passed` in 44 minutes on twelve
threads, and the release runs after it, in the same clone, gave SIGNOFF PASS for
the tile (28 checks, 5 minutes on eight threads) and for the top (31 checks, 27 minutes on eleven threads),
each comparing its figures with the record. The whole run of ff88326, on an earlier
machine, built the same layouts and record. `runs/release-1.2.rst` compares release
1.2 with release 1.1. A first whole run of commit 02fd998 was stopped after both
sign-offs had passed, because the planted fault of the timer check rebuilt the top
on other tile views; ff88326 mends that and changes nothing else.

To rebuild from a clean checkout, with the tools below installed and `FLOW_HOME`
naming the flow scripts (pass it explicitly under `env -i`):

```
make signoff SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--record
signoff run signoff/rpc_tile.toml --release -j 8 --out build/release-tile
signoff run signoff/rpc_top.toml --release -j 11 --out build/release-top
```

The release runs compare their figures with the record that the first command
writes. `make signoff` also collects the views that integration receives into
`build/handoff/` (`make handoff` does that alone).

## Release 1.1

The release commit of release 1.1 is bda10db (`runs/release-1.1.rst`). Its whole
run and both release runs gave SIGNOFF PASS, with the layouts of release 1.0, a
top power of 262.4 mW and a flat skew of 71.7 ps. It stays buildable from its
commit.

## Release 1.0

The release commit of release 1.0 is f45fc4c (`runs/release-1.0.rst`). Both levels
passed their whole run and release runs, but flat timing failed at SS, so release
1.0 was not signed off as a whole. Release 1.1 has the same layouts.

## RTL freeze

The RTL is frozen as of commit 35f7d6a (`runs/rtl-freeze.rst`). After it, an RTL
change needs a reason from a report, a review or a failing test, named in its
commit message, or, where the message does not, in that record. Two changes since
are listed there: an assertion in `rpc_tile` that guards the lane register's timing
exception, and the clock gates of the SRAMs, which Top power 1 called for.

## Building and testing

The test command is `make ci`. It runs the testbench in Verilator (through
sign-off, at both levels) and in the four-state simulator, the four-state reset
simulation and its planted fault, coverage, the mutants at both levels, both
levels at full size through detailed routing and the routed ECO with the
project's floorplan, scan, routing and clock checks, the early sign-off on each
placed level, the scan shift through every chain of the flat block and on a broken
chain, the flat block's clock check, the database check's planted faults, and
equivalence of each level's routed netlist with the RTL, and the proof that the
top's surviving mutant changes no output, with its failing case. `.ci/run` installs
what it needs and calls it. A clean clone of commit 2435187, the release commit,
with an empty HOME passed `.ci/run` in 18 minutes, beside a DRC draw of the top.

`make signoff` rebuilds both levels to GDS where their inputs changed, with the
tile's routed views, the top's LEF and the pin order files, then runs the whole
sign-off of the tile and of the top and every check of the project: the routed
checks, both clock checks, the floorplan targets, flat timing in both modes, the
scan shift and the reset simulation, each with its failing case, the comparison of
flat timing with OpenROAD's timer and its failing case, equivalence, the hold buffer
census, the hand-off collection (first, before anything is recorded), the floorplan
picture and the mutant proof with its failing case. Add `SIGNOFF_FLAGS=--record` to
write the figures into `runs/signoff.csv`. The whole run of commit 2435187 took 44
minutes on twelve threads, about 7 of them in OpenROAD's timer on one thread. `make handoff` builds
both levels and collects every view that integration receives into
`build/handoff/`; `doc/integration.rst` describes them.

The project needs the installed `signoff` command, which is its sign-off, the
OpenROAD flow scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD,
KLayout, Verilator, SymbiYosys with Yosys and Yices for the mutant proof, and the
synthesis, layout, simulation and equivalence tools
that `tools/README.rst` names with their versions and steps. Every call of those
tools is in `tools/`.

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog of both levels, one module a file |
| `tb/` | the top testbench, the reset and scan shift benches, and the SRAM models |
| `model/`, `tests/cases/` | the bit-exact reference model and the cases it writes |
| `tests/faults/` | planted faults that the testbench and the reset bench must catch |
| `formal/` | the proof that the top's surviving mutant changes no output, and its failing case |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan, placement, clock, routing and ECO settings of each level |
| `scripts/` | the project's own checks and generators |
| `signoff/` | the specification's limits, the sign-off settings and the pending list |
| `doc/` | specification, interface, floorplan, timing budgets, design review, integration notes |
| `runs/` | the run tables, run records, sign-off excerpts and layout pictures |
| `tools/` | every call of the synthesis, layout, simulation and equivalence tools |
