# Top layout settings

export PLATFORM = asap7
export DESIGN_NAME = entiat_apc
export DESIGN_NICKNAME = entiat_apc
export TOP_FLOW := $(dir $(lastword $(MAKEFILE_LIST)))
export FLOW_SCRIPTS := $(abspath $(TOP_FLOW)/../scripts)
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(abspath $(TOP_FLOW)/flow.sdc)
export LEVEL_SDC = $(SDC_FILE)

# Libraries
# The lane comes in as its abstract, one Liberty view a corner.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(LANE_ABSTRACT)/apc_lane.lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_ABSTRACT)/apc_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_ABSTRACT)/apc_lane_fast.lib
export ADDITIONAL_LIBS = $(LANE_ABSTRACT)/apc_lane_slow.lib

# Floorplan
include $(TOP_FLOW)/outline.mk
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export SCAN_PLAIN_ROOTS = test_clk
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/top_pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Taps and power grid
export TAPCELL_TCL = $(FLOW_SCRIPTS)/taps.tcl
export TAP_DISTANCE = 25
export LANE_SRAM_HALO = 1.08
export PDN_TCL = $(TOP_FLOW)/pdn.tcl

# Placement
# Each group mux drives one shift phase; the register port's mux joins phase 1.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/top_scan_stitch.tcl
export SCAN_OUT_GATE_CELL = AND2x2_ASAP7_75t_R
export SCAN_PHASE_ROOTS = u_test_clocks.u_mux0.u_ao 0 u_test_clocks.u_mux1.u_ao 1 u_test_clocks.u_mux2.u_ao 2 \
	u_test_clocks.u_mux3.u_ao 3 u_test_clocks.u_mux_reg.u_ao 1
export SCAN_PHASES_TCL = $(abspath $(TOP_FLOW)/../../constraints/entiat_apc/scan_phases.tcl)
export SCAN_CHAIN_LIMIT = 250
export PLACE_DENSITY = 0.40
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_post_cts.tcl
export PORT_BUFFER_CELL = BUFx4f_ASAP7_75t_R
export HOLD_SLACK_MARGIN = 15
# Setup repair keeps the port buffers, which the sign-off wants between each switching port and the logic
export SKIP_BUFFER_REMOVAL = 1
export SETUP_SLACK_MARGIN = 0

# Routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Clock tree, routing and finishing
include $(TOP_FLOW)/route.mk
