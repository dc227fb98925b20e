# Strip regions for the element bus and the column stages

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set side [expr {round($::env(TOP_SIDE_STRIP) * $dbu)}]
set strip [expr {round($::env(TOP_STRIP) * $dbu)}]
set reach [expr {round(24.0 * $dbu)}]

# Make one inclusive region and put the matching registers in it
proc pin_region {name patterns x_low y_low x_high y_high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Snap the box to sites and rows, so that the detailed placer sees whole rows
  set site [expr {round(0.054 * $dbu)}]
  set row [expr {round(0.270 * $dbu)}]
  set x_low [expr {(($x_low + $site - 1) / $site) * $site}]
  set x_high [expr {($x_high / $site) * $site}]
  set y_low [expr {(($y_low + $row - 1) / $row) * $row}]
  set y_high [expr {($y_high / $row) * $row}]

  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x_low $y_low $x_high $y_high
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern [string map {\\ {}} $inst_name]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    utl::error FLW 941 "region $name matches no cell"
  }
  puts "region $name: $count cells"
}

set x_min [$core xMin]
set x_max [$core xMax]
set y_min [$core yMin]
set y_max [$core yMax]
set width [expr {$x_max - $x_min}]
set north_low [expr {$y_max - $strip}]
set south_high [expr {$y_min + $strip}]

# Keep the element bus's first and last stages at the pins, and the middle stages at one and two thirds
# of the width, so that each stage spans a third of the die, as the plan places them. The element bus
# takes the outer half of each strip and the column stages the inner half by the lanes' pins,
# because the detailed placer cannot legalize two groups' cells where their regions overlap.
set half [expr {$strip / 2}]
foreach row {north south} y_low [list [expr {$y_max - $half}] $y_min] y_high [list $y_max [expr {$y_min + $half}]] {
  pin_region elem_stage1_$row [list "u_elem_pipe.stage1_${row}*"] $x_min $y_low [expr {$x_min + $side}] $y_high
  pin_region elem_stage4_$row [list "u_elem_pipe.stage4_${row}*"] [expr {$x_max - $side}] $y_low $x_max $y_high
  foreach stage {2 3} share {1 2} {
    set centre [expr {$x_min + $share * $width / 3}]
    pin_region elem_stage${stage}_$row [list "u_elem_pipe.stage${stage}_${row}*"] \
      [expr {$centre - $reach}] $y_low [expr {$centre + $reach}] $y_high
  }
}

# Keep each row's column stages in the row's strip
# The column stage over column k drives lane k's reset and configuration pins, so it stays over its lane.
# Each row's control stage is left free, so that it settles between the registers in the south strip and
# column stage 0. Brackets in the patterns are escaped, since they would otherwise match a set of
# characters.
foreach row {0 1} y_low [list $north_low [expr {$y_min + $half}]] y_high [list [expr {$y_max - $half}] $south_high] \
    lanes {{0 1 2 3} {4 5 6 7}} {
  foreach column {0 1 2 3} {
    set lane [[$block findInst u_lane[lindex $lanes $column]] getBBox]
    pin_region column_stage_${row}_$column [list "g_row\\\[$row\\\].g_column\\\[$column\\\].u_stage.*"] \
      [$lane xMin] $y_low [$lane xMax] $y_high
  }
}

# Keep the core reset synchronizer at the middle of the south strip
# Its stages drive every column stage and the result link's synchronizer over column 3. Left free, it stood
# 475 um west of that synchronizer, whose recovery then missed by 30.7 ps over 30 buffers (top run 36d).
set die_middle [expr {($x_min + $x_max) / 2}]
pin_region core_reset [list "u_core_reset.*"] [expr {$die_middle - $reach}] $y_min [expr {$die_middle + $reach}] \
  [expr {$y_min + $half}]

