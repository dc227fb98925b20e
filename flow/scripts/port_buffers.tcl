# Port buffers and lane scan outputs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set margin [expr {round(2.0 * $dbu)}]

# Escape the brackets of a bus bit's name for the timer's name patterns
proc net_pattern {net} {
  return [string map {[ \\[ ] \\]} [$net getName]]
}

# Place a new buffer just inside the core, beside a pin
proc inside_core {x y} {
  upvar core core margin margin dbu dbu
  set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Give every switching input its own buffer again
# Placement's repairs take the buffer off some beam inputs, and the sign-off wants a buffer between each
# switching port and the logic. Clock ports keep their trees.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || $net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set box [$bterm getBBox]
  insert_buffer -net [net_pattern $net] -buffer_cell $::env(PORT_BUFFER_CELL) \
    -location [inside_core [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] \
    -buffer_name port_buffer -net_name port_net
  incr port_count
}
puts "port buffers put back: $port_count"

# Drive each lane's scan outputs from a buffer at the pin
# A lane's chain ends on its last scan flip-flop, whose weak output reached 343 ps of slew on the top's
# long wires in run 13.
set scan_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match scan_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    insert_buffer -net [net_pattern [$iterm getNet]] -buffer_cell $::env(PORT_BUFFER_CELL) \
      -location [inside_core [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] \
      -buffer_name scan_out_buffer -net_name scan_out_net
    incr scan_count
  }
}
puts "lane scan output buffers: $scan_count"
