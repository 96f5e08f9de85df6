# March tile, layout settings

TILE_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT := $(abspath $(TILE_FLOW)/../..)

export DESIGN_NAME = rpc_tile
export PLATFORM = asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT)/build/rpc_tile/synth.v
export SDC_FILE = $(TILE_FLOW)/layout.sdc
export LAYOUT_SDC = $(TILE_FLOW)/layout.sdc

# Libraries, slow and fast
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Cells the layout may not add
# The platform's own list bars the scan flops, so it is replaced here. The rising-edge scan flops stay free for sizing.
# The small cells that the platform bars as *xp* are named by their first letters, so that the delay cells
# HB1xp67 to HB4xp67 stay free. Hold repair at the input ports needs about one of them where it would take three
# buffers. The clock gates stay free too, so that the tree builder can size them.
override export DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* \
  O*xp*_ASAP7* X*xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL*

# Floorplan
# Sized by scripts/tile_outline.py at 1 to 4 from the routed cell area of the 26.568 x 106.38 um outline, so
# that the routed tile is at 68%. Sized from the netlist after the scan swap, the routed tile was at 74.7%.
export DIE_AREA = 0 0 27.864 111.510
export CORE_AREA = 0.54 0.54 27.324 110.970
export PRE_FLOORPLAN_TCL = $(TILE_FLOW)/dont_use.tcl
export IO_CONSTRAINTS = $(TILE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW)/scan_swap.tcl
export TAPCELL_TCL = $(TILE_FLOW)/tapcell.tcl
export PDN_TCL = $(TILE_FLOW)/pdn.tcl

# Scan
export SCAN_CHAINS = 2
export SCAN_EXCLUDE =

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# Placement
export PLACE_DENSITY = 0.74
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_FLOW)/scan_stitch.tcl
export POST_RESIZE_TCL = $(TILE_FLOW)/placement.tcl
export TNS_END_PERCENT = 100

# Clock tree
# The repair after the tree reads the constraints again, so that the port budgets follow the mean clock arrival.
# The tree builder's own options are set with the tools.
export PRE_CTS_TCL = $(TILE_FLOW)/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW)/cts_repair.tcl

# Timing repair
# Hold is repaired with 5 ps in hand, for the difference between the tile alone and flat timing at the top.
export HOLD_SLACK_MARGIN = 5

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(TILE_FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TILE_FLOW)/route_report.tcl
