=======================================
Top power 1: where the top's power goes
=======================================

Top sign-off 8, the whole run of commit bda10db that release 1.1 rests on, gave the top 262.4 mW at TT on the
testbench's workload run. ``scripts/power_breakdown.py`` splits that figure by place and kind. It reads the
sign-off's power table of every instance (``power/instances.tsv``), the power figures of the top's and the tile's
reports, the workload's activity of every pin (``activity/activity.tcl``), the two SRAM Liberty views that the
power step read, the macro allowances of the top's limits and the routed netlist. The hold buffers are sorted
by cause with the functions of the hold buffer census (Top hold 1). The script was run once on the build folder
of that whole run, from the checkout, and took 17 seconds:

.. code-block:: text

   L=$FLOW_HOME/platforms/asap7/lef
   python3 scripts/power_breakdown.py build/rpc_top/final.v \
     --lef $L/asap7_tech_1x_201209.lef --lef $L/asap7sc7p5t_28_R_1x_220121a.lef \
     --lef $L/asap7sc7p5t_28_L_1x_220121a.lef --lef $L/asap7sc7p5t_28_SL_1x_220121a.lef \
     --lef $L/fakeram_256x128.lef --lef $L/fakeram7_256x32.lef --lef build/rpc_tile/rpc_tile.lef \
     --instances build/signoff-top/power/instances.tsv \
     --report build/signoff-top/report.json --tile-report build/signoff-tile/report.json \
     --activity build/signoff-top/activity/activity.tcl \
     --liberty build/signoff-top/power/macro0.lib --liberty build/signoff-top/power/macro1.lib \
     --limits signoff/rpc_top.limits.toml

Every one of the table's 281,854 rows was placed, and no instance was left unclassified. Of the cells that
belong to no unit by name, 1,005 (0.12 mW) could not be given to one unit, because they drive several units, or
drive only tiles and ports and are driven by several units. They stand in rows of their own.

.. code-block:: text

   check: internal + switching + leakage of the report, against the table's sum: 119.931 and 119.931 mW
   check: clock + sequential + combinational of the report, against the table's standard cells: 23.304 and 23.304 mW
   check: macro of the report, against SRAM Liberty power and every allowance: 239.121 and 239.121 mW
   check: power_mw of the report, against the table's sum and every allowance: 262.425 and 262.425 mW
   check: the rows add up to 262.425 mW, the report's power_mw is 262.425 mW, difference 0.0000 mW (at most 0.01 mW)

What the total counts
=====================

The sign-off adds an allowance to every macro instance on top of whatever its Liberty view gives. For the SRAMs
the allowance comes from ``[power.macro_mw]`` of the limits (3.0 mW for each fakeram_256x128 and 1.5 mW for each
fakeram7_256x32). For the hardened tile it is the power of the tile's own sign-off, 5.1559 mW in Tile sign-off 6,
and the tile instances stand in the power table with 0 mW. The report's internal, switching and leakage figures
cover the power table alone, and the allowances appear only in macro_power_mw and power_mw.

.. list-table:: What power_mw of Top sign-off 8 is made of
   :header-rows: 1

   * - Part
     - mW
   * - Standard cells of the top, Liberty power
     - 23.30
   * - SRAMs, Liberty power of their views
     - 96.63
   * - SRAMs, allowance (16 x 3.0 + 8 x 1.5)
     - 60.00
   * - Tiles, allowance (16 x 5.1559)
     - 82.49
   * - Total, the report's power_mw
     - 262.43

The SRAMs' Liberty power and their allowance are therefore both counted. They are two estimates of the same
macros, and together they make 156.63 mW of the 262.43 mW. The views alone give more than the allowance, because
their clock pin takes 3.79 mW a macro against an allowance of 3.0 mW for a depth copy and 1.5 mW for a color
bank.

.. list-table:: The report's own split
   :header-rows: 1

   * - Figure
     - mW
     - Made of
   * - internal
     - 104.75
     - SRAM clock pins 91.06, other SRAM pins 0.21, standard cells 13.48
   * - switching
     - 12.01
     - standard cells 9.75, SRAM outputs 2.27
   * - leakage
     - 3.17
     - SRAMs 3.09, standard cells 0.08
   * - clock
     - 7.66
     - clock buffers and clock gates
   * - sequential
     - 7.86
     - registers
   * - combinational
     - 7.78
     - logic, repair buffers and hold buffers
   * - macro
     - 239.12
     - SRAM views 96.63, SRAM allowance 60.00, tile allowance 82.49
   * - power_mw
     - 262.43
     - internal, switching and leakage, plus 142.49 of allowances

SRAMs
=====

