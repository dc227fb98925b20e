# Scan chain stitching

source [file join [file dirname [info script]] scan_common.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(2.7 * $dbu)}]
set level $::env(DESIGN_NAME)

# Find the level's own chains
# These are the scan_in ports that drive nothing yet; the others already feed hardened blocks' chains.
set chain_ports {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    lappend chain_ports $index
  }
}
if {[llength $chain_ports] == 0} {
  utl::error FLW 921 "$level has no free scan_in ports"
}

# Map clock roots and chains to phases
# The test-mode constraints time each scan port against its chain's phase from the same list.
set phase_of [expr {[info exists ::env(SCAN_PHASE_ROOTS)] ? $::env(SCAN_PHASE_ROOTS) : {}}]
set chain_phases [lrepeat [llength $chain_ports] 0]
if {[info exists ::env(SCAN_PHASES_TCL)]} {
  source $::env(SCAN_PHASES_TCL)
  set chain_phases [lmap port $chain_ports {scan_port_phase $port}]
}
set phase_count [llength [lsort -unique $chain_phases]]

# Read the synchronizers
set sync_prefixes {}
set listing [open $::env(LEVEL_BUILD)/synth/instances.tsv r]
while {[gets $listing line] >= 0} {
  lassign [split $line \t] module path
  if {$module eq "apc_sync"} {
    lappend sync_prefixes "$path."
  }
}
close $listing

proc sync_of {name prefixes} {
  foreach prefix $prefixes {
    if {[string first $prefix $name] == 0} {
      return $prefix
    }
  }
  return ""
}

# The flop whose output feeds this one's data pin, through at most one buffer or inverter
proc data_source {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 2 && $net ne "NULL"} {incr depth} {
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} continue
      set driver [$other getInst]
      if {[string match SDFH* [[$driver getMaster] getName]]} {
        return $driver
      }
      set input ""
      foreach pin [$driver getITerms] {
        if {[$pin isInputSignal]} {
          set input $pin
        }
      }
      if {$input eq ""} {
        return ""
      }
      set net [$input getNet]
    }
  }
  return ""
}

# Collect the scan flops
# Each item is a single flop or a synchronizer's stages in data order.
set items {}
array set groups {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set prefix [sync_of [$inst getName] $sync_prefixes]
  if {$prefix ne ""} {
    lappend groups($prefix) $inst
  } else {
    lappend items [list $inst]
  }
}
foreach prefix [array names groups] {
  set stages $groups($prefix)
  set ordered {}
  foreach inst $stages {
    if {[data_source $inst] ni $stages} {
      set ordered [list $inst]
    }
  }
  while {[llength $ordered] < [llength $stages]} {
    set last [lindex $ordered end]
    set next ""
    foreach inst $stages {
      if {[data_source $inst] eq $last} {
        set next $inst
      }
    }
    if {$next eq ""} {
      utl::error FLW 922 "the stages of $prefix do not form one line"
    }
    lappend ordered $next
  }
  lappend items $ordered
}

# Group by phase
array set by_phase {}
array set root_of {}
foreach item $items {
  set root [clock_root [[lindex $item 0] findITerm CLK]]
  if {[dict size $phase_of] == 0} {
    set phase 0
  } elseif {[dict exists $phase_of $root]} {
    set phase [dict get $phase_of $root]
  } else {
    utl::error FLW 923 "[[lindex $item 0] getName] is clocked from $root, which has no phase"
  }
  foreach inst $item {
    set root_of([$inst getName]) $root
  }
  lappend by_phase($phase) $item
}
set flop_total 0
foreach item $items {
  incr flop_total [llength $item]
}

# Order each phase's flops in a serpentine, one clock net at a time
# After the first global placement flops are taken band by band of rows, in alternate directions, so
# that each chain covers a compact patch. The flops behind one clock gate follow one another, and the
# gates' groups follow the serpentine by their centres.
proc serpentine_key {x y band} {
  set row [expr {$y / $band}]
  list $row [expr {$row % 2 ? -$x : $x}]
}

