==============
Timing Budgets
==============

Bridleway-RPC is timed at the slow corner (SS, 0.63 V, 100 C) with the core clock ``clk`` at 709 ps and the
configuration clock ``cfg_clk`` at 4 ns. Every port of both levels has a budget, which is the delay outside the
level. For an input it is the latest arrival at the pin, and for an output it is the time that the logic outside
needs after the pin. Budgets count from the mean clock arrival at the level's own registers, so the constraints
give each delay with ``at_mean_arrival`` and stay right once the clock tree is built. The minimum delay of every
port is 0.

The constraints of both levels share these settings.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
   * - Uncertainty
     - 21 ps for setup, 10 ps for hold, in every mode
   * - Derate
     - 0.95 early and 1.05 late on cells and wires, 0.90 and 1.10 on the SRAMs, whose views are typical only
   * - Port driver
     - ``BUFx4_ASAP7_75t_R``, on clock inputs too
   * - Output load
     - 5 fF
   * - Scan shift
     - both clocks at 10 ns, every port at 40% of the period (4000 ps)

The SDC files are in ps and fF. You find the functional budgets of each level in ``constraints/LEVEL.ports.sdc``,
which the functional mode and the layout both read, and the shift budgets in ``constraints/LEVEL.shift.sdc``.

Top ports
=========

The top's budgets are the specification's. Each applies to inputs and outputs of its interface alike.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
   * - ``src_valid``, ``src_type``, ``src_data``, ``src_ready``
     - ``clk``
     - 320 ps
   * - ``out_valid``, ``out_data``, ``out_ready``
     - ``clk``
     - 285 ps
   * - ``disp_frame_start``, ``disp_stall``
     - ``clk``
     - 390 ps
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``
     - ``cfg_clk``
     - 2000 ps

``rst_n`` and ``cfg_rst_n`` are asynchronous to their clocks. Each reaches only the first stage of its reset
synchronizer, which takes both its fall and its rise, so it has no budget. Its path is bounded by a maximum delay
of one period of the synchronizer's clock (709 ps and 4000 ps), taken without clock latency, and it has no hold
check. The same bound of 709 ps holds every path between ``clk`` and ``cfg_clk``. These paths are the snapshot and
status handshakes, whose request and acknowledge enter two-flop synchronizers, and the snapshot and status words,
which the receiving side loads only after its synchronizer has seen the handshake. The bound keeps each word
settled before the synchronized handshake can load it.

In functional mode ``scan_en`` is held low by case analysis. No path then starts at a ``scan_in`` port, which gets
40% of its clock's period (284 ps, and 1600 ps for the configuration chain on ``cfg_clk``), and the paths into the
``scan_out`` ports are cut because they carry no data. In shift mode the last chain, which holds the configuration
flops, and the register port count from ``cfg_clk``, and every other port from ``clk``.

Tile ports
==========

A tile port sits on one path between a register inside the tile and a register or an SRAM outside it. The tile's
budget splits the cycle on that path. You first estimate the delay on each side of the pin at SS with the late
derate. The cycle left for the path is the period less the setup uncertainty, 688 ps. Each side then gets its own
estimate and half of what remains, and the budget is the outside's share, rounded to 5 ps.

The estimates use these figures.

.. list-table::
   :header-rows: 1

   * - Item
     - Delay
   * - Clock to ``QN`` of a scan flop (``SDFHx2``, RVT, a few fF)
     - 125 ps
   * - Setup of a scan flop at ``D``
     - 35 ps
   * - Port or repeater buffer (``BUFx4`` class, 10 fF)
     - 60 ps
   * - One gate of control logic (RVT)
     - 55 ps
   * - Clock of a port register away from the mean, the most that sign-off allows on ASAP7
     - 30 ps
   * - Skew between the mean arrivals of neighbouring tiles, or of a tile and the top logic beside it
     - 30 ps
   * - Wire of up to 20 um, 60 um and 80 um
     - 5 ps, 15 ps and 20 ps
   * - Depth copy clock to data (218 ps typical, with the 10% derate)
     - 240 ps
   * - Depth copy setup (50 ps, with the 10% derate)
     - 55 ps
   * - Lead of the depth copy's clock over the tile flops
     - 50 ps

