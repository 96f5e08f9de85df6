# Top-level flow settings

TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT := $(abspath $(TOP_FLOW)/../..)

export DESIGN_NAME = rpc_top
export PLATFORM = asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT)/build/rpc_top/synth.v
export SDC_FILE ?= $(TOP_FLOW)/layout.sdc
export LAYOUT_SDC = $(TOP_FLOW)/layout.sdc
export ASAP7_USE_VT ?= RVT LVT SLVT
export CORNER ?= WC

# Cells the layout may not add
# The platform's list bars every scan flop, so it is replaced to let sizing reach the rising-edge ones.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* ICG*

# Macros
export TILE_MASTER = rpc_tile
TILE_LEF ?= $(PROJECT)/build/rpc_tile/rpc_tile.lef
TILE_LIB ?= $(PROJECT)/build/rpc_tile/rpc_tile_SS.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(TILE_LEF)
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(TILE_LIB)

# Slow and fast corners, each with the SRAMs' typical views and the tile's own view
TILE_FAST_LIB ?= $(PROJECT)/build/rpc_tile/rpc_tile_FF.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_FAST_LIB)

# Layout of the tile in the GDS
# The SRAMs have no layout in the platform, and until the tile is routed it has none either.
TILE_GDS ?= $(wildcard $(PROJECT)/build/rpc_tile/final.gds)
export ADDITIONAL_GDS = $(TILE_GDS)
export GDS_ALLOW_EMPTY = fakeram.*$(if $(TILE_GDS),,|$(TILE_MASTER))

# Floorplan
# Sizes for the 27.864 x 111.51 um tile at LANES = 16, derived in doc/floorplan.rst.
export DIE_AREA = 0 0 743.904 212.49
export CORE_AREA = 1.35 1.35 742.554 211.14
export TILE_CHANNEL = 9.6
export DEPTH_CHANNEL = 15.2
export BANK_CHANNEL = 15.0
# Four M4 tracks between the two banks of a column keep the wires to the lower bank's top pins clear of the upper
# bank, which the router could not do with the banks abutted.
export BANK_GAP = 0.192
export MACRO_ROWS_HALO_X = 0.432
export MACRO_ROWS_HALO_Y = 0.54
export MACRO_PLACE_HALO = 0.432 0.54
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/pins.tcl
export TAPCELL_TCL = $(TOP_FLOW)/taps.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/layer_rc.tcl

# Scan
# The reset synchronizers and stretchers, and the stages of the handshake synchronizers, stay plain flops.
export SCAN_PLAIN_FLOPS = u_core_reset.* u_config_reset.* *_sync.meta* *_sync.q*
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/scan_stitch.tcl

# Placement
# The core reset's synchronizer and stretcher stand in a region of their own in the middle of the top-logic
# channel.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/regions.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW)/depth_writes_free.tcl
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree
# The repair after the tree reads the constraints again, so that the port budgets follow the mean clock arrival.
# The tree builder's own options are set with the tools.
export PRE_CTS_TCL = $(TOP_FLOW)/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/cts_repair.tcl

# Timing repair
# Hold is repaired with 5 ps in hand, as in the tile, for the difference between these views and flat timing.
# Setup is repaired with 15 ps in hand, because the routed top read up to 6 ps worse in sign-off's extraction
# than in the layout's last report, and the long port and crossbar paths move by more between layouts.
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 15

# Global route
# The stock repair after global routing also buffers nets that run over the tiles against crosstalk, which no
# limit asks for. At this top it added 19,000 buffers and left 28,000 tracks of overflow, so it is skipped, and
# setup and hold alone are repaired after the global routes.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route_repair.tcl
