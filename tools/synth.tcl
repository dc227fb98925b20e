# Synthesis of one level

# Take the inputs from the make include
set top $env(SYNTH_TOP)
set reports $env(SYNTH_REPORTS)
file mkdir $reports

# Read the slow libraries
# The first library sets the time unit, and the SRAM view comes last.
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
set_thread_count $env(SYNTH_THREADS)

# Bar cells without a scan twin
# DFFHQx4 has no scan equivalent, and the platform's own list bars the small and the scan cells.
set_dont_use [concat $env(SYNTH_DONT_USE) {DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL*}]
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R

# Keep every register as written
# The RTL check pairs registers by name, so none may be joined, dropped or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate the clocks of registers that share an enable
# The gates' test pins come out tied low, and the layout's scan swap ties them to test_mode.
if {$env(SYNTH_CLOCK_GATE) ne ""} {
  set_clock_gating -cells $env(SYNTH_CLOCK_GATE) -min_bits 4
}

# Keep the units apart for counting
# Each name goes as a pattern of its own length, which matches only that module but, unlike a name, is no
# error where the level does not instantiate it.
set_keep_hierarchy [lmap name $env(SYNTH_KEEP) {string replace $name end end ?}]

# Read the design
set rtl_options [list -top $top]
foreach box $env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# List the kept instances by module
# Later steps find units and synchronizers by these paths, written as the flat netlist names them.
set wrappers {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    lappend wrappers [list [get_property $cell ref_name] [string map {/ .} [get_full_name $cell]]]
  }
}

# Build, keeping the inner stages
# The equivalence check of the placed lane reads the stages as hints. Without them its proof did not
# close within the budget. They do not change the netlist.
synthesize -effort $env(SYNTH_EFFORT) -stages $reports/stages

# Write netlist and reports
write_netlist -flat -paths $env(SYNTH_NETLIST)
set listing [open $reports/instances.tsv w]
foreach cell $wrappers {
  puts $listing "[lindex $cell 0]\t[lindex $cell 1]"
}
close $listing
report_results > $reports/results.txt
report_cell_usage > $reports/cell_usage.txt
report_checks -path_count 20 > $reports/checks.txt
report_design_area
