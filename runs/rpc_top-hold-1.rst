=====================================
Top hold 1: the hold buffers by cause
=====================================

The routed top of Top route 3 held 18,740 hold buffers, 28% of its cells. ``make hold-buffers-top``
(``scripts/hold_buffers.py``) finds them in the routed netlist by the layout's ``holdN`` names (12,373 from the
clock tree stage and 6,367 from global routing, as the layout's logs count them), follows each chain to the
pins it starts and ends on, and sorts it by the first cause that applies. ``make hold-buffers-broken`` shows it
failing on a netlist without hold buffers and on an unparsed line.

Causes
======

.. list-table::
   :header-rows: 1

   * - Cause
     - Top route 3
     - Top route 4
   * - SRAM inputs (nearly all ``wd_in`` of the depth copies)
     - 5,804
     - 7,529
   * - Scan hops
     - 10,069
     - 595
   * - Top ports (mostly ``src_data``)
     - 678
     - 637
   * - Tile inputs from top logic
     - 0
     - 64
   * - Others (register to register)
     - 2,189
     - 4,146
   * - All, in cells and area
     - 18,740, 1,550.7 um2
     - 12,971, 1,077.1 um2
   * - Standard cells of the top, and their area
     - 66,261, 10,549.9 um2
     - 60,889, 10,182.4 um2

The scan hops were the layout's own doing. A scan hop inside one clock gate's group needed no buffer (2 of
4,480 hops on one leaf buffer, none of 1,534 under one gate), while 95% of the hops between flops whose clock
branches split within two levels of the root did. The chains were stitched by location alone, so they hopped
between gate groups at almost every flop. ``flow/rpc_top/scan_stitch.tcl`` now stitches gate by gate, in the
order of the gates' locations. On the same inputs otherwise, the clock tree and global routing stages inserted
19,884 hold buffers with the old order and 9,690 with the new one (runs rpc_top-route-4a and 4b). The chain
lengths are unchanged, and ``make scan-shift`` passes all 35 chains.

Top route 4 also repairs setup with 15 ps in hand, and its tile has a different clock tree, so its SRAM and
register-to-register counts moved as well.

What was not changed
====================

* The SRAM inputs need about 50 ps of hold at FF, and the depth copies are clocked 19 ps (FF) to 32 ps (SS)
  ahead of the registers that drive them, against the plan's 50 ps. A lead of 50 ps put the tile clock pins past
  their 410 ps limit in an earlier layout, and was not tried again. Hanging each SRAM's clock on the branch
  that drives its write gate would return more of the derate as reconvergence credit; it is untried.
* The port buffers follow from the specification's 0 ps minimum input delay and stay.
* On Top route 3, by slack arithmetic about 5,000 to 7,000 buffers were more than hold needed, because repair
  adds whole buffers to endpoints that miss by a few ps. A routed removal step was not written.

The top's power at TT, with the workload's activity, was 262.9 mW in Top sign-off 4 and 263.3 mW in Top
sign-off 5: the buffers saved are about 4% of the standard-cell area, and the setup margin of Top route 4 spent
some of it on the long paths again. The Top route 4 column comes from the census in the whole run of commit
638a2f8, after the routed ECO.
