# Top after global routing

# Let the test-mode nets switch
# The functional constraints hold test_mode and scan_en at 0, so the nets that switch only in the test
# modes would keep every load.
unset_case_analysis [get_ports {test_mode scan_en}]

# Repair design rules on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $::env(TOP_GRT_SLEW_MARGIN) -cap_margin $::env(TOP_GRT_CAP_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental

# Hold the test modes off again and write the guides of the moved nets
set_case_analysis 0 [get_ports {test_mode scan_en}]
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
