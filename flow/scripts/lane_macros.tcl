# Lane SRAM row

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set channel [expr {round($::env(LANE_SRAM_CHANNEL) * $dbu)}]

# Find the SRAMs
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend srams [list [$inst getName] $inst]
  }
}
if {[llength $srams] != 6} {
  utl::error FLW 901 "the lane holds [llength $srams] SRAMs, six are planned"
}
set srams [lmap entry [lsort -dictionary -index 0 $srams] {lindex $entry 1}]

# Size the row
set master [[lindex $srams 0] getMaster]
set sram_width [$master getWidth]
set pair_width [expr {2 * $sram_width + $channel}]
set gap [expr {([$core dx] - 3 * $pair_width) / 4}]
if {$gap < 0} {
  utl::error FLW 902 "three SRAM pairs need [expr {3.0 * $pair_width / $dbu}] um, the core is [expr {1.0 * [$core dx] / $dbu}] um wide"
}

# Place the pairs west to east on the south edge
# In name order the pairs are bank A, bank B and the power pair, and the power pair goes in the middle,
# next to the covariance builder. The west SRAM of a pair is mirrored, so both face their pins (the left
# edge in R0) toward the channel. Locations snap to 0.432 um, a multiple of the site and M5 pitches.
set grid [expr {round(0.432 * $dbu)}]
set y [$core yMin]
set slot 0
foreach pair {0 2 1} {
  set x [expr {[$core xMin] + $gap + $slot * ($pair_width + $gap)}]
  set x [expr {($x / $grid) * $grid}]
  set west [lindex $srams [expr {2 * $pair}]]
  set east [lindex $srams [expr {2 * $pair + 1}]]
  place_macro -macro_name [$west getName] -location [list [expr {1.0 * $x / $dbu}] [expr {1.0 * $y / $dbu}]] -orientation MY
  set x [expr {$x + $sram_width + $channel}]
  place_macro -macro_name [$east getName] -location [list [expr {1.0 * $x / $dbu}] [expr {1.0 * $y / $dbu}]] -orientation R0
  incr slot
}

foreach inst $srams {
  lassign [$inst getLocation] x y
  puts [format "SRAM %-40s %s at %.3f %.3f" [$inst getName] [$inst getOrient] [expr {1.0 * $x / $dbu}] [expr {1.0 * $y / $dbu}]]
}
