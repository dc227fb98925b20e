# Hold repair on the routed layout

# Read both corners
define_corners slow fast
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(STAGE_DB)

# Time the extracted wires on the built tree
# ASAP7 has one set of extraction rules, so both corners read the same parasitics.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT).spef
read_spef -corner slow $::env(OUT).spef
read_spef -corner fast $::env(OUT).spef
puts "before repair: setup WNS [format %.1f [worst_slack -max]] ps, hold WNS [format %.1f [worst_slack -min]] ps"

# Repair slew and hold with the fillers out
# Routing detours can leave a long net over its slew limit, so the design rules are repaired first. A
# level whose earlier rounds repaired hold in other modes repairs setup here too, with a margin for the
# sign-off's own extraction, keeping every buffer.
# The hold margin covers the few picoseconds by which flat timing of the top reads a lane's hold worse.
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
global_route -start_incremental
repair_design
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -verbose
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $::env(OUT).drc.rpt
filler_placement $::env(FILL_CELLS)
global_connect

# Time the repaired layout
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT).spef
read_spef -corner slow $::env(OUT).spef
read_spef -corner fast $::env(OUT).spef
puts "after repair: setup WNS [format %.1f [worst_slack -max]] ps, hold WNS [format %.1f [worst_slack -min]] ps"
write_db $::env(OUT_DB)
