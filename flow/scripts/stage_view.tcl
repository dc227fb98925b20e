# Stage view: DEF and timing at the slow corner

# Read the placed design
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
write_def $::env(OUT).def
if {$::env(TIMING) eq "none"} {
  exit
}

# Time with placement parasitics
# The layout constraints carry the derates and the uncertainty.
with_output_to_variable sdc_messages {
  read_sdc $::env(FLOW_SDC)
}
puts $sdc_messages
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Hold the stage to the CI rules
# Every endpoint is constrained, every constraint matches something, macros and cells sit legally and
# both supplies are connected. Global placement is not legal yet, so there only the grid itself counts.
set legal [expr {$::env(TIMING) eq "legal"}]
set faults {}
if {[regexp -line {^\[WARNING STA-0366\].*$} $sdc_messages found]} {
  lappend faults "a constraint matches nothing: $found"
}
with_output_to_variable setup_messages {
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
}
set listing [open $::env(OUT).checks w]
puts $listing $setup_messages
close $listing
foreach line [split $setup_messages \n] {
  if {[string match Warning* $line]} {
    lappend faults $line
  }
}
if {$legal && [catch {check_placement -verbose} message]} {
  lappend faults "illegal placement: $message"
}
foreach net {VDD VSS} {
  set grid_options [expr {$legal ? {} : {-floorplanning}}]
  if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
    lappend faults "$net is not connected: $message"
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

set report [open $::env(OUT).timing w]
puts $report "stage [file rootname [file tail $::env(STAGE_DB)]]"
puts $report "setup WNS [format %.1f [worst_slack -max]] ps"
puts $report "setup TNS [format %.1f [total_negative_slack -max]] ps"
puts $report "hold WNS [format %.1f [worst_slack -min]] ps"
puts $report "cells $cell_count, [format %.1f [expr {100.0 * $slvt_count / max(1, $cell_count)}]]% SLVT"
puts $report "cell area [format %.1f $cell_area] um2, SRAMs [format %.1f $macro_area] um2"
puts $report "utilization [format %.2f [expr {100 * ($cell_area + $macro_area) / $core_area}]]%"
foreach fault $faults {
  puts $report "FAIL $fault"
}
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(OUT).setup.rpt
report_checks -path_delay min -group_path_count 5 > $::env(OUT).hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(OUT).electrical.rpt

if {[llength $faults]} {
  puts "[llength $faults] CI rules failed at [file rootname [file tail $::env(STAGE_DB)]]"
  exit 1
}
