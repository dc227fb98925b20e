# Layout figures for the project's own targets

# Read one corner
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)

# Time the mode's constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT).spef
read_spef $::env(OUT).spef

# Count cells by threshold voltage and hold buffers by the repair's name
# Taps and fillers have no function and are left out, as the specification counts cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set figures [open $::env(OUT).figures.tsv w]
set counts [dict create R 0 L 0 SL 0]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
    dict incr counts $flavor
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
puts $figures "cells_rvt\t[dict get $counts R]"
puts $figures "cells_lvt\t[dict get $counts L]"
puts $figures "cells_slvt\t[dict get $counts SL]"
puts $figures "cell_area_um2\t[format %.3f $cell_area]"
puts $figures "hold_buffers\t$hold_count"
puts $figures "hold_buffer_area_um2\t[format %.3f $hold_area]"
close $figures

# List the clock arrival at every register and macro clock pin
set arrivals [open $::env(OUT).arrivals.tsv w]
puts $arrivals "pin\tclock\tearly_ps\tlate_ps"
foreach clock [all_clocks] {
  foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts $arrivals "[get_full_name $pin]\t[get_name $clock]\t$early\t$late"
  }
}
close $arrivals
