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

The picture shows the routed top of Top route 9, as built by the whole run of
commit 1d19fe8, drawn by
`make picture-floorplan-top` (`scripts/floorplan_picture.py`) with the signal
routing hidden: the tile row along the north edge, the depth copies and the stacked
pairs of color banks along the south edge, and the top's own cells, with the
control logic at the west end and the top-logic channel between the rows.
`runs/rpc_top-route.png` and `runs/rpc_tile-route.png` show the routed layouts of
Top route 9 and Tile route 3.

## Targets and results

Every figure below comes from the whole run of commit 1d19fe8: `make signoff` in a
fresh clone with an empty build folder (Tile sign-off 11, Top sign-off 13, and the
project's checks of that run), unless another run is named. The tile's layout is
that of releases 1.1 and 1.2 byte for byte, and the top's is Top route 9.
`runs/runs.csv` lists every run and `runs/signoff.csv` holds the recorded sign-off
figures. Figures that rest on the abstract SRAM views (delays, hold, power) are
estimates.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, every check | rpc_tile-signoff-11 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, every check | rpc_top-signoff-13 |
| Top power at TT on the workload | at most 236.0 mW (goal) | 226.4 mW (estimate), 226.8 mW in release 1.2, 262.4 mW in release 1.1 | rpc_top-signoff-13 |
| Throughput over the workload window | at least 1.0 pixel-layer a cycle at 16 lanes | 1.036 | rpc_top-signoff-13 |
| Testbench runs on the RTL | every run passes | 12 of 12 runs at the top in Verilator | rpc_top-signoff-13 |
| Four-state reset simulation | no control output unknown after reset | passes, and fails on a planted unreset `out_valid` | `make reset-x`, `make reset-x-broken` |
| Reset entry | each reset port reaches only its synchronizer's first stage | passes on the synthesized and final top; fails with 171 findings on a planted asynchronous synchronizer | `make reset-entry`, `make reset-entry-broken` |
| Status word under its load | held from the request until the handshake is idle | proved by k-induction; a planted frame control that clears the word fails | `make proof-status-word`, `make proof-status-word-broken` |
| Mutants | 26 of 30 and 14 of 20 caught | tile 30 of 30; top 29 of 30, and the survivor in `u_source.stripe_q` is proved to change no output (`make proof-stripe-mutant`, `formal/README.rst`); control 20 of 20 at both | rpc_tile-signoff-11, rpc_top-signoff-13 |
| Tile routed slack | not negative | setup +10.9 ps at SS, hold +5.0 ps at FF | rpc_tile-signoff-11 |
| Top routed slack | not negative | setup +23.4 ps at SS, hold +7.1 ps at FF, in both modes | rpc_top-signoff-13 |
| Tile clock latency and skew at SS | 180 to 240 ps, 60 ps | 211.5 to 222.3 ps, 10.8 ps (9.1 ps at FF) | `make clock-tile` |
| Clock of the flat block at SS | insertion at most 650 ps, skew at most 120 ps, tile pins by 410 ps | 533.6 ps, 45.3 ps (35.9 ps at FF), 294.6 ps | `make clock-top`, Top route 9 |
| Static drop, tile | 0.5% | 0.30% on VDD and VSS at 5.13 mW | rpc_tile-signoff-11 |
| Static drop, top | 2.0% | 1.78% on VDD, 1.87% on VSS, at 226.4 mW (estimate) | rpc_top-signoff-13 |
| Static drop, both levels | 2.5% | 2.09% on VDD, 2.17% on VSS (estimate) | both above, `make check-targets` |
| Tile utilization and shape | 68%, 1:4 | 68.4%, 27.864 x 111.51 um (1:4.0) | `make check-targets` |
| Die area goals | tile 3,150 um2, top 158,100 um2 | 3,107.1 um2 and 158,072 um2 | rpc_tile-signoff-11, rpc_top-signoff-13 |
| Strip ratio and tile channels | 3.5:1, at most 10 um | 743.904 x 212.49 um (3.501), 9.576 to 9.624 um | `make check-targets` |
| SLVT share | at most 25% at each level | tile 11.2%, top 8.8% | `make check-targets` |
| Flat timing against the tile views | within 10 ps on every tile pin at every corner | functional and shift mode within 3.7 ps at SS, 1.4 ps at TT and 1.5 ps at FF; the router's flat session equals OpenROAD's timer within 0.88 ps on 185 sampled pins at SS | `make flat-timing`, `make flat-timing-timer` |
| Scan shift through every chain | every chain | 35 of 35 chains; a cut chain fails | `make scan-shift`, `make scan-shift-broken` |
| Equivalence with the RTL | proved | routed tile and routed top equivalent | `make equiv-tile`, `make equiv-top` |
| Hold buffers | by cause | top 7,116 (5,500 in release 1.2), tile 886 | `make hold-buffers-top`, Top route 9 |
| Hand-off constraints | readable without the sign-off installation | the four SDC files read in the hand-off folder with every outside source refused; a planted form that sources the sign-off installation fails | `make handoff-collect`, `make handoff-read-broken` |
| DRC | no marker | tile: no marker in its 36 windows, the whole die; top: no marker in the default draw and in seed 2 on this layout, 473 of 1,650 windows together (28.7%) | rpc_tile-signoff-11, rpc_top-signoff-13, rpc_top-drc-route9-seed2 |

## What is closed and what is open

The whole run of commit 1d19fe8 (`make signoff` in a fresh clone with an empty build
folder, on twelve threads) gave SIGNOFF PASS for the tile and for the top and ended
with `make signoff: every step passed`. No release runs were made on this design,
so release 1.2 (below) is still the last release. The power goal of 236.0 mW is
met. One aim of release 1.2 is still missed and stands in `signoff/pending` as a
row of the project's own: the tile's clock latency keeps 17.7 ps, not 25 ps, under
its upper limit (below).

Closed:

- STATUS across a reset of one domain alone. After a configuration reset STATUS
  reads 0 until the first update, and FRAMES never steps back. During a core reset
  the status handshake runs on and carries the cleared state, so STATUS reads 0
  within 16 `cfg_clk` cycles. The bench run `status_resets` checks both (Top reset
  and status 1).
- The status word under its load. The core changes the word only as its request
  rises, a core reset included. An assertion in the frame control and a k-induction
  proof (`make proof-status-word`, with its failing case) hold it, where a
  simulation cannot show a mixed load.
- Reset entry. Both reset ports pass a two-flop synchronizer on both edges and no
  register resets asynchronously, so each domain enters reset at one stated edge in
  every unit: the configuration registers at `cfg_clk` edge 4 and the core's logic
  at `clk` edge 6. `src_ready` and `out_valid` are low from edge 4 to the end of
  every core reset, however few edges sample `rst_n` low, so no beat transfers while
  the logic behind them is in reset (Top port reset 1). The bench checks the core's
  ports and `cfg_ack` in every reset that it applies, resets of one and two edges
  included, and `make reset-entry` traces both reset ports through the top's
  netlists, with its failing case.
- The hand-off SDC holds its port budgets resolved to a register clock pin of each
  level and sources nothing from the sign-off installation. Its read check refuses
  any source outside the hand-off folder, with its failing case.
- The interface states, for each reset, the edges of its entry and release at every
  port, and which snapshot and which register request a configuration reset takes.
- The routed slew repair sizes a weak x1 or x2 inverter or buffer up to x4 instead
  of buffering behind it (Top route 8).
- The placement puts each depth copy's write registers in the row of its pins before
  global placement, so no lane's write wires cross another copy (Top route 9).

Open:

- The tile's own clock latency at SS, 211.5 to 222.3 ps, is within its limits of
  180 to 240 ps but 17.7 ps short of the upper one, not 25 ps. Three attempts
  missed (another root buffer, a tighter skew bound, other leaf slews): every
  tree spreads the flops by 9.3 ps or more, and the window with 25 ps in hand at
  both ends is 10 ps wide. The best tile built held 24.4 and 25.8 ps, and its top
  did not route clean, so the tile of release 1.1 stays (Tile clock tree 2; row
  `tile-latency-margin` in `signoff/pending`).
- The top's DRC on this layout covers 473 of 1,650 windows (the default draw
  and seed 2), with no marker. The other 1,177 windows are unchecked at the top.
