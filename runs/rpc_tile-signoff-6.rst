==========================================
Tile sign-off 6: the whole run of the tile
==========================================

``make signoff SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit bda10db with an empty
build folder and an empty HOME. It laid out Tile route 3 again, byte for byte the tile of release 1.0. The
tile's whole sign-off ended in SIGNOFF PASS. ``runs/rpc_tile-signoff-6.txt`` holds the check lines as printed.
The record left ``runs/signoff.csv`` unchanged: every figure equals that of Tile sign-off 5.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 100 s
   PASS  drc          3 of 3 items passed, 612 s
   PASS  ir           2 of 2 items passed, 638 s
   SIGNOFF PASS rpc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup +10.9 ps at SS, hold +5.0 ps at FF, drop 0.303% on VDD and 0.304% on VSS at 5.16 mW, die 3,107.1 um2.
The tile's sign-off reads no tile view, so the change to the views in this commit does not reach it.
