===========
Release 1.2
===========

The release commit is 2435187. Its whole run (``make signoff`` in a fresh clone with an empty build folder and
an empty HOME, Tile sign-off 8 and Top sign-off 10, 44 minutes on twelve threads) and the two release runs after
it, in the same clone, ended as follows:

.. code-block:: text

   make signoff SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--record
   SIGNOFF PASS rpc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rpc_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   make signoff: every step passed

   signoff run signoff/rpc_tile.toml --release -j 8 --out build/release-tile
   SIGNOFF PASS rpc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   signoff run signoff/rpc_top.toml --release -j 11 --out build/release-top
   SIGNOFF PASS rpc_top: 31 passed; not applicable: frozen, antenna, rebuilt

Both levels pass their sign-off and their release bars, and every check of ``make signoff`` passed. The pending
list holds one row of the project's own, ``tile-latency-margin``: the tile's clock latency keeps 17.7 ps, not the
25 ps that this release aimed at, under its upper limit (Tile clock tree 2). Release 1.2 is signed off as far as
the checks reach: the top's DRC is sampled, and the windows that its draws have not reached are unchecked at the
top (section What stands open).

Commit 2435187 differs from ff88326 in records, documents, two pictures, the power breakdown script (Top power
2) and the pending list; no input of either layout changed. The whole run of ff88326
(Tile sign-off 7 and Top sign-off 9, 91 minutes on twelve threads on an earlier machine) and a whole run of
6b4c3f6 (44 minutes) built the same layouts: the final DEFs of both levels are equal in all three runs and in
the build folder where the layout was developed, and the three records are equal.

A first whole run, of commit 02fd998, was stopped. Both of its sign-offs had passed, with the same figures as
below, when the planted fault of the timer check (``make flat-timing-timer-broken``) set its timer settings as a
variable of the make target. Make passes such a variable on to the target's prerequisites, so the tile views were
written again with the joint-input model on, and since the top's layout now reads those views, the top began to
be placed again. Commit ff88326 gives the settings to the one flat session of that check and changes nothing
else.

What changed from release 1.1
=============================

* Each SRAM wrapper gates its macro's clock with the macro's chip enable (Top power 1, Top power 2, design
  review rows F to H).
* One set of tile views, timed as the sign-off timer times, serves the top's layout, sign-off, flat timing and
  the hand-off. The top's layout stages key on the TT and FF views too.
* The top's clock gates that drive registers are upsized to ICGx4 before the tree, and the tree's trunk uses
  BUFx12f, BUFx16f and BUFx24 only (Top clock 2).
* The top's sign-off settings carry a goal of at most 236.0 mW.
* ``make power-breakdown-top`` and its planted fault.

Release runs
============

``runs/release-1.2-tile.txt`` and ``runs/release-1.2-top.txt`` hold their check lines as printed. The release
runs judge the routed databases that the whole run built, against the release bars, and compare their figures
with the record that the whole run wrote into ``runs/signoff.csv`` (the same figures as the whole run of
ff88326). The tile's release run passed every check in 5 minutes on eight threads, its record comparison of 17
figures included. The top's release run passed every check in 27 minutes on eleven threads, its
record comparison of 19 figures included; its figures equal those of Top sign-off 10. Its DRC drew the same 330
windows as the whole run's default draw and found no marker outside the stock rules.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (bda10db)
     - Release 1.2 (2435187)
   * - Verdicts of the whole run
     - SIGNOFF PASS, SIGNOFF PASS
     - SIGNOFF PASS, SIGNOFF PASS
   * - Top power at TT (estimate)
     - 262.4 mW
     - 226.8 mW
   * - Tile power at TT
     - 5.16 mW
     - 5.13 mW
   * - Top setup slack at SS, hold slack at FF
     - +14.6 ps, +5.5 ps
     - +27.9 ps, +5.0 ps
   * - Tile setup slack at SS, hold slack at FF
     - +10.9 ps, +5.0 ps
     - +10.9 ps, +5.0 ps
   * - Static drop of the top, VDD and VSS
     - 1.79% and 1.88%
     - 1.78% and 1.87%
   * - Flat clock at SS: insertion, skew, tile pins
     - 576.5 ps, 71.7 ps, 319.9 ps
     - 559.8 ps, 54.3 ps, 316.8 ps
   * - Flat timing against the views, largest difference
     - 5.6 ps at SS, 1.7 at TT, 1.8 at FF
     - 2.6 ps at SS, 1.6 at TT, 1.7 at FF
   * - Timer check, largest difference on the sampled pins
     - 0.87 ps on 185 pins
     - 0.88 ps on 182 pins
   * - Hold buffers, top and tile
     - 11,297 and 886
     - 5,500 and 886
   * - Top cells placed, cell area
     - 58,832, 9,965 um2
     - 55,922, 9,812 um2
   * - SLVT share, tile and top
     - 11.2%, 6.4%
     - 11.2%, 7.2%
   * - Throughput ratio
     - 1.036
     - 1.036
   * - Top DRC
     - no marker, 729 of 1,650 windows in five draws
     - no marker in the default draw and in seeds 2 to 7, 876 of 1,650 windows together

What stands open
================

* The tile's clock latency at SS keeps 17.7 ps, not 25 ps, below its upper limit of 240 ps. Three attempts
  missed (Tile clock tree 2); the row ``tile-latency-margin`` in the pending list carries it.
* The top's DRC beyond the 876 windows drawn on this layout (774 windows unchecked at the top);
  ``runs/rpc_top-drc-route6.txt`` maps the drawn windows.
