# Bridleway-RPC

Bridleway-RPC is the depth-aware positional reprojection compositor of one eye of
an XR display processor, built on ASAP7 at 1.41 GHz. Each lane searches the
epipolar segment of an output pixel in inverse depth with eight bisection steps,
fetches a 2x2 bilinear color footprint (or the background sample of a hole), and
blends two premultiplied layers back to front. `rpc_tile` is one lane, hardened
once and placed 16 times in a row. `rpc_top` holds the tiles, one 256x128 depth
SRAM per lane, eight 256x32 color banks, the source-row fill, dispatch, the color
crossbar, the reorder buffer, the output stream and the register port.

![Routed top level](runs/rpc_top-route.png)

The picture shows the routed top of run rpc_top-route-2: the tile row along the
north edge, the depth copies and color banks along the south edge, the top-logic
channel between them and the control logic at the west end.
`runs/rpc_tile-route.png` shows the routed tile of run rpc_tile-route-2.

## RTL freeze

The RTL is frozen as of commit 35f7d6a (`runs/rtl-freeze.rst`). After it, an RTL
change needs a reason from a report, a review or a failing test, named in its
commit message.

## Targets and results

Figures come from the runs and commits named (`runs/runs.csv` has every run, and
`runs/signoff.csv` the recorded sign-off figures). Figures that rest on the
abstract SRAM views (delays, hold, power) are estimates.

| Target | Specification | Measured | Run | Commit |
| --- | --- | --- | --- | --- |
| Throughput over the workload window | at least 1.0 pixel-layer a cycle at 16 lanes | 1.036 (whole stripe 0.9995) | workload run, rpc_tile-signoff-3 | 35f7d6a |
| Testbench runs on the RTL | every run passes | 11 of 11, in Verilator and four-state | `make bench`, `make bench-four-state` | 35f7d6a |
| Four-state reset simulation | no control output unknown after reset | passes; fails on a planted unreset `out_valid` | `make reset-x`, `make reset-x-broken` | 35f7d6a |
| Mutants | 26 of 30 and 14 of 20 caught | tile 100%; top 96.7% (control 100%) | rpc_tile-signoff-3, rpc_top-signoff-3 | 35f7d6a |
| Coverage | 90% of lines and branches | tile 100% and 100%; top 99.6% and 99.4% | rpc_tile-signoff-3, rpc_top-signoff-3 | 35f7d6a |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, every check | rpc_tile-signoff-3 | 35f7d6a |
| Tile routed slack (sign-off) | not negative | setup +12.9 ps at SS, hold +6.0 ps at FF | rpc_tile-signoff-3 | 35f7d6a |
| Tile clock latency and skew at SS | 180 to 240 ps, 60 ps | 215.7 to 225.2 ps, 9.5 ps (9.1 ps at FF) | rpc_tile-route-2 | 35f7d6a |
| Tile static IR drop | 0.5% | 0.46% at 5.15 mW (estimate) | rpc_tile-signoff-3 | 35f7d6a |
| Tile utilization and shape | 68%, 1:4 | 68.8%, 27.864 x 111.51 um (1:4.0) | rpc_tile-signoff-3 | 35f7d6a |
| Strip ratio and die | 3.5:1 | 743.904 x 212.49 um (3.501) | rpc_top-route-3 | b599867 |
| Tile channels | at most 10 um | 9.576 to 9.624 um | `make check-targets` on rpc_top-route-3 | b599867 |
| SLVT share | at most 25% at each level | tile 7.8%, top 5.2%, routed | `make check-targets` on rpc_tile-route-2 and rpc_top-route-3 | b599867 |
| Top routed slack (sign-off) | not negative | setup +24.1 ps at SS, hold +3.7 ps at FF, in both modes | rpc_top-signoff-3 | b599867 |
| Top static IR drop | 2.0% | 2.37% VDD (listed miss), 1.85% VSS (estimate) | rpc_top-signoff-3 | b599867 |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN: every check passes but `ir` (the VDD drop), which is listed; no DRC marker in the 330 of 1,650 windows that the deck draws | rpc_top-signoff-4 | b599867 |
| Clock of the flat block at SS | insertion at most 650 ps, skew at most 120 ps, tile pins by 410 ps | 570.6 ps, 68.6 ps (45.0 ps at FF), 312.7 ps | `make clock-top` on rpc_top-route-3 | b599867 |
| Flat timing against the tile views | within 10 ps on every tile pin at every corner | FF within 8.3 ps; 102 slacks over at SS and 4 at TT, up to 23.9 ps | flat-timing-1, and `make flat-timing` on rpc_top-route-3 | 0ea300c, b599867 |
| Placed cells | about 300,000 | 257,805 standard cells in the flat block (66,301 top, 16 x 11,969 tile) | rpc_top-route-3, rpc_tile-route-2 | b599867 |
| Scan shift through every chain of the flat block | every chain | 35 of 35 chains; a broken chain fails | `make scan-shift` on rpc_top-route-3, `make scan-shift-broken` on rpc_top-route-2 | b599867, 0ea300c |
| Equivalence with the RTL | proved | routed tile and routed top equivalent | `make equiv-tile`, `make equiv-top` on rpc_tile-route-2 and rpc_top-route-3 | b599867 |

