# After the clock tree

# Read the constraints again
# Port budgets count from the built tree, so they are set anew before repair.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)

# Repair and legalize
estimate_parasitics -placement
repair_timing_helper
detailed_placement
