===================================================
Top route 5: eight cuts over the tiles, ECO budgets
===================================================

Top route 5 is the top laid out on Tile route 3 with the stacks over the tiles cut back to eight cuts a level,
which Top sign-off 5 called for. Its runs are rpc_top-route-5a and 5b in ``runs/runs.csv``. The layout of 5b is
the one that the whole runs of commits 1d8146f and b513d89 rebuilt from an empty build folder: their final DEF
is byte for byte the same, and ``strmcmp`` found no difference between their GDS files. The whole run of b513d89
was cut off during the top's sign-off, so it gave no verdict at the top.

Stacks over the tiles
=====================

``flow/rpc_top/pdn.tcl`` now gives the tile grid's M5-to-M8 stacks ``-max_rows 8``, as in the core grid, and
keeps the M8 pair on the tiles' mid-height. The M6 landing is 0.6 um tall again. Top drop 1 had measured
1.79% on VDD and 1.88% on VSS for this grid on the layout of Top route 4 (rpc_top-drop-1c), and the whole run
of this layout read the same:

.. code-block:: text

   drop/VDD  1.7923 % (at most 2), 12.5 mV at g_lane[15].u_tile (728.64, 155.362)
   drop/VSS  1.8771 % (at most 2), 13.1 mV at g_lane[15].u_tile (728.448, 155.348)

With the tile's 0.30% the rails drop 2.09% and 2.18%, against the specification's 2.5%.

Port budgets in the routed ECO
==============================

The first layout with this grid (5a) passed the routed ECO at +10.2 ps setup, and sign-off's slack check then
missed setup by 2.9 ps at SS on the path from ``disp_stall`` to ``u_frame.stall``. The path carries four hold
buffers, and its capture flop is clocked 84 ps before the register that the port budget counts from:

.. code-block:: text

   0.5686 ^ u_xbar.g_bank[0].u_bank.wdata_q[18]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   0.9586 v input external delay
   1.1560 v u_frame.stall$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
   1.1943 ^ u_frame.stall$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  -0.0029   slack (VIOLATED)

Port budgets count from the register nearest the mean clock arrival, and that register is chosen once, when
the constraints are read. ``flow/eco_slew.tcl`` read them before its first extraction, so the choice was made
on unextracted wires. The ECO now extracts the routed wires first and reads the constraints after. On the
same routed database (5b) the ECO then read +16.3 ps, and sign-off's slack check +14.6 ps:

.. list-table::
   :header-rows: 1

   * - Run
     - ECO, setup and hold
     - Sign-off, setup at SS and hold at FF
   * - rpc_top-route-5a
     - +10.2 ps, +5.5 ps
     - -2.9 ps, not read
   * - rpc_top-route-5b
     - +16.3 ps, +5.5 ps
     - +14.6 ps, +5.5 ps

The slew rounds buffered 19 nets in the first round and none in the second. Which register the ECO chose before
and after was not printed, because the constraint reader of the router does not report it, so the cause rests on
the gap closing from 13.1 ps to 1.7 ps.

DRC
===

The whole run of commit 1d8146f (Top sign-off 6) drew the same 330 windows as Top sign-off 5 and found no
marker outside the kit's stock rules. It failed only on the two pending rows of the old stacks, under which
nothing failed any more. They were removed in commit b513d89; the next whole run is Top sign-off 7, whose
record also holds the further draws.
