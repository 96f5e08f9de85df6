==========================================
Tile sign-off 5: the whole run of the tile
==========================================

``make signoff SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit f45fc4c with an empty
build folder. It laid out Tile route 3 again: its final DEF is byte for byte the one that the clean-clone CI run
of the same commit built. The tile's whole sign-off ended in SIGNOFF PASS after 11 minutes.
``runs/rpc_tile-signoff-5.txt`` holds the check lines as printed, and ``runs/signoff.csv`` its figures.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 83 s
   PASS  drc          3 of 3 items passed, 641 s
   PASS  ir           2 of 2 items passed, 655 s
   SIGNOFF PASS rpc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Every figure equals that of Tile sign-off 4 (commit 638a2f8): the tile's RTL, constraints and layout settings
have not changed since.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile sign-off 5
     - Target
   * - Worst setup slack, SS
     - 10.9 ps
     - not negative
   * - Worst hold slack, FF
     - 5.0 ps
     - not negative
   * - Clock latency and skew at SS (``make clock-tile``)
     - 211.5 to 222.3 ps, 10.8 ps
     - 180 to 240 ps, 60 ps
   * - Static drop, VDD and VSS
     - 0.303% and 0.304% at 5.16 mW
     - 0.5%
   * - Die and cell area
     - 3,107.1 um2, 1,992.9 um2
     - 3,150 um2 die
   * - Timing exceptions and the endpoints they cover
     - 4, 38
     -

The DRC deck checked all 36 of the tile's windows of 10 um, as every run of the tile does. A run of the DRC
check alone with ``--seed 2`` on the same layout (``signoff run signoff/rpc_tile.toml --only drc --seed 2 -j 2``
in the CI clone of f45fc4c) passed too, on the same 36 windows, in 1,734 s.