- The top needs 7,116 hold buffers, against 5,500 in release 1.2, 4,772 of them on
  the SRAM inputs, whose hold rests on the abstract views (Top route 9).
- The saving on the SRAM clocks rests on their abstract views. Minimum input
  budgets for the tiles' chain inputs, an SLVT swap and the top's ungated
  registers were weighed by the breakdown and not worked on: each is worth under
  2.5 mW (Top power 2).
- The sign-off timer reads up to 15 ps more hold slack than the router's model on
  the credit hops between tiles, whose gates take one net on two inputs; those
  slacks are about 200 ps (Flat timing 3).
- The top's routed slew repair did not close its route on the views of another
  tile (the BUFx5 root of Tile clock tree 2): it buffered 80 nets over depth copy
  6 and the router left 19 violations on M6. The stage stops on such a route
  rather than passing it on, but it does not yet go on routing from the wires that
  it left, and its sizing step and the placement of the write registers were not
  tried on that tile.
- Weaknesses of the checks: the bench works at the ports and in zero delay; its
  status checks allow 3 `clk` edges of slack on when the active bit rises; its short
  core resets stand at two states of the core (the receiver waiting for FRAME, an
  output beat waiting), not at every phase of a frame; the proof covers the core's
  side of the status handshake alone; the reset entry check takes the tiles as black
  boxes.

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
commit message, or, where the message does not, in that record. Four changes since
are listed there: an assertion in `rpc_tile` that guards the lane register's timing
exception, the clock gates of the SRAMs, which Top power 1 called for, the top's
reset and status logic (Top reset and status 1), and the reset of the registers
behind `src_ready` and `out_valid` (Top port reset 1).

