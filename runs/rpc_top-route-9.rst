==============================================
Top route 9: the layout of the ports' reset
==============================================

The ports' reset of Top port reset 1 changed one gate of the top's netlist, but synthesis placed and named the
rest anew, so the top was placed and routed again from the floorplan with the flow of Top route 8, on the tile
of Tile route 3. The tile's layout and views are unchanged byte for byte.

The depth copies' write registers
=================================

Each lane writes its depth copy through 137 registers of the top (``write_q``, ``write_addr_q`` and
``write_data_q``), whose outputs run to the copy's pins on its north edge. The first layout of the new netlist
(rpc_top-route-9a) routed, but the placer had put most of these registers of lanes 6 and 7 behind depth copy 6,
in the pin channel of color bank 3, 20 to 40 um from the copy's pin edge, and their wires crossed the copy:

* at global route the repair inserted 3,261 buffers and still ended at -24.2 ps of setup;
* the routed slew repair found 67 nets within its margin, up to 524 ps on lane 7's write data;
* the router did not close over copy 6 (61 violations), and the stage was stopped.

Top route 8 had placed every lane's registers in its own pin channel by chance. The placement now puts each of
these registers in the row of its copy pin, 0.54 um from the pin edge, and holds them FIRM through global
placement (``flow/rpc_top/depth_writes.tcl``, sourced by the region hook); they are freed again before detailed
placement (``flow/rpc_top/depth_writes_free.tcl``), so that legalization, the clock tree and the repairs may move
them. Two other forms were tried and dropped, each judged at global route:

.. list-table::
   :header-rows: 1

   * - Run
     - Form
     - At global route
   * - rpc_top-route-9b
     - an INCLUSIVE region over each lane's pin channel
     - the legalizer kept every other cell out of the channels and moved cells by up to 124 um; HPWL +10%,
       8.3% of the die above 100% wire use, setup -64 ps
   * - rpc_top-route-9c
     - the registers FIRM through the clock tree as well
     - the tree one level deeper everywhere: the top's registers clocked at 654 to 734 ps and the tile pins at
       451 to 484 ps
   * - rpc_top-route-9
     - FIRM through global placement, freed before detailed placement
     - wire use 9.03% (9.52% on Top route 8); registers clocked at 509 to 567 ps and tile pins at 293 to 315 ps;
       setup +9.5 ps at SS, hold +5.6 ps at FF after the repair

The routed layout of rpc_top-route-9 has no router violation. The routed slew repair met 3 nets (1 sized,
2 buffered) and left setup at +21.4 ps and hold at +7.5 ps; ``make check-routed-top`` passes with +14.8 ps and
+7.46 ps. A second run of the layout from placement gave the same routed and final databases, and the whole run of
commit 1d19fe8 built the same final DEF from a fresh clone and signed it off (rpc_top-signoff-13: setup
+23.4 ps at SS, hold +7.1 ps at FF, 226.4 mW).

Clock and hold buffers
======================

``make clock-top`` on rpc_top-route-9, against rpc_top-route-8:

.. list-table::
   :header-rows: 1

   * - At SS
     - rpc_top-route-8
     - rpc_top-route-9
     - Limit
   * - Insertion delay of ``clk``
     - 609.5 ps
     - 533.6 ps
     - 650 ps
   * - Skew over the core flops
     - 64.3 ps
     - 45.3 ps
     - 120 ps
   * - Tile clock pins reached by
     - 349.7 ps
     - 294.6 ps
     - 410 ps

The tree reaches the latest core flop 75.9 ps earlier than on rpc_top-route-8; the cause was not traced. The
skew at FF is 35.9 ps. ``make hold-buffers-top`` counts 7,116 hold buffers (7,671 on
rpc_top-route-8), 4,772 of them on SRAM inputs (3,958), 882 at the top's ports (722) and 367 on scan hops
(507). The write registers now stand a short wire from their copies' pins, whose inputs need 50 ps of hold,
so more of that hold comes from buffers. This is read from the counts and was not traced path by path.

Not done
========

The DRC draws restart with this layout: the default draw of each sign-off and the further seeds listed in
``runs/runs.csv``. Route 8's windows do not carry over.
