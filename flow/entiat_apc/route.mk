# Top clock tree, routing and finishing settings

# Clock tree
# The lanes' views carry their own clock latency, which the tree allows for at their clock pins.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
export CTS_ARGS = -max_skew 40 -max_sink_slew 60

# Finishing
# The platform gives M8 and M9 no resistance, which stops the final report's drop analysis.
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/upper_layers_rc.tcl
export ADDITIONAL_GDS = $(LANE_BUILD)/final/apc_lane.gds
export GDS_ALLOW_EMPTY = fakeram.*
