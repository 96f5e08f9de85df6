===========
Release 1.1
===========

The release commit is bda10db. Its whole run (``make signoff`` in a fresh clone with an empty build folder and
an empty HOME, Tile sign-off 6 and Top sign-off 8) and the two release runs after it, in the same clone, ended
as follows:

.. code-block:: text

   make signoff SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--record
   SIGNOFF PASS rpc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rpc_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   make signoff: every step passed

   signoff run signoff/rpc_tile.toml --release -j 8 --out build/release-tile
   SIGNOFF PASS rpc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   signoff run signoff/rpc_top.toml --release -j 11 --out build/release-top
   SIGNOFF PASS rpc_top: 31 passed; not applicable: frozen, antenna, rebuilt

Both levels pass their sign-off and their release bars, every check of ``make signoff`` passed, and
``signoff/pending`` is empty. Release 1.1 is signed off as far as the checks reach: the top's DRC is sampled,
and the windows that its draws have not reached are unchecked at the top (section What stands open).

What changed from release 1.0
=============================

* The tile views that sign-off, flat timing and the hand-off read are written as the sign-off timer times, each
  gate input on its own, and flat timing times both of its analyses the same way (Flat timing 3). The views
  that the top's layout reads are written as before, so both layouts are those of release 1.0 byte for byte:
  the whole run's final DEF of the top equals that of release 1.0.
* ``make flat-timing-timer`` holds the router's flat session to OpenROAD's timer on 185 sampled tile pins, and
  its planted fault shows it failing when the router times inputs as switching together.
* The hand-off views are collected before ``--record`` writes ``runs/signoff.csv``; the manifest names commit
  bda10db without a '+'.
* ``signoff/pending`` is empty.

Release runs
============

``runs/release-1.1-tile.txt`` and ``runs/release-1.1-top.txt`` hold their check lines as printed. The release
runs judge the routed databases that the whole run built, against the release bars, and compare their figures
with the record that the whole run wrote into ``runs/signoff.csv`` (unchanged from release 1.0, since every
figure is the same). The tile's release run passed every check in 13 minutes on eight threads, its record
comparison of 17 figures included. The top's release run passed every check in 68 minutes on eleven threads,
its record comparison of 19 figures included; its figures equal those of Top sign-off 8. Its DRC drew the same
330 windows as the whole run's, which are those of release 1.0's default draw (``scripts/drc_windows.py``), and
found no marker outside the stock rules.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rpc_tile``
     - ``rpc_top``
   * - Verdict of the whole run
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Verdict of the release run
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Worst setup slack, SS
     - +10.9 ps
     - +14.6 ps
   * - Worst hold slack, FF
     - +5.0 ps
     - +5.5 ps
   * - Static drop, VDD and VSS
     - 0.30% and 0.30%
     - 1.79% and 1.88% (2.10% and 2.18% with the tile's)
   * - Power at TT
     - 5.16 mW
     - 262.4 mW (estimate)
   * - Die area
     - 3,107.1 um2
     - 158,072 um2
   * - Flat timing against the views
     - 
     - within 5.6 ps at SS, 1.7 ps at TT, 1.8 ps at FF, both modes
   * - Clock of the flat block at SS
     - 
     - insertion 576.5 ps, skew 71.7 ps, tile pins by 319.9 ps
   * - DRC
     - no marker, whole die
     - no marker in the windows drawn; 729 of 1,650 in five draws (Top DRC 1)

What stands open
================

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Record
   * - The top's DRC beyond the drawn windows
     - 729 of 1,650 windows checked, in five draws, with no marker; the union still grows
     - Top DRC 1

Nothing is listed in ``signoff/pending``. The top's DRC is the sign-off's own sampled check and passes in every
run; the windows that no draw has reached are unchecked at the top, most of them over the tile row, whose
interior the tile's sign-off checks in full, and over the SRAM rows.

Hand-off
========

The whole run's ``make handoff-collect`` ran first among the checks and copied the 23 views into
``build/handoff/`` with a manifest of sizes and SHA-256 sums, whose commit line reads ``Commit:
bda10dbee95127dfdb0784d9f378c9ae5c759de3``. The tile Liberty views handed over are the sign-off views, the
ones that the top's sign-off and flat timing read in this run.

What a release takes
====================

From a clean checkout of the release commit, with the sign-off command and the tools of ``tools/README.rst``
installed, ``FLOW_HOME`` naming the flow scripts and ``build/`` empty:

.. code-block:: text

   make signoff SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--record
   signoff run signoff/rpc_tile.toml --release -j 8 --out build/release-tile
   signoff run signoff/rpc_top.toml --release -j 11 --out build/release-top

``make signoff`` leaves the hand-off views in ``build/handoff/``, which ``doc/integration.rst`` describes.
Under ``env -i``, pass ``FLOW_HOME`` explicitly. On commit bda10db the whole run took 121 minutes on twelve
threads, the tile's release run 13 minutes on eight, and the top's 68 minutes on eleven; a DRC draw ran on three
threads beside the whole run.