proc serpentine {items band} {
  array set members {}
  array set sum_x {}
  array set sum_y {}
  array set count {}
  foreach item $items {
    set item_x 0
    set item_y 0
    foreach inst $item {
      set box [$inst getBBox]
      incr item_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr item_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$item_x / [llength $item]}]
    set y [expr {$item_y / [llength $item]}]
    set clock_net [[[lindex $item 0] findITerm CLK] getNet]
    set clock [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}]
    lappend members($clock) [list {*}[serpentine_key $x $y $band] $item]
    set sum_x($clock) [expr {[info exists sum_x($clock)] ? $sum_x($clock) + $x : $x}]
    set sum_y($clock) [expr {[info exists sum_y($clock)] ? $sum_y($clock) + $y : $y}]
    incr count($clock)
  }
  set groups {}
  foreach clock [array names members] {
    set centre [serpentine_key [expr {$sum_x($clock) / $count($clock)}] [expr {$sum_y($clock) / $count($clock)}] $band]
    lappend groups [list {*}$centre $clock]
  }
  set ordered {}
  foreach group [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $groups]]] {
    set clock [lindex $group 2]
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $members($clock)]] {
      lappend ordered [lindex $entry 2]
    }
  }
  return $ordered
}

# Cut into chains of equal length
# A synchronizer's stages stay together and never begin or end a chain, so a cut that would put one at
# a chain's end moves past it.
proc cut {items pieces} {
  set total 0
  foreach item $items {
    incr total [llength $item]
  }
  set result {}
  set start 0
  set placed 0
  for {set piece 0} {$piece < $pieces} {incr piece} {
    set goal [expr {round(double($total) * ($piece + 1) / $pieces)}]
    set end $start
    set size $placed
    while {$end < [llength $items] && ($size < $goal || $piece == $pieces - 1)} {
      incr size [llength [lindex $items $end]]
      incr end
    }
    while {$end < [llength $items] && [llength [lindex $items [expr {$end - 1}]]] > 1} {
      incr size [llength [lindex $items $end]]
      incr end
    }
    if {[llength [lindex $items $start]] > 1 && $start + 1 < [llength $items]} {
      set items [lreplace $items $start $start+1 [lindex $items $start+1] [lindex $items $start]]
    }
    lappend result [lrange $items $start [expr {$end - 1}]]
    set start $end
    set placed $size
  }
  return $result
}

set chain_flops [dict create]
for {set phase 0} {$phase < $phase_count} {incr phase} {
  set ports {}
  foreach port $chain_ports chain_phase $chain_phases {
    if {$chain_phase == $phase} {
      lappend ports $port
    }
  }
  if {![info exists by_phase($phase)]} {
    utl::error FLW 927 "phase $phase has chains but no flops"
  }
  foreach port $ports chain [cut [serpentine $by_phase($phase) $band] [llength $ports]] {
    set flops {}
    foreach item $chain {
      lappend flops {*}$item
    }
    dict set chain_flops $port [list $phase $flops]
  }
}

# Remove logic left without readers
proc sweep {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} return
    set driver ""
    foreach pin [$net getITerms] {
      if {![$pin isOutputSignal]} return
      set driver [$pin getInst]
    }
    if {$driver eq "" || [regexp {^(SDF|DFF)} [[$driver getMaster] getName]]} {
      odb::dbNet_destroy $net
      return
    }
    set inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input $inputs {
      sweep $input
    }
    return
  }
}

proc output_net {inst block} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
    $pin connect $net
  }
  return $net
}

# Stitch
set chain_file $::env(LEVEL_BUILD)/place/$level.scan_chains.txt
file mkdir [file dirname $chain_file]
set listing [open $chain_file w]
puts $listing "# Generated by flow/scripts/scan_stitch.tcl during placement of $level; do not edit"
puts $listing "# chain\tposition\tinstance\tclock root\tphase\tscan_in\tscan_out"
set lengths {}
dict for {index entry} $chain_flops {
  lassign $entry phase flops
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  set position 0
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [output_net $inst $block]
    puts $listing "$index\t$position\t[$inst getName]\t$root_of([$inst getName])\t$phase\t[$scan_in getName]\t[$scan_out getName]"
    incr position
  }

  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    sweep $old
  }
  $scan_out connect $net
  lappend lengths [llength $flops]
}
close $listing

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
utl::info FLW 924 "stitched $flop_total flops into [llength $lengths] chains of $shortest to $longest"
if {$longest > $::env(SCAN_CHAIN_LIMIT)} {
  utl::warn FLW 925 "a chain holds $longest flops, the limit is $::env(SCAN_CHAIN_LIMIT)"
}
if {$longest > 1.05 * $shortest} {
  utl::warn FLW 926 "chains of $shortest to $longest flops are not within 5%"
}
