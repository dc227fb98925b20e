# Lane clock tree, routing and finishing settings

# Clock tree
# The skew bound keeps the port registers within 30 ps of the mean arrival, which the lane's port
# budgets assume. Clock wires are estimated on M5, where the tree's upper levels run.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
export CTS_ARGS = -max_skew 40 -max_sink_slew 60

# Finishing
# The SRAM abstract has no layout of its own, so the merged GDS holds its outline only.
export GDS_ALLOW_EMPTY = fakeram.*
