# Stage view after the clock tree: DEF, and timing and skew at the slow corner

# Read the stage
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
write_def $::env(OUT).def

# Read the constraints with the built tree
# Port budgets then count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate or extract parasitics
# Extracted wires reach the timer only through a written and reread SPEF.
switch $::env(PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global {
    global_route -start_incremental
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
  extracted {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(OUT).spef
    read_spef $::env(OUT).spef
  }
  default {
    puts "unknown parasitics: $::env(PARASITICS)"
    exit 1
  }
}

# Count cells and area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_count 0
set slvt_count 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cell_count
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt_count
    }
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# Write the summary and the reports
set report [open $::env(OUT).timing w]
puts $report "stage [file rootname [file tail $::env(STAGE_DB)]], $::env(PARASITICS) parasitics"
puts $report "setup WNS [format %.1f [worst_slack -max]] ps"
puts $report "setup TNS [format %.1f [total_negative_slack -max]] ps"
puts $report "hold WNS [format %.1f [worst_slack -min]] ps (slow corner)"
puts $report "cells $cell_count, [format %.1f [expr {100.0 * $slvt_count / max(1, $cell_count)}]]% SLVT"
puts $report "cell area [format %.1f $cell_area] um2, SRAMs [format %.1f $macro_area] um2"
puts $report "utilization [format %.2f [expr {100 * ($cell_area + $macro_area) / $core_area}]]%"
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(OUT).setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(OUT).hold.rpt
report_clock_skew > $::env(OUT).skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(OUT).electrical.rpt