The tile's side always includes the port buffer that the layout puts on every pin and the 30 ps offset of the
port register's clock.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Tile side
     - Outside
     - Left to share
     - Budget
   * - ``setup_in_*``, ``result_in_*``
     - in
     - 130 ps
     - 372 ps
     - 186 ps
     - 465 ps
   * - ``setup_out_*``, ``result_out_*``
     - out
     - 340 ps
     - 162 ps
     - 186 ps
     - 255 ps
   * - ``depth_rd``, ``depth_addr``
     - out
     - 235 ps
     - 245 ps
     - 208 ps
     - 350 ps
   * - ``depth_rvalid``, ``depth_rdata``
     - in
     - 130 ps
     - 205 ps
     - 353 ps
     - 380 ps
   * - ``color_req_valid``, ``color_req_addr``
     - out
     - 235 ps
     - 240 ps
     - 213 ps
     - 345 ps
   * - ``color_req_ready``
     - in
     - 345 ps
     - 220 ps
     - 123 ps
     - 280 ps
   * - ``color_rsp_valid``, ``color_rsp_data``, ``rst_n``
     - in
     - 130 ps
     - 235 ps
     - 323 ps
     - 395 ps
   * - ``lane_id``
     - in
     - 130 ps
     - 0 ps
     - 558 ps
     - 65 ps

Chain hops
----------

Each chain has one register per tile, right after the input pins. The setup chain's register stands at the
west edge and the result chain's at the east edge. Each register drives the chain's output pins at the far edge
of the same tile, through the lane compare on the setup chain's valid bit, or through the 2:1 slot mux and the
credit OR on the result chain. The slot mux's select fans out to every bit of the chain, so it takes a buffer,
and either way the outputs leave through two gates.

A hop therefore runs from the chain register of tile i, through its two gates and across the tile (about 27 um),
over a channel of at most 10 um, to the input pin and the chain register of tile i + 1. Both ends are the same
tile, so one hop contains the launch side of one tile (clock offset, clock to ``QN``, two gates, 15 ps of wire and
the port buffer, 340 ps), the channel and the skew between the two tiles (2 ps and 30 ps), and the capture side
of the other (port buffer, wire, setup and clock offset, 130 ps). That leaves 186 ps of the 688 ps, and each tile
gets 93 ps of it. An input budget of 465 ps and an output budget of 255 ps add up to the cycle plus the channel
and the skew, so two tiles that each meet their own budgets meet the hop.

Depth port
----------

The depth port closes the search loop, so neither side may add a register. The address and read strobe leave the
tile's address register through at most one buffer, 235 ps with up to 20 um of wire to the south edge. Outside,
the top's 2:1 port mux, a buffer and about 80 um of wire to the SRAM's address pins take 140 ps, and the SRAM's
setup and its clock lead take 105 ps more. The output budget is therefore 350 ps. The read strobe also enables
the SRAM's clock gate, whose latch closes ahead of the macro's clock pin by the gate and the buffer after it and
needs about 70 ps of setup. That leaves the strobe about 20 ps of the estimate's margin, and on the routed top its
tightest lane keeps 72.5 ps of slack at the gate at SS (Top power 2).

The depth copy launches its read data 50 ps before the tile's mean clock arrival, and its data arrive at the tile's
south edge 205 ps after the mean, with about 60 um of wire and no buffer. The tile registers them right after the
pin, in 130 ps, which gives an input budget of 380 ps. ``depth_rvalid`` comes from a register beside the SRAM and
arrives earlier, so it shares the budget.

Color port
----------

The request leaves a register at the south edge, like the depth address. The crossbar's lane register loads it
when the transfer happens, which costs two gates of enable logic, a buffer and the skew to the top logic, 240 ps.
``color_req_ready`` comes from a register in the top (220 ps), but inside the tile it steers the request register
and the search loop's wait, about four gates, so it gets the tightest budget of the tile. The response comes from
the lane's return selector register and is registered right after the pin, as is ``rst_n``, which the top's reset
tree sends from a register of its own.

``lane_id`` is tied to a constant in each instance and never switches, so the outside's estimate is 0 ps. It is
registered right after the pin, as ``rst_n`` is. Tied straight into the lane compare and the credit bits, the
constant of each instance would remove different paths in flat timing, and the tile's one timing view, which keeps
them all, would differ from flat timing on those outputs by up to 77 ps at SS. The budget of 65 ps, well below half
of the 558 ps left, is the one that the compare path needed before the register, and it leaves the register ample
room.

Scan ports
----------

The tile treats its scan ports as the top does. In functional mode ``scan_en`` is held low, ``scan_in`` gets 284 ps
and has no path, and the paths into ``scan_out`` are cut. In shift mode every port gets 4000 ps. The layout times
the scan ports at the core clock with ``scan_en`` free, at the same 40% share, so that the shift paths get hold
repair and ``scan_en`` gets a buffer tree.

Hold
====

With minimum delays of 0 each tile meets hold on its own for data that change right at its mean clock arrival. A
chain hop then also meets hold at the top as long as neighbouring tiles' mean arrivals differ by less than the
launching tile's earliest clock-to-pin delay at FF, about 50 ps. The SRAM inputs need 50 ps of hold at every
corner, which the top's hold buffers in the pin channels provide.
