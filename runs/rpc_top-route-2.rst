=====================================================
Top route 2: the wider strip, the core reset region
=====================================================

The top was laid out again around the tile of Tile route 2 (27.864 x 111.51 um), with ``make final-top`` at
eight layout threads. The strip grows to 743.904 x 212.49 um, which keeps 3.5:1 on the 0.432 um grid of the
sites and the M4 tracks. The tile row, the memory row and the channels follow from the tile's size as before
(``doc/floorplan.rst``).

Three inputs changed besides the outline. The layout constraints now time ``scan_in`` of the top's two core
chains, which the functional constraints cut, so that hold repair covers the first flop of each chain (Top
sign-off 1 missed shift hold there by 67.6 ps). The tile instances take the general derate, because the flat
timing comparison found that the tile views carry the derates in their check arcs only. The scan swap ties every
clock gate's test enable to ``scan_en``.

Core reset
==========

The first placement on the new outline (rpc_top-place-2a) missed by 71.8 ps on the recovery checks of the core
reset's stretcher copies. The placer had put the reset synchronizer at the south edge near ``rst_n``, and the
synchronizer's output crossed the memory row and half the strip to the copies of the east lanes through 22
buffers:

.. code-block:: text

   Startpoint: u_core_reset.u_sync.rst_n$_DFF_PN0_
   Endpoint: u_core_reset.rst_n[4]$_DFF_PN0_ (recovery check against rising-edge clock clk)
          2.5  779.3 ^ u_core_reset.rst_n[4]$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_R)
               -71.8   slack (VIOLATED)

A new placement hook (``flow/rpc_top/regions.tcl``) keeps the synchronizer, the stretcher's counter and its
five output copies in a 30 um region in the middle of the top-logic channel. The recovery paths then pass with
528.7 ps, and each copy reaches its own region through a whole cycle. The configuration reset stays in the west
region.

Result
======

.. list-table::
   :header-rows: 1

   * - Figure
     - Top route 1
     - Top route 2
   * - Die
     - 725.76 x 207.36 um
     - 743.904 x 212.49 um
   * - Placed worst slack at SS, ideal clocks
     - +15.9 ps
     - -49.5 ps, on source data inputs, mended by the repair after the tree
   * - Tile clock pins at SS (tree builder's estimate)
     - 371 to 388 ps
     - 322.8 to 345.9 ps
   * - Hold buffers after the tree and after global routing
     - 12,219 and about 5,900
     - 12,373 and 6,367
   * - Global route
     - overflow 4
     - 2 edges, cleared by the detailed router
   * - Final setup slack at SS, hold slack at FF (flow)
     - 27.9 ps, 3.6 ps
     - 20.1 ps, 3.2 ps
   * - Router violations
     - 0
     - 0
   * - Standard cells
     - 66,047
     - 66,296

The worst setup path after global routing is the enable of the dispatch row's clock gate
(``u_dispatch.u_row_gate.u_icg/ENA``, 16.1 ps at SS), whose gate stands early in its branch of the tree.

On this layout the project's checks read as follows. The scan shift simulation passed all 35 chains. The clock
check of the flat block read an insertion delay of 570.6 ps at SS (650 ps allowed), 68.6 ps of skew over the
62,882 core flops at SS and 45.0 ps at FF (120 ps), and tile clock pins by 312.7 ps at SS (410 ps). The depth
copies lead their tile's flops by 25.5 ps at SS on the mean, and 16.5 ps at FF. Flat timing agreed with the
tile views within 10 ps at FF, and differed by more than 10 ps on 102 slacks at SS and 4 at TT, all on the
result chain between neighbouring tiles (Flat timing 1).
