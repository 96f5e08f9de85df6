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

The picture shows the routed top of Top route 5, as built by the whole runs of
commits f45fc4c and bda10db (the same final DEF byte for byte), drawn by `make picture-floorplan-top`
(`scripts/floorplan_picture.py`) with the signal routing hidden: the tile row
along the north edge, the depth copies and the stacked pairs of color banks along
the south edge, and the top's own cells, with the control logic at the west end
and the top-logic channel between the rows. `runs/rpc_top-route.png` and
`runs/rpc_tile-route.png` show the routed layouts of Top route 5 and Tile route 3.

## Targets and results

Every figure below comes from the whole run of commit bda10db: `make signoff` in a
fresh clone with an empty build folder (Tile sign-off 6, Top sign-off 8, and the
project's checks of that run), unless another run is named. Its layouts are those of
release 1.0 byte for byte, and every sign-off figure equals that of the whole run of
f45fc4c (Tile sign-off 5, Top sign-off 7). `runs/runs.csv` lists every run and
`runs/signoff.csv` holds the recorded sign-off figures. Figures that rest on the
abstract SRAM views (delays, hold, power) are estimates.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, every check | rpc_tile-signoff-6 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, every check | rpc_top-signoff-8 |
| Throughput over the workload window | at least 1.0 pixel-layer a cycle at 16 lanes | 1.036 | rpc_top-signoff-8 |
| Testbench runs on the RTL | every run passes | 15 of 15 at the top in Verilator, 11 of 11 in four states | rpc_top-signoff-8, `make bench-four-state` in the clean-clone CI run of f45fc4c |
| Four-state reset simulation | no control output unknown after reset | passes, and fails on a planted unreset `out_valid` | `make reset-x`, `make reset-x-broken` |
| Mutants | 26 of 30 and 14 of 20 caught | tile 30 of 30; top 29 of 30, and the survivor in `u_source.stripe_q` is proved to change no output (`make proof-stripe-mutant`, `formal/README.rst`); control 20 of 20 at both | rpc_tile-signoff-6, rpc_top-signoff-8 |
| Tile routed slack | not negative | setup +10.9 ps at SS, hold +5.0 ps at FF | rpc_tile-signoff-6 |
| Top routed slack | not negative | setup +14.6 ps at SS, hold +5.5 ps at FF, in both modes | rpc_top-signoff-8 |
| Tile clock latency and skew at SS | 180 to 240 ps, 60 ps | 211.5 to 222.3 ps, 10.8 ps (9.1 ps at FF) | `make clock-tile` |
| Clock of the flat block at SS | insertion at most 650 ps, skew at most 120 ps, tile pins by 410 ps | 576.5 ps, 71.7 ps (39.5 ps at FF), 319.9 ps; the skew's cause is in Top clock 1 | `make clock-top` |
| Static drop, tile | 0.5% | 0.30% on VDD and VSS at 5.16 mW | rpc_tile-signoff-6 |
| Static drop, top | 2.0% | 1.79% on VDD, 1.88% on VSS, at 262.4 mW (estimate) | rpc_top-signoff-8 |
| Static drop, both levels | 2.5% | 2.10% on VDD, 2.18% on VSS (estimate) | both above, `make check-targets` |
| Tile utilization and shape | 68%, 1:4 | 68.4%, 27.864 x 111.51 um (1:4.0) | `make check-targets` |
| Die area goals | tile 3,150 um2, top 158,100 um2 | 3,107.1 um2 and 158,072 um2 | rpc_tile-signoff-6, rpc_top-signoff-8 |
| Strip ratio and tile channels | 3.5:1, at most 10 um | 743.904 x 212.49 um (3.501), 9.576 to 9.624 um | `make check-targets` |
| SLVT share | at most 25% at each level | tile 11.2%, top 6.4% | `make check-targets` |
| Flat timing against the tile views | within 10 ps on every tile pin at every corner | functional and shift mode within 5.6 ps at SS, 1.7 ps at TT and 1.8 ps at FF; the router's flat session equals OpenROAD's timer within 0.87 ps on 185 sampled pins at SS | `make flat-timing`, `make flat-timing-timer`, Flat timing 3 |
| Scan shift through every chain | every chain | 35 of 35 chains; a cut chain fails | `make scan-shift`, `make scan-shift-broken` |
| Equivalence with the RTL | proved | routed tile and routed top equivalent | `make equiv-tile`, `make equiv-top` |
| Hold buffers at the top | by cause, the layout's own mended | 11,297 buffers and 939.0 um2: 6,327 on SRAM inputs, 716 on scan hops, 661 on top ports, 3,593 others; 18,740 on Top route 3 before the mends | `make hold-buffers-top`, Top hold 1 |
| DRC | no marker | tile: no marker in its 36 windows, the whole die, in two draws; top: no marker in the 330 of 1,650 windows of each of five draws (the default and seeds 2 to 5), 729 windows together (44.2%) | rpc_tile-signoff-6, rpc_top-signoff-8, Top DRC 1 |

## What is closed and what is open

Release 1.1 (commit bda10db) is signed off as far as the checks reach. Its whole
run (`make signoff` in a fresh clone with an empty build folder) gave SIGNOFF PASS
for the tile and for the top, and ended with `make signoff: every step passed`:
every project check passed, flat timing at SS, TT and FF in both modes included.
The release runs after it passed at both levels (section Release 1.1), and
`signoff/pending` is empty. What no check has reached is listed under Open.

Closed in that run:

- Flat timing at SS. The 22 hold slacks at the end of the result chain came from
  the router's joint-input model, which times two gate inputs that it finds
  carrying one signal as switching together; the sign-off timer has no such model.
  The tile views that sign-off reads, and both analyses of the comparison, are now
  timed with each input on its own, and agree within 5.6 ps at SS, 1.7 ps at TT and
  1.8 ps at FF in both modes. On 185 sampled pins the router's flat session equals
  OpenROAD's timer within 0.87 ps, and with the model on it differs by up to
  17.2 ps (`make flat-timing-timer` and its failing case; Flat timing 3). The
  top's layout still reads views written with the router's default, so it is the
  layout of release 1.0 byte for byte.
- The hand-off manifest now names its commit without a '+': the views are
  collected before `--record` touches a tracked file.
- The flat block's clock skew (71.7 ps at SS, within 120 ps) is explained: the tree
  is balanced within 21 ps on placement estimates, and the router's wiring of a few
  gated crossbar branches departs from them. The router's own evening of the tree
  was tried at global route and in the routed ECO and changed nothing that could be
  kept, so the clock scripts are unchanged (Top clock 1).
- Two more DRC draws of the top (seeds 4 and 5) found no marker (Top DRC 1).

Open:

- The top's DRC has been run on 729 of its 1,650 windows in five draws, with no
  marker; the rest of the die is unchecked at the top. The union still grows, by
  60 windows with the fifth draw, and the draws reach the tile row and the SRAM
  rows least (Top DRC 1). Two further draws were completed where six were planned,
  for their cost beside the release runs.
- The sign-off timer reads up to 15 ps more hold slack than the router's model on
  the credit hops between tiles, whose gates take one net on two inputs; those
  slacks are about 200 ps (Flat timing 3).

## Release 1.1

The release commit is bda10db. In a fresh clone with an empty build folder, its
whole run gave SIGNOFF PASS at both levels and `make signoff: every step passed`,
and the release runs after it, `signoff run signoff/rpc_tile.toml --release` and
`signoff run signoff/rpc_top.toml --release`, gave SIGNOFF PASS at both levels too (28 and 31 checks
passed, each with its record comparison; `runs/release-1.1.rst`). Both layouts are those of release 1.0 byte for byte;
what changed is how the tile views for sign-off are written and how flat timing is
timed, the timer check, and the order of the hand-off collection. The top's DRC
has been run on part of the die (section What is closed and what is open).

To rebuild the release from a clean checkout of its commit, with the tools below
installed and `FLOW_HOME` naming the flow scripts (pass it explicitly under
`env -i`):

```
make signoff SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--record
signoff run signoff/rpc_tile.toml --release -j 8 --out build/release-tile
signoff run signoff/rpc_top.toml --release -j 11 --out build/release-top
```

The release runs compare their figures with the record that the first command
writes. `make signoff` also collects the views that integration receives into
`build/handoff/` (`make handoff` does that alone); the tile views there are the
sign-off views that the top's sign-off and flat timing read.

## Release 1.0

The release commit of release 1.0 is f45fc4c (`runs/release-1.0.rst`). Both levels
passed their whole run and release runs, but flat timing failed at SS, so release
1.0 was not signed off as a whole. Release 1.1 has the same layouts.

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
equivalence of each level's routed netlist with the RTL, and the proof that the
top's surviving mutant changes no output, with its failing case. `.ci/run` installs
what it needs and calls it. A clean clone of commit 5e7826e (the code of bda10db
with records added) with an empty HOME passed `.ci/run` in 49 minutes, beside the
top's release run.

`make signoff` rebuilds both levels to GDS where their inputs changed, with the
tile's routed views, the top's LEF and the pin order files, then runs the whole
sign-off of the tile and of the top and every check of the project: the routed
checks, both clock checks, the floorplan targets, flat timing in both modes, the
scan shift and the reset simulation, each with its failing case, the comparison of
flat timing with OpenROAD's timer and its failing case, equivalence, the hold buffer
census, the hand-off collection (first, before anything is recorded), the floorplan
picture and the mutant proof with its failing case. Add `SIGNOFF_FLAGS=--record` to
write the figures into `runs/signoff.csv`. The whole run of commit bda10db took 121
minutes on twelve threads, 13 of them in OpenROAD's timer on one thread. `make handoff` builds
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
