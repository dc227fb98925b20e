# Top clock tree, routing and finishing settings

# Clock tree
# The lanes' views carry their own clock latency, which the tree allows for at their clock pins.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_pre_cts.tcl
# Buffers of one family only: with the trunks priced on M6 and M7 the tree builder mixed in inverters and
# left the phase groups 34 ps apart at its own estimate (run 32a).
CLOCK_BUFFERS = $(foreach drive,2 3 4 4f 5 6f 8 10 12 12f 16f 24,BUFx$(drive)_ASAP7_75t_R)
export CTS_ARGS = -max_skew 40 -max_sink_slew 60 -buf_list {$(CLOCK_BUFFERS)}

# Global routing
# Setup and design-rule repair wait for the routed layout's ECO, which times extracted wires. In run 21 the
# repair on global routes put in 35,000 buffers, left 45,901 tracks of overflow for the router to clear
# and took setup from -43.7 to -202.5 ps in its last round; the detailed route then had -381.2 ps and the
# ECO's rerouting stalled on 5,300 violations. Run 20, whose global-route repair stalled on one path,
# reached -1.2 ps after the ECO.
export SKIP_INCREMENTAL_REPAIR = 1
# The hook after global routing ends the repair's crosstalk cures, which no limit asks for, before the ECO.
export POST_GLOBAL_ROUTE_TCL = $(abspath $(FLOW_SCRIPTS)/../../tools/top_post_grt.tcl)

# Finishing
# The platform gives M8 and M9 no resistance, which stops the final report's drop analysis.
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/upper_layers_rc.tcl
export ADDITIONAL_GDS = $(LANE_BUILD)/final/apc_lane.gds
export GDS_ALLOW_EMPTY = fakeram.*
