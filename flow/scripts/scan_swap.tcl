# Scan flop swap

source [file join [file dirname [info script]] scan_common.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set plain_roots [expr {[info exists ::env(SCAN_PLAIN_ROOTS)] ? $::env(SCAN_PLAIN_ROOTS) : {}}]

# Connect every scan enable to the port
set enable_net [[$block findBTerm scan_en] getNet]

# Rebuild a flop on another master
# The scan twin has two pins more, which odb's swapMaster refuses, so each flop is made anew under its
# own name.
proc rebuild {block inst master} {
  set name [$inst getName]
  set nets {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets [[$pin getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $master $name]
  foreach {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  return $twin
}

# Swap every flop for its twin
# Each DFFHQN becomes the SDFH of the same drive and flavor, which also has only an inverted output.
# Flops clocked straight from the test clock (its counter) stay plain, and the reset synchronizers'
# asynchronous flops have no twin.
set swapped 0
set plain 0
foreach inst [lsort [$block getInsts]] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavor]} continue
  if {[clock_root [$inst findITerm CLK]] in $plain_roots} {
    incr plain
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$twin eq "NULL"} {
    utl::error FLW 911 "no scan twin for $master"
  }
  set inst [rebuild $block $inst $twin]
  [$inst findITerm SE] connect $enable_net
  incr swapped
}
utl::info FLW 913 "swapped $swapped flops for scan flops, $plain stay plain"
