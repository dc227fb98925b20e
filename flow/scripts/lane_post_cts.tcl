# Lane after the clock tree

# Drive each scan output from a buffer at its pin
# A chain's last flip-flop and the placer's port buffer can lie far inside the lane: in lane run 12 the
# buffer of scan_out[0] stood 128 um from its pin, and the top found 358 ps of slew on the wire behind it.
# A strong buffer just inside the edge, kept from repair, drives the top's wire. The wire from the chain to
# it is repaired inside the lane like any other.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set margin [expr {round(1.0 * $dbu)}]
set pin_buffers {}
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
  set net_name [string map {[ \\[ ] \\]} [[$bterm getNet] getName]]
  lappend pin_buffers [insert_buffer -net $net_name -buffer_cell $::env(LANE_PIN_BUFFER_CELL) \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name scan_out_pin_buffer -net_name scan_out_pin_net]
}
if {[llength $pin_buffers] == 0} {
  utl::error FLW 941 "no scan output to buffer"
}
set_dont_touch $pin_buffers
puts "scan output pin buffers: [llength $pin_buffers]"

# Read the constraints again and repair
source [file join [file dirname [info script]] post_cts.tcl]