# Keep the result link's reset register just below the middle of the east strip and its synchronizer over
# column 3
# The register's loads follow the result pins along the whole east edge, so near the middle no load is much
# more than half the edge away. It stays clear of the middle channel's east end, where both rows' result
# buses enter the strip: beside it the routed ECO's buffers left 268 router violations (top run 37).
# The synchronizer and its hold stages take the south strip's outer half at the west end of column 3,
# about 250 um from the core reset at the middle of the south strip and 450 um from the register, since
# each of the two legs has one cycle; at the east strip's south end, 650 um from the core reset, its
# recovery missed by 104 ps (run 15). The gating synchronizer of result_valid stays beside the register
# and the pin.
set middle [expr {($y_min + $y_max) / 2}]
pin_region link_reset [list "u_result_merge.link_rst_n*" "u_result_merge.u_link_gate.*"] [expr {$x_max - $side}] \
  [expr {$middle - 3 * $reach}] $x_max [expr {$middle - $reach}]
set column3 [[$block findInst u_lane7] getBBox]
pin_region link_sync [list "u_result_merge.u_link_reset.*" "u_result_merge.link_hold*"] [$column3 xMin] $y_min \
  [expr {[$column3 xMin] + 2 * $reach}] [expr {$y_min + $half}]

# Keep the output slot's arbiter together in the east strip, above the link reset's region
# Its round-robin choice reaches its grant and last-served registers from the full bits of both rows'
# slots over column 2 and the valid pins of lanes 3 and 7, through about twelve gates. Left free, the
# placer strung those gates along the 450 um from the north row's slot to the result pins, with slew
# buffers between them, and the path missed setup by 229.1 ps (top run 27). The region holds the
# arbiter's control registers and their combinational fan-in, where run 23's placement had put them.
# The cone starts at the registers' data pins and stops at registers, blocks and clock cells.
proc fanin_cone {roots limit} {
  set cone {}
  set visited [dict create]
  set queue {}
  foreach inst $roots {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend queue $iterm
      }
    }
  }
  while {[llength $queue] > 0} {
    set iterm [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} {
        continue
      }
      set driver [$other getInst]
      set master [$driver getMaster]
      if {[$master isBlock] || [$master isSequential] || [string match u_test_clocks.* [$driver getName]] ||
          [$driver getName] in $cone} {
        continue
      }
      lappend cone [$driver getName]
      if {[llength $cone] > $limit} {
        utl::error FLW 942 "the fan-in cone holds more than $limit cells"
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          lappend queue $input
        }
      }
    }
  }
  return $cone
}

set arbiter_roots {}
foreach inst [$block getInsts] {
  if {[regexp {^u_result_merge\.u_out\.(source_grant|last_served|slot_full|slot_lane)} [string map {\\ {}} [$inst getName]]]} {
    lappend arbiter_roots $inst
  }
}
if {[llength $arbiter_roots] == 0} {
  utl::error FLW 943 "no register of the output slot's arbiter"
}
set arbiter_cells [concat [lmap inst $arbiter_roots {$inst getName}] [fanin_cone $arbiter_roots 400]]
pin_region out_arbiter [lmap name $arbiter_cells {string map {\\ {} \[ \\\[ \] \\\]} $name}] \
  [expr {$x_max - $side}] [expr {$middle + $reach}] $x_max [expr {$middle + 3 * $reach}]

# Keep the output slot's data path in the east strip above the arbiter
# Each bit takes both rows' copies and the beats of lanes 3 and 7, so half of its sources cross the lane rows
# wherever it sits. Left free, the slot settled in the north and south strips over column 3, and those 526
# crossings filled the channel between lanes 6 and 7. From the east strip they run up the strip instead.
# Split into a box on each side of the arbiter, the slot drew its sources along the whole strip, which then
# overflowed.
set slot_roots {}
foreach inst [$block getInsts] {
  if {[regexp {^u_result_merge\.u_out\.slot_data} [string map {\\ {}} [$inst getName]]]} {
    lappend slot_roots $inst
  }
}
if {[llength $slot_roots] == 0} {
  utl::error FLW 944 "no data register of the output slot"
}
set slot_cells [lmap inst $slot_roots {$inst getName}]
foreach name [fanin_cone $slot_roots 2000] {
  if {$name ni $arbiter_cells} {
    lappend slot_cells $name
  }
}
pin_region out_slot [lmap name $slot_cells {string map {\\ {} \[ \\\[ \] \\\]} $name}] \
  [expr {$x_max - $side}] [expr {$middle + 3 * $reach}] $x_max $north_low
