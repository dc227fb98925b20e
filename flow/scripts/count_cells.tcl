# Cells per unit

# Read the flat netlist and the kept instances
lassign $argv netlist instances report
set prefixes {}
set listing [open $instances r]
while {[gets $listing line] >= 0} {
  lappend prefixes "[lindex [split $line \t] 1]."
}
close $listing
set prefixes [lsort -command {apply {{a b} {expr {[string length $b] - [string length $a]}}}} $prefixes]
set channel [open $netlist r]
set text [read $channel]
close $channel

# Count the instances by unit
# The longest kept instance path that begins a cell's name is its unit.
array set cells {}
array set registers {}
array set macros {}
set slvt 0
set standard 0
set pattern {\n\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(}
foreach {match master name} [regexp -all -inline $pattern $text] {
  if {$master in {module input output inout wire assign}} continue
  set name [string trimleft $name \\]
  set unit (level)
  foreach prefix $prefixes {
    if {[string first $prefix $name] == 0} {
      set unit [string range $prefix 0 end-1]
      break
    }
  }
  incr cells($unit)
  if {[string match *_ASAP7_75t_* $master]} {
    incr standard
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
  }
  if {[regexp {^(DFF|SDF)} $master]} {
    incr registers($unit)
  }
  if {[string match fakeram* $master]} {
    incr macros($unit)
  }
}

# Print the table
set lines [list [format "%-22s %8s %10s %6s" unit cells registers SRAMs]]
set total 0
set total_registers 0
foreach unit [lsort [array names cells]] {
  set flops [expr {[info exists registers($unit)] ? $registers($unit) : 0}]
  set rams [expr {[info exists macros($unit)] ? $macros($unit) : 0}]
  lappend lines [format "%-22s %8d %10d %6d" $unit $cells($unit) $flops $rams]
  incr total $cells($unit)
  incr total_registers $flops
}
lappend lines [format "%-22s %8d %10d" total $total $total_registers]
lappend lines [format "SLVT cells: %.1f%% of %d standard cells" [expr {100.0 * $slvt / max(1, $standard)}] $standard]
puts [join $lines \n]
if {$report ne ""} {
  set channel [open $report w]
  puts $channel [join $lines \n]
  close $channel
}
