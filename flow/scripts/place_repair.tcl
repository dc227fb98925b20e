# Setup repair of the legal placement
# The placer's own resizing repairs slew and load only. This step repairs setup on the legal placement with
# ideal clocks and the placement parasitics, as the placed timing is judged, then legalizes again; hold
# waits for the clock tree, which sets the skews that hold depends on.

# Read the placed design
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
puts "before repair: setup WNS [format %.1f [worst_slack -max]] ps, TNS [format %.1f [total_negative_slack -max]] ps"

# Repair setup, keeping the port buffers that the sign-off wants between each switching port and the logic
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -skip_buffer_removal -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

# Time the repaired placement
estimate_parasitics -placement
puts "after repair: setup WNS [format %.1f [worst_slack -max]] ps, TNS [format %.1f [total_negative_slack -max]] ps"
write_db $::env(OUT_DB)
