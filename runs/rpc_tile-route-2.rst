==================================================================
Tile route 2: the outline at 68% routed, clock root and scan gates
==================================================================

The whole sign-off of Tile route 1 put the routed tile at 74.7%, against the planned 68%. The outline had been
sized at 68% after the scan swap, and the clock tree, 857 hold cells and resizing took the rest. The outline is
now sized from that routed area with ``scripts/tile_outline.py --routed``: 2,005.6 um2 of cells and taps need
2,950 um2 of core at 68%, which at 1:4 on the placement grid gives 27.864 x 111.51 um in place of
26.568 x 106.38 um. The tile was then taken from its floorplan to its GDS with ``make final-tile``, at eight
layout threads, three times, once for each of the faults below.

Clock root
==========

On the larger outline the tree builder's tree reached the flops in 177.0 to 192.5 ps at SS, under the tile's
window of 180 to 240 ps, because the flops stand further apart and the builder used fewer levels. The repair
after the tree now puts one BUFx4 beside the ``clk`` pin, ahead of the tree's root
(``flow/rpc_tile/cts_repair.tcl``). A first try with two buffers gave 240.2 to 256.2 ps, over the window.

Clock gates in the shift
========================

The scan shift simulation of the flat block (``make scan-shift``) found every chain on ``clk`` unknown at its
``scan_out``. The clock gates that synthesis infers have their test enable tied low, so a gate whose functional
enable is low holds its flops still during the shift. The scan swap now ties every clock gate's ``SE`` to
``scan_en`` and removes the tie cells that are left without a load (``flow/rpc_tile/scan_swap.tcl``, and the same
in the top's). The tile has 36 clock gates.

Lane register
=============

The flat timing comparison (``make flat-timing``) found the tile's one timing view up to 77 ps pessimistic on
the credit bits and the setup chain's valid, because each instance ties ``lane_id`` to its own constant and
flat timing drops different paths of the lane compare in each copy. The tile now registers ``lane_id`` after
the pin, as it does ``rst_n``, so every copy times the same logic (``rtl/rpc_tile.sv``). This is four more
flops.

Result
======

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile route 1
     - Tile route 2
   * - Outline
     - 26.568 x 106.38 um
     - 27.864 x 111.51 um
   * - Utilization after the scan swap, placed, routed
     - 68.2%, not recorded, 74.7%
     - 62.3%, 64.9%, 68%
   * - Clock latency at SS, skew (project's clock check)
     - 208.9 to 222.0 ps, 13.1 ps
     - 215.7 to 225.2 ps, 9.5 ps
   * - Clock latency at FF, skew
     - 13.8 ps of skew
     - 118.4 to 127.6 ps, 9.1 ps
   * - Final setup slack at SS, hold slack at FF (flow)
     - 12.8 ps, 6.0 ps
     - 10.4 ps, 5.7 ps
   * - Flops, all on the two chains
     - 2,955
     - 2,959
   * - SLVT share, placed
     - 9.9%
     - 10.5%
   * - Router violations, overflow
     - 0, 0
     - 0, 0

The whole sign-off of this layout is Tile sign-off 3.
