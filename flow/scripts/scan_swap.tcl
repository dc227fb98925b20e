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

# Tie the test pins of the clock gates that synthesis added to test_mode
# Synthesis leaves them on a tie-low cell. In shift and capture every gate must pass the clock, as the
# gates of the RTL do, whose test pins already follow test_mode.
set mode_term [$block findBTerm test_mode]
set opened 0
if {$mode_term ne "NULL"} {
  set mode_net [$mode_term getNet]
  foreach inst [lsort [$block getInsts]] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_pin [$inst findITerm SE]
    set net [$test_pin getNet]
    if {$net eq "NULL"} continue
    set tied 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match TIELO* [[[$other getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} continue
    $test_pin disconnect
    $test_pin connect $mode_net
    incr opened
  }

  # Drop the tie cells left without a load
  foreach inst [lsort [$block getInsts]] {
    if {![string match TIELO* [[$inst getMaster] getName]]} continue
    set out [$inst findITerm L]
    set net [$out getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}
utl::info FLW 914 "tied the test pins of $opened clock gates to test_mode"
