===========
Release 1.0
===========

The release commit is f45fc4c. Its whole run (``make signoff`` in a fresh clone with an empty build folder and an
empty HOME, Tile sign-off 5 and Top sign-off 7) and the two release runs after it, in the same clone, ended as
follows:

.. code-block:: text

   make signoff SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--record
   SIGNOFF PASS rpc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rpc_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   make signoff: failed: flat-timing

   signoff run signoff/rpc_tile.toml --release -j 8 --out build/release-tile
   SIGNOFF PASS rpc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   signoff run signoff/rpc_top.toml --release -j 11 --out build/release-top
   SIGNOFF PASS rpc_top: 31 passed; not applicable: frozen, antenna, rebuilt

Both levels pass their sign-off and their release bars. Release 1.0 is still not signed off as a whole,
because the project's flat timing comparison fails at SS (section What stands open).

Release runs
============

``runs/release-1.0-tile.txt`` and ``runs/release-1.0-top.txt`` hold their check lines as printed. The release runs judge the routed databases that the whole run built, against the release bars, and compare
their figures with the record that the whole run wrote into ``runs/signoff.csv``. The tile's release run passed
every check in 900 s, its record comparison of 17 figures included; its figures equal those of Tile sign-off 5
(setup +10.9 ps at SS, hold +5.0 ps at FF, drop 0.30% on each rail at 5.16 mW). The top's release
run passed every check in 76 minutes, its record comparison of 19 figures included; its figures equal those of
Top sign-off 7. Its DRC drew the same 330 windows as the whole run's, as ``scripts/drc_windows.py`` shows, and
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
   * - DRC
     - no marker, whole die
     - no marker in the windows drawn (Top sign-off 7, section DRC beyond the drawn windows)

What stands open
================

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Record
   * - Flat timing at SS
     - 22 hold slacks of the last tile's east chain differ from the views by up to 13.2 ps; three fixes tried
     - Flat timing 2, Top sign-off 7
   * - The top's DRC beyond the drawn windows
     - 573 of 1,650 windows checked, in three draws, with no marker
     - Top sign-off 7

Flat timing is the project's own check, and its row in ``signoff/pending`` is the project's, so neither
verdict above reads it; ``make signoff`` fails on it. Release 1.0 is therefore not signed off as a whole: both
levels pass their sign-off and release runs, and the tile views agree with flat timing everywhere but on these
22 hold slacks, each with over 170 ps of slack.

Hand-off
========

The whole run's ``make handoff-collect`` copied the 23 views into ``build/handoff/`` with a manifest of sizes
and SHA-256 sums. Its commit line reads ``f45fc4c...+``, because the run's ``--record`` had rewritten
``runs/signoff.csv`` in the clone before the collection; no input of a view had changed. The tile views handed
over are the ones that the top's sign-off and flat timing read in this run.

What a release takes
====================

From a clean checkout of the release commit, with the sign-off command and the tools of ``tools/README.rst``
installed, ``FLOW_HOME`` naming the flow scripts and ``build/`` empty:

.. code-block:: text

   make signoff SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--record
   signoff run signoff/rpc_tile.toml --release -j 8 --out build/release-tile
   signoff run signoff/rpc_top.toml --release -j 11 --out build/release-top
   make handoff

The release runs compare their figures with the record that the first command writes, so the record must come
from a run of its own. ``make handoff`` then collects the views into ``build/handoff/``, which
``doc/integration.rst`` describes. Under ``env -i``, pass ``FLOW_HOME`` explicitly, or synthesis cannot find
the platform. On commit f45fc4c the whole run took 118 minutes on twelve threads, the tile's release run 15
minutes on eight, and the top's 76 minutes on eleven, with a DRC draw on four threads beside both.
