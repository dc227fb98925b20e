# Flat timing of the top and its lanes

# Read one corner and both netlists
# Only the kit's Liberty is read, with the SRAM's view. The lanes are timed from their own cells and
# wires, never from their abstract.
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier entiat_apc

# Read the top's wires, then each lane's under its instance
read_spef $::env(TOP_SPEF)
foreach lane $::env(LANE_INSTANCES) {
  read_spef -path $lane $::env(LANE_SPEF)
}
report_parasitic_annotation

# Time the mode's constraints on the built trees
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# Write the summary
set out $::env(OUT)
if {[sta::endpoint_count] == 0} {
  puts "no endpoint is timed"
  exit 1
}
set summary [open $out.timing w]
puts $summary "mode\t$::env(MODE)"
puts $summary "corner\t$::env(CORNER)"
puts $summary "endpoints\t[sta::endpoint_count]"
foreach {check side} {setup max hold min} {
  puts $summary "${check}_worst_slack_ps\t[format %.1f [worst_slack -$side]]"
  puts $summary "${check}_tns_ps\t[format %.1f [total_negative_slack -$side]]"
  puts $summary "${check}_failing_endpoints\t[sta::endpoint_violation_count $side]"
}
close $summary
puts "wrote $out.timing"

# Report the worst paths of each group, then the failing endpoints
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $out.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $out.rpt
report_checks -path_delay min_max -slack_max 0 -group_path_count 200 -format end >> $out.rpt
puts "wrote $out.rpt"

# List the clock arrival at every register and SRAM clock pin
# Read each clock's rising edge from the pin's own arrival report. The arrival property merges all clocks,
# and all_registers also lists clocks that case analysis stops.
set arrivals [open $out.arrivals.tsv w]
puts $arrivals "pin\tclock\tearly_ps\tlate_ps"
set rows 0
set unclocked 0
foreach pin [get_pins [all_registers -clock_pins]] {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) ([\^v])\) r ([-0-9.]+):([-0-9.]+)} $line -> clock edge early late]} {
      if {$edge eq "^" || ![dict exists $found $clock]} {
        dict set found $clock [list $early $late]
      }
    }
  }
  if {![dict size $found]} {
    incr unclocked
  }
  dict for {clock times} $found {
    puts $arrivals "[get_full_name $pin]\t$clock\t[join $times \t]"
    incr rows
  }
}
close $arrivals
puts "wrote $out.arrivals.tsv, $rows arrivals, $unclocked clock pins reached by no clock"

# Note the session's peak memory
set status [open /proc/self/status]
regexp {VmHWM:\s+(\d+) kB} [read $status] -> peak
close $status
puts "peak memory [expr {$peak / 1024}] MB"
