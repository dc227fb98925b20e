# Lane clock tree, routing and finishing settings

# Clock tree
# The skew bound keeps the port registers within 30 ps of the mean arrival, which the lane's port
# budgets assume. Clock wires are estimated on M5, where the tree's upper levels run.
# The measured skew adds the derates' spread, which grows with the insertion delay, to the tree's own.
# A bound of 20 ps and a slew aim at the load ratio of 1.0 give a shallower tree with fewer buffers and
# less insertion delay than the libraries' slew aim, which built nine levels in the 211 um outline.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
export CTS_ARGS = -max_skew 20 -max_sink_slew 90 -load_ratio 1.0

# Finishing
# The SRAM abstract has no layout of its own, so the merged GDS holds its outline only.
export GDS_ALLOW_EMPTY = fakeram.*
