# Lane layout settings

export PLATFORM = asap7
export DESIGN_NAME = apc_lane
export DESIGN_NICKNAME = apc_lane
export LANE_FLOW := $(dir $(lastword $(MAKEFILE_LIST)))
export FLOW_SCRIPTS := $(abspath $(LANE_FLOW)/../scripts)
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(abspath $(LANE_FLOW)/flow.sdc)
export LEVEL_SDC = $(SDC_FILE)

# Libraries
# RVT comes first, so taps, ties, fillers and hold buffers are RVT.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
include $(LANE_FLOW)/outline.mk
export LANE_SRAM_CHANNEL = 10.0
export LANE_SRAM_HALO = 1.08
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/lane_macros.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/lane_pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Taps and power grid
export TAPCELL_TCL = $(FLOW_SCRIPTS)/taps.tcl
export TAP_DISTANCE = 25
export PDN_TCL = $(LANE_FLOW)/pdn.tcl

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAIN_LIMIT = 250
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/lane_post_cts.tcl
export LANE_PIN_BUFFER_CELL = BUFx4f_ASAP7_75t_R
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# Routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# Clock tree, routing and finishing
include $(LANE_FLOW)/route.mk