## What is closed and what is open

Closed: the specification, interface and design review; the reference model and
its cases; the RTL of both levels, frozen; the self-checking testbench with its
planted faults; constraints for both modes at both levels; both levels at full
size from synthesis to GDS, with scan chains at both levels (35 chains at the
top), the clock trees, detailed routing without overflow or router violation, the
top's slew repair by routed ECO and the tile's GDS merged into the top's; the
tile's routed views at SS, TT and FF, each written in a session of its own, the
top's LEF and the pin order files of both levels; the tile's whole sign-off,
which passes every check (SIGNOFF PASS); the project's scan shift simulation,
four-state reset simulation, clock checks of the tile and of the flat block,
routed database check, floorplan target check, flat timing comparison and
equivalence of both routed netlists, each seen to fail on a broken input;
coverage and the new checks in CI; `make signoff`.

Open: the top is not signed off. Its whole sign-off (rpc_top-signoff-4, SIGNOFF
OPEN) passed every check, DRC on the fifth of the die's windows that the deck
draws included, except the static drop on VDD,
2.37% against 2.0% at the middle of every tile's supply straps (VSS 1.85%); its
cause was not found. The flat timing comparison passes at FF and differs by more
than 10 ps on 102 slacks at SS and 4 at TT, all on constant paths of the result
chain whose slacks exceed 170 ps (runs/flat-timing-1.rst). `make check-targets`
fails on the same VDD drop.

Every miss stands in `signoff/pending` with its figure and cause.

## Building and testing

The test command is `make ci`. It runs the testbench in Verilator (through
sign-off, at both levels) and in the four-state simulator, the four-state reset
simulation and its planted fault, coverage, the mutants at both levels, both
levels at full size through detailed routing with the project's floorplan, scan,
routing and clock checks, the early sign-off on each placed level, the scan shift
through every chain of the flat block and on a broken chain, the flat block's
clock check, and equivalence of each level's routed netlist with the RTL.
`.ci/run` installs what it needs and calls it. A clean clone of commit b599867
with an empty HOME passed `.ci/run` in 46 minutes, and rebuilt both layouts with
the same figures as the recorded runs.

`make signoff` rebuilds both levels to GDS where their inputs changed, with the
tile's routed views, the top's LEF and the pin order files, then runs the whole
sign-off of the tile and of the top and every check of the project: the routed
checks, both clock checks, the floorplan targets, flat timing, the scan shift and
the reset simulation, each with its failing case, and equivalence. Add
`SIGNOFF_FLAGS=--record` to write the figures into `runs/signoff.csv`. A whole
run of the top took 77 minutes on twelve threads (`SIGNOFF_THREADS=12`), most of
it in the DRC deck, and one of the tile 25 minutes on four.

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
| `flow/` | floorplan, grid, scan, placement, clock and routing settings of each level |
| `scripts/` | the project's own checks and generators |
| `signoff/` | the specification's limits, the sign-off settings and the pending list |
| `doc/` | specification, interface, floorplan, timing budgets, design review |
| `runs/` | the run tables, run records, sign-off excerpts and layout pictures |
| `tools/` | every call of the synthesis, layout, simulation and equivalence tools |
