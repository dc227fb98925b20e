# Abstract at one corner

# Read one corner's views
# Each corner runs in a session of its own, because with several corners loaded every view gets the
# slow corner's clock-to-output.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)

# Time without port drivers
# The constraints come without set_driving_cell, which the timing model would count into every arc.
# The routed lane is timed from its extracted wires and its built clock tree.
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT).spef
read_spef $::env(OUT).spef

write_timing_model -library_name $::env(LEVEL)_$::env(CORNER_NAME) $::env(OUT).lib
if {$::env(WRITE_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
}