Both fakeram views charge 1.345 pJ for each transition of ``clk``, with no ``when`` condition on ``ce_in``. At
1.41 GHz every macro therefore spends 3.79 mW on its clock pin whether it is enabled or not, while ``ce_in`` is
high for 0.62 of the workload. The views also give 0.013 pJ for each transition of ``addr_in`` and ``wd_in``, but
the sign-off's table leaves those bus pins out: each macro's internal power equals its clock pin plus ``ce_in``
and ``we_in`` to within 0.01 mW. At the views' energy the buses would add 2.31 mW to the depth copies and
0.49 mW to the color banks.

.. list-table:: SRAMs by kind, Top sign-off 8 (mW, estimates)
   :header-rows: 1

   * - Kind
     - Clock pin
     - Other pins
     - Outputs
     - Leakage
     - Liberty
     - Allowance
     - ``ce_in`` duty
     - Clock pin while ``ce_in`` is low
   * - 16 depth copies (fakeram_256x128)
     - 60.71
     - 0.11
     - 2.09
     - 2.06
     - 64.97
     - 48.00
     - 0.621
     - 23.02
   * - 8 color banks (fakeram7_256x32)
     - 30.35
     - 0.09
     - 0.17
     - 1.03
     - 31.65
     - 12.00
     - 0.616
     - 11.66

By place and kind
=================

Registers, clock gates and named logic take the unit of their instance name. The synthesized cells and repair
buffers that carry no unit name take the unit of the registers, macros and gates that they drive, looking
through other such cells and hold buffers. Where they drive only tiles or ports, they take the unit that drives
them. Clock buffers are found by following the nets of ``clk`` and ``cfg_clk`` through buffers and the clock
gates' GCLK outputs.

.. list-table:: Power of the top by place and kind, Top sign-off 8
   :header-rows: 1

   * - Group
     - Row
     - Cells
     - mW
   * - Tiles (82.49)
     - rpc_tile in the power table
     - 16
     - 0.00
   * -
     - rpc_tile, allowance
     -
     - 82.49
   * - Depth copies (112.97)
     - fakeram_256x128, Liberty power
     - 16
     - 64.97
   * -
     - fakeram_256x128, allowance
     -
     - 48.00
   * - Color banks (43.65)
     - fakeram7_256x32, Liberty power
     - 8
     - 31.65
   * -
     - fakeram7_256x32, allowance
     -
     - 12.00
   * - Clock (7.66)
     - ``clk`` buffers above the clock gates
     - 419
     - 5.60
   * -
     - ``clk`` buffers below the clock gates
     - 1,611
     - 1.76
   * -
     - clock gates (ICG)
     - 323
     - 0.26
   * -
     - ``cfg_clk`` buffers
     - 24
     - 0.04
   * - Registers (7.86)
     - u_xbar (crossbar)
     - 5,162
     - 4.41
   * -
     - u_fill (fill broadcast)
     - 829
     - 0.36
   * -
     - u_dispatch
     - 2,053
     - 0.59
   * -
     - u_rob (reorder buffer)
     - 4,571
     - 0.87
   * -
     - u_source (source stream)
     - 446
     - 0.46
   * -
     - g_lane[*].u_depth_port
     - 2,208
     - 0.86
   * -
     - u_band
     - 62
     - 0.06
   * -
     - u_frame
     - 135
     - 0.09
   * -
     - u_config
     - 137
     - 0.03
   * -
     - reset synchronizers and tree
     - 78
     - 0.13
   * - Hold buffers (0.89)
     - SRAM inputs
     - 6,327
     - 0.35
   * -
     - scan hops
     - 716
     - 0.07
   * -
     - top ports
     - 661
     - 0.11
   * -
     - tile chain hops, tile inputs from top logic
     - 0
     - 0.00
   * -
     - others
     - 3,593
     - 0.36
   * - Logic (2.97)
     - u_xbar (crossbar)
     - 12,695
     - 2.31
   * -
     - u_fill (fill broadcast)
     - 423
     - 0.04
   * -
     - u_dispatch
     - 2,455
     - 0.07
   * -
     - u_rob (reorder buffer)
     - 3,180
     - 0.08
   * -
     - u_source (source stream)
     - 220
     - 0.03
   * -
     - g_lane[*].u_depth_port
     - 2,932
     - 0.37
   * -
     - u_band, u_frame, u_config, reset
     - 782
     - 0.02
   * -
     - several units, or none
     - 262
     - 0.05
   * - Repair buffers outside the units, by the unit they serve (3.92)
     - u_xbar (crossbar)
     - 2,862
     - 2.59
   * -
     - u_fill (fill broadcast)
     - 430
     - 0.20
   * -
     - u_dispatch
     - 312
     - 0.12
   * -
     - u_rob (reorder buffer)
     - 720
     - 0.32
   * -
     - u_source (source stream)
     - 291
     - 0.25
   * -
     - g_lane[*].u_depth_port
     - 926
     - 0.37
   * -
     - u_band, u_frame, u_config, reset
     - 117
     - 0.01
   * -
     - several units, or none
     - 743
     - 0.06
   * - Rest (0.00)
     - tie cells
     - 127
     - 0.00
   * -
     - filler, decap and tap cells
     - 222,982
     - 0.00
   * - All
     -
     - 281,854
     - 262.43

