==========================================
Top drop 1: where the VDD millivolts went
==========================================

Top sign-off 4 failed the static drop on VDD, 2.37% (16.6 mV) against the top's 2.0%, at the same point of
every tile, while VSS dropped 1.85%. The drop maps of that run (``ir/VDD.voltage.csv`` and
``ir/VDD.current.csv`` of the sign-off) were read segment by segment at tile 15.

Cause
=====

The sign-off's analysis of the top does not see the tile's cells. It feeds each tile's current in at the middle
of each of the tile's M5 supply straps, 1.45 mA a strap. At that height the top's M8 grid had a VSS strap, with a
stack down to the VSS M5 strap, and the nearest VDD straps lay 4 um above and below. The VDD current therefore
ran 4 um along a 0.12 um M5 strap (0.463 ohm a square) before it reached a stack.

.. list-table:: Tile 15, Top sign-off 4
   :header-rows: 1

   * - Net
     - Drop at the strap's middle
     - M5 from the middle to the nearest stack
     - From that stack to the feed points
   * - VDD
     - 16.6 mV
     - 3.97 um down and 3.72 um up, 0.73 mA each, 11.2 mV
     - 5.4 mV
   * - VSS
     - 8.7 mV
     - 0.27 um, 0.7 mV
     - 8.0 mV

The number of M8 to M9 vias over a tile (42 or 56 for VDD, 52 or 39 for VSS, by how the 8 um mesh falls on the
tile pitch) was not the cause: tiles with 56 VDD vias dropped as much as those with 42. The worst VSS point
(13.0 mV) lies outside the tile row.

Attempts
========

Each attempt rebuilt the grid of the routed Top route 3 in a copy of its database and ran the sign-off's
``ir`` check alone on it (runs rpc_top-drop-1a and 1b). The third is the flow with the chosen grid.

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - VDD
     - VSS
   * - rpc_top-signoff-4
     - 8 um M8 and M9 meshes, stacks of 8 cuts a level
     - 2.37%
     - 1.85%
   * - rpc_top-drop-1a
     - stacks over the tiles take the whole strap width (20 cuts a level)
     - 2.04%
     - 1.85%
   * - rpc_top-drop-1b
     - as 1a, and a VSS and a VDD M8 strap 1.0 um apart centred on the tiles' mid-height
     - 1.52%
     - 1.76%
   * - rpc_top-route-4a
     - as 1b, laid out by the flow (partial sign-off of ``ir``, ``slack`` and ``electrical``)
     - 1.52%
     - 1.80%
   * - rpc_top-signoff-5
     - as 1b, Top route 4 in the whole run of commit 638a2f8
     - 1.52%
     - 1.78%
   * - rpc_top-drop-1c
     - as 1b with eight cuts a level over the tiles, on Top route 4 regridded
     - 1.79%
     - 1.88%

In rpc_top-drop-1b the middle of tile 15's VDD strap lies 0.55 um from the nearest cut of a stack, and the M5
segment loses 2.6 mV of the 9.1 mV there. VSS loses 3.5 mV of 9.6 mV in the same way. The M8 pair keeps the
1.0 um spacing that the deck asks between straps wider than 1 um. ``flow/rpc_top/pdn.tcl`` places the pair from
the tile's placed outline, so that it follows the tile row.

With the tile's own drop the rail loses 0.30% + 1.52% = 1.82% on VDD and 0.30% + 1.78% = 2.08% on VSS, against
the specification's 2.5% (Tile sign-off 4 and Top sign-off 5). The tile's straps are centred in its core, so that
no cell lies more than 2.7 um from one; the tile laid out after the lane register change had dropped 0.61% and
0.70% at cells 4.7 um from the last strap (rpc_tile-route-3a).

The whole sign-off of that layout then found DRC markers at the stacks over the tiles: with 20 cuts a level their
M6 landing is 1.54 um tall where the deck allows 0.64 um (Top sign-off 5). The full-width stacks of 1a and 1b must
go back to eight cuts a level. Run rpc_top-drop-1c shows the M8 pair alone keeping the drop at 1.79% on VDD and
1.88% on VSS, 2.09% and 2.18% with the tile's; that grid has not been laid out and signed off yet.

Not checked
===========

The experiments were judged on drop alone, which let the stacks' DRC markers through to the whole sign-off.
No sparser feed than the sign-off settings' one point at each crossing of 40 um chip straps was analysed.
