=========================================
Top route 8: the layout of the mended top
=========================================

The mended reset and status logic (Top reset and status 1) changed the top's netlist in a few units only, but
the top was placed and routed again from the floorplan with the flow of release 1.2, on release 1.2's tile. The
tile's layout and views are those of release 1.1 byte for byte.

The routed slew repair
======================

The first layout of the mended netlist (rpc_top-route-8a, before the ports' early reset) routed clean and met
setup at global route, but ended the routed slew repair at -149.0 ps of setup. The repair had buffered 43 nets
in its first round, most of them on the crossbar's write data to the color banks and driven by INVx1 or INVx2
cells. In its third round it buffered one of them again halfway behind the inverter. The legalizer put that
buffer 11 um from its place, in the crowded rows beside the SRAMs, and the router took the inverter's net over
149 um for a distance of 20 um::

  eco_slew_3_033526/A                   300.0  600.5 -300.5 (VIOLATED)
  _059769_/Y                            300.0  578.6 -278.6 (VIOLATED)
  worst slack max -149.0

A buffer behind a weak driver leaves the driver's own stretch near the limit. Where the driver of a net within
the margin is an x1 or x2 inverter or buffer, the repair now swaps it for the x4 cell of the same kind and
flavor and routes its nets again (``flow/eco_slew.tcl``).

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Sized, buffered
     - Setup at the end of the repair
     - Hold
   * - rpc_top-route-8a
     - first mended netlist
     - 0, 56
     - -149.0 ps
     - +5.3 ps
   * - rpc_top-route-8b
     - the same
     - 34, 19
     - +15.1 ps
     - +5.3 ps
   * - rpc_top-route-8
     - final RTL, ports' early reset
     - 4, 9
     - +20.9 ps
     - +6.0 ps

Sign-off on rpc_top-route-8b (rpc_top-signoff-11a) passed timing, drop and DRC, with the testbench still being
changed. rpc_top-route-8 is the layout of the whole run.

Clock and hold buffers
======================

``make clock-top`` on rpc_top-route-8, against release 1.2 on rpc_top-route-6:

.. list-table::
   :header-rows: 1

   * - At SS
     - rpc_top-route-6
     - rpc_top-route-8
     - Limit
   * - Insertion delay of ``clk``
     - 559.8 ps
     - 609.5 ps
     - 650 ps
   * - Skew over the core flops
     - 54.3 ps
     - 64.3 ps
     - 120 ps
   * - Tile clock pins reached by
     - 316.8 ps
     - 349.7 ps
     - 410 ps

The tree on this placement is about 50 ps later than on release 1.2's and keeps 40.5 ps under the insertion
limit, where Top clock 2 aimed at 25 ps. ``make hold-buffers-top`` counts 7,671 hold buffers (5,500 on
rpc_top-route-6), 3,958 of them on SRAM inputs, 722 at the top's ports and 507 on scan hops.

Not done
========

The new layout's DRC draws restart with this layout: the default draw of each sign-off, and the further seeds
listed in ``runs/runs.csv``. The release layout's 876 windows do not carry over.