The SRAMs and the tiles take 239.12 mW, 91% of the total, and the top's own cells 23.30 mW. The crossbar is the
largest unit of the top: 4.41 mW in registers, 2.31 mW in logic and 2.59 mW in the repair buffers that serve it,
9.31 mW in all, or 40% of the top's standard-cell power. The script prints the logic and repair buffers of u_band,
u_frame, u_config and the reset logic row by row. They are merged above, since together they take 0.02 mW and
0.01 mW.

Clock
=====

``clk`` has 2.821e9 transitions a second at its port and clocks 15,538 registers, 16 tiles and 24 SRAMs.
``cfg_clk`` clocks 143 registers for 0.04 mW of buffers and 0.03 mW of registers. For each register the script
estimates the power of its clock pin from an energy for each clock transition, calibrated on the 330 registers
of which no pin but the clock toggles in the workload (0.613 fJ in the median). It then counts the part spent on
edges at which the register's output keeps its value ("data holds" below). That is what an ideal gate, opened
only when the register changes, would save, before the gate's own power.

.. list-table:: ``clk``: clock gates and the registers they drive (mW, largest clocking while data holds first)
   :header-rows: 1

   * - Group
     - Gates
     - Registers
     - Clocked
     - Gate and tree below it
     - Registers
     - Clock pins
     - Data holds
   * - All registers under clock gates
     - 322
     - 14,081
     -
     - 2.02
     - 4.83
     - 2.52
     - 1.69
   * - All registers without a clock gate
     - 0
     - 1,457
     - 1.000
     - 0.00
     - 3.00
     - 2.60
     - 2.34
   * - no gate, u_xbar
     - 0
     - 895
     - 1.000
     - 0.00
     - 1.94
     - 1.62
     - 1.44
   * - g_lane[*].u_depth_port.u_write_gate
     - 16
     - 2,176
     - 0.138
     - 0.28
     - 0.79
     - 0.52
     - 0.34
   * - no gate, u_rob
     - 0
     - 150
     - 1.000
     - 0.00
     - 0.26
     - 0.25
     - 0.25
   * - no gate, u_source
     - 0
     - 145
     - 1.000
     - 0.00
     - 0.30
     - 0.25
     - 0.21
   * - u_xbar.g_write[*].u_gate
     - 3
     - 411
     - 0.276
     - 0.17
     - 0.29
     - 0.20
     - 0.15
   * - u_xbar.g_root[*].u_gate
     - 2
     - 256
     - 0.554
     - 0.23
     - 0.41
     - 0.25
     - 0.15
   * - u_dispatch.u_job_gate
     - 1
     - 169
     - 0.483
     - 0.08
     - 0.15
     - 0.14
     - 0.13
   * - u_xbar.g_form[*].u_taps.u_gate
     - 2
     - 256
     - 0.483
     - 0.15
     - 0.36
     - 0.21
     - 0.13
   * - u_fill.g_group[*].u_gate
     - 4
     - 544
     - 0.138
     - 0.08
     - 0.20
     - 0.13
     - 0.09
   * - gates that synthesis inferred in u_xbar
     - 35
     - 160
     - 0.456
     - 0.12
     - 0.25
     - 0.13
     - 0.08
   * - u_rob.g_entry[*].u_gate
     - 128
     - 4,096
     - 0.004
     - 0.08
     - 0.50
     - 0.03
     - 0.02

"Clocked" is the gated clock's transitions over those of the root, the mean over a group's gates (the script
prints the range as well, and all 39 groups of ``clk``). Most gates pass few edges. The 128 reorder-buffer entries
pass 0.4% of them, the header slots 0.1%, the crossbar's return stages about 6%. The depth ports' write gates
pass 13.8%, which is the fill's write rate, and the registers below them still keep their value on about two
thirds of those edges. The registers without a gate are the largest single source of clocking while data holds.
The biggest groups are the crossbar's request address registers (``u_xbar.g_request[*].u_request.addr_q``, 352
registers, 0.55 mW while data holds), the allocator's ``apart_q`` and ``ahead_q`` (0.27 and 0.19 mW), the reorder
buffer's ``valid_q`` (0.21 mW) and the source beat register ``u_source.beat_data_q`` (0.19 mW).