## Building and testing

The test command is `make ci`. It runs the testbench in Verilator (through
sign-off, at both levels) and in the four-state simulator, the four-state reset
simulation and its planted fault, coverage, the mutants at both levels, both
levels at full size through detailed routing and the routed ECO with the
project's floorplan, scan, routing and clock checks, the early sign-off on each
placed level, the scan shift through every chain of the flat block and on a broken
chain, the flat block's clock check, the database check's planted faults,
equivalence of each level's routed netlist with the RTL, the proof that the top's
surviving mutant changes no output, the reset entry check and the status word
proof, each with its failing case. `.ci/run` installs what it needs and calls it.
A clean clone of commit c243a6b with an empty HOME passed `.ci/run` in 39 minutes.

`make signoff` rebuilds both levels to GDS where their inputs changed, with the
tile's routed views, the top's LEF and the pin order files, then runs the whole
sign-off of the tile and of the top and every check of the project: the routed
checks, both clock checks, the floorplan targets, flat timing in both modes, the
scan shift and the reset simulation, each with its failing case, the comparison of
flat timing with OpenROAD's timer and its failing case, equivalence, the hold buffer
census, the hand-off collection (first, before anything is recorded) and its read
check's failing case, the floorplan picture, the mutant proof, the reset entry
check and the status word proof, each with its failing case. Add
`SIGNOFF_FLAGS=--record` to write the figures into `runs/signoff.csv`. The whole run of commit 1d19fe8 took 122
minutes on twelve threads, beside a DRC run on three more; the whole run of c480706,
alone on the machine, took 63 minutes, about 8 of them in OpenROAD's timer on one
thread and 7 in the hand-off collection. `make handoff` builds
both levels and collects every view that integration receives into
`build/handoff/`; `doc/integration.rst` describes them.

The project needs the installed `signoff` command, which is its sign-off, the
OpenROAD flow scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD,
KLayout, Verilator, SymbiYosys with Yosys and Yices for the two proofs, and the
synthesis, layout, simulation and equivalence tools
that `tools/README.rst` names with their versions and steps. Every call of those
tools is in `tools/`.

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog of both levels, one module a file |
| `tb/` | the top testbench, the reset and scan shift benches, and the SRAM models |
| `model/`, `tests/cases/` | the bit-exact reference model and the cases it writes |
| `tests/faults/` | planted faults that the testbench, the reset bench and the reset entry check must catch |
| `formal/` | the proofs that the top's surviving mutant changes no output and that the status word holds, with their failing cases |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan, placement, clock, routing and ECO settings of each level |
| `scripts/` | the project's own checks and generators |
| `signoff/` | the specification's limits, the sign-off settings and the pending list |
| `doc/` | specification, interface, floorplan, timing budgets, design review, integration notes |
| `runs/` | the run tables, run records, sign-off excerpts and layout pictures |
| `tools/` | every call of the synthesis, layout, simulation and equivalence tools |
