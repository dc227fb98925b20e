# Lane placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set channel [expr {round($::env(TOP_LANE_CHANNEL) * $dbu)}]
set side [expr {round($::env(TOP_SIDE_STRIP) * $dbu)}]
set strip [expr {round($::env(TOP_STRIP) * $dbu)}]

# Find the lanes
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "apc_lane"} {
    lappend lanes [list [$inst getName] $inst]
  }
}
if {[llength $lanes] != 8} {
  utl::error FLW 931 "the top holds [llength $lanes] lanes, eight are planned"
}
set lanes [lmap entry [lsort -dictionary -index 0 $lanes] {lindex $entry 1}]
set master [[lindex $lanes 0] getMaster]
set width [$master getWidth]
set height [$master getHeight]

# Place by row and column
# The north row (lanes 0 to 3) is R0 and the south row (lanes 4 to 7) is mirrored (MX), so every lane's
# pins face its row's strip. Column k holds lanes k and k + 4, which share shift phase k.
# x snaps to 0.432 um (sites and M5 tracks) and y to 2.16 um (row pairs and M4 tracks), so each lane's
# rows and tracks line up with the top's. The channel between the rows is rounded down to that grid, since
# the channels may not exceed their planned width.
set x_grid [expr {round(0.432 * $dbu)}]
set y_grid [expr {round(2.16 * $dbu)}]
set south_y [expr {(([$die yMin] + $strip) / $y_grid) * $y_grid}]
set north_y [expr {$south_y + $height + ($channel / $y_grid) * $y_grid}]
for {set index 0} {$index < 8} {incr index} {
  set column [expr {$index % 4}]
  set x [expr {[$die xMin] + $side + $column * ($width + $channel)}]
  set x [expr {(($x + $x_grid - 1) / $x_grid) * $x_grid}]
  if {$index < 4} {
    set y $north_y
    set orientation R0
  } else {
    set y $south_y
    set orientation MX
  }
  set inst [lindex $lanes $index]
  place_macro -macro_name [$inst getName] -location [list [expr {1.0 * $x / $dbu}] [expr {1.0 * $y / $dbu}]] \
    -orientation $orientation
  lassign [$inst getLocation] placed_x placed_y
  puts [format "lane %-10s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {1.0 * $placed_x / $dbu}] [expr {1.0 * $placed_y / $dbu}]]
}

# Keep logic out of the channels
# The channels carry the grid and clock buffers. Without a blockage, global placement pulls link logic
# into them, and its wires then need more tracks than a 10 um channel has. The blockages are soft, so
# the clock tree and repair may still put buffers there.
set south_top [expr {$south_y + $height}]
set north_top [expr {$north_y + $height}]
set blockages 0
for {set column 0} {$column < 3} {incr column} {
  set left [[lindex $lanes $column] getBBox]
  set right [[lindex $lanes [expr {$column + 1}]] getBBox]
  set blockage [odb::dbBlockage_create $block [$left xMax] $south_y [$right xMin] $north_top]
  $blockage setSoft
  incr blockages
}
set west [[lindex $lanes 0] getBBox]
set east [[lindex $lanes 3] getBBox]
set blockage [odb::dbBlockage_create $block [$west xMin] $south_top [$east xMax] $north_y]
$blockage setSoft
incr blockages
puts "soft blockages over $blockages channels"

# Pin the link and element-bus registers to their edges and strips
source [file join $::env(FLOW_SCRIPTS) top_regions.tcl]