Of the 5.60 mW of ``clk`` buffers above the gates, 1.59 mW drive only ungated registers, 1.49 mW only clock
gates and 0.67 mW only SRAM clock pins. The rest drive a mix.

Against the specification
=========================

The specification's table "Power by region" (section Power grid and IR drop) planned about 200 mW. The tile row
is lower than planned and every other region higher. The SRAM rows there hold the allowance alone, while the
sign-off counts the views as well.

.. list-table:: "Power by region" against Top sign-off 8 and Tile sign-off 6
   :header-rows: 1

   * - Region
     - Specification
     - Measured
   * - Tile row
     - about 126 mW, 7.9 mW per tile
     - 82.49 mW, 5.16 mW per tile
   * - Top logic
     - about 14 mW
     - 23.30 mW (clock network 7.66, registers 7.86, logic 2.97, repair buffers 3.92, hold buffers 0.89)
   * - Depth copies
     - 16 x 3 mW = 48 mW
     - 112.97 mW (views 64.97, allowance 48.00), estimate
   * - Color banks
     - 8 x 1.5 mW = 12 mW
     - 43.65 mW (views 31.65, allowance 12.00), estimate
   * - Whole strip
     - about 200 mW
     - 262.43 mW, of which 156.63 mW rests on the SRAM views and allowance

The static drop of Top sign-off 8 (1.79% on VDD and 1.88% on VSS, against 2.0%) was computed at the workload's
power of the same run, not at the plan's 200 mW.

Where power can be recovered
============================

The sizes below are what each cause costs in Top sign-off 8, not savings that were tried.

.. list-table:: Causes and their size
   :header-rows: 1

   * - Cause
     - mW
     - Note
   * - SRAM clock pins while ``ce_in`` is low
     - 34.69
     - 23.02 in the depth copies and 11.66 in the color banks. A clock gate on each macro, enabled with its
       ``ce_in``, would remove this in the views' terms, but it would stand in the clock path of depth copies
       that are clocked ahead of the tiles, and their lead must be kept. The figure rests on the views, whose
       clock energy takes no account of the enable, so it is an estimate.
   * - Clock network of the top
     - 7.66
     - 5.60 mW of ``clk`` buffers above the gates, 1.76 mW below them, 0.26 mW in the 323 gates.
   * - Registers without a clock gate, clocked while data holds
     - 2.37
     - 1,457 ``clk`` and 107 ``cfg_clk`` registers. An upper bound for ideal gating, before the gates' own
       power. The buffers that feed only these registers take another 1.59 mW.
   * - Registers under clock gates, clocked while data holds
     - 1.69
     - 0.34 mW of it below the depth ports' write gates.
   * - Hold buffers
     - 0.89
     - 0.35 mW on SRAM inputs, 0.36 mW register to register, 0.11 mW at the ports, 0.07 mW on scan hops. They
       cost area more than power.

The 60 mW of SRAM allowance is not a power that the design can recover. It is a second estimate of the SRAMs,
and what the total should count is a question for the estimate and its limit.

What was not measured
=====================

* Glitch power. The activity comes from a simulation without cell delays, as the sign-off's report notes.
* The SRAMs' real power. Their figures rest on abstract views and on the allowance, so they are estimates, and
  the power of their address and write-data pins (2.79 mW at the views' energy) is left out by the sign-off.
* The inside of the tile. Each tile counts with the total of its own run. The report of Tile sign-off 6 splits
  its 5.156 mW into 1.22 mW of clock network, 2.87 mW of registers and 1.07 mW of logic (0.02 mW of it leakage).
  The script reads only the total.
* Other corners, modes and workloads. The table is the sign-off's, at TT in ``func`` on the workload run.
* The clock pin estimates. The energy of a clock edge was calibrated on idle registers and capped at each
  register's own internal power, so the clock pin and data holds figures are estimates, and no gate was added or
  timed.

A bad input
===========

The script fails on a power table with a row cut short. A copy of ``instances.tsv`` in which the row of
``g_lane[3].u_depth_port.u_ram.u_macro`` lacks its leakage and total was given as ``--instances``, with the
other arguments as above:

.. code-block:: text

   $ python3 scripts/power_breakdown.py build/rpc_top/final.v ... --instances build/power_broken/instances.tsv ...
   power breakdown: reading build/power_broken/instances.tsv
   FAIL build/power_broken/instances.tsv:249217: unparsed row: g_lane[3].u_depth_port.u_ram.u_macro	fakeram_256x128	0.0038011488504707813	0.00011872078175656497
   exit 1

A second copy, in which that row's internal and total power were each raised by 1 mW, failed at the first sum
check:

.. code-block:: text

   FAIL internal + switching + leakage of the report, against the table's sum: 119.931 mW in the report, 120.931 mW here
   exit 1
