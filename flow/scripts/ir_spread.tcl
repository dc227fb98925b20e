# Static drop with the lanes' power spread over tiles

set net_name $::env(NET)
set tiles $::env(TILES)
set out $::env(OUT)
if {![string is integer -strict $tiles] || $tiles < 1} {
  error "TILES must be a whole number of at least 1, not '$tiles'"
}
if {![string is double -strict $::env(LANE_POWER_MW)] || $::env(LANE_POWER_MW) <= 0} {
  error "LANE_POWER_MW must be a power in mW, not '$::env(LANE_POWER_MW)'"
}

# Read the layout
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(LANE_LEF)
if {[file extension $::env(TOP_DB)] eq ".def"} {
  read_def $::env(TOP_DB)
} else {
  read_db $::env(TOP_DB)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet $net_name]
if {$net eq "NULL"} {
  error "the layout has no net $net_name"
}

# Set the kit's sheet and via resistances, as the sign-off's drop analysis applies them
# Metal in ohms per square, cuts in ohms per cut.
set resistances {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401 Pad 0.401
  V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
}
dict for {layer_name ohms} $resistances {
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "the technology has no layer $layer_name"
  }
  $layer setResistance $ohms
}

# Find the lanes and their supply pins
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "apc_lane"} {
    lappend lanes $inst
  }
}
if {![llength $lanes]} {
  error "the layout holds no apc_lane instance"
}
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [$lane_master getWidth]
set lane_height [$lane_master getHeight]
set supply_shapes {}
foreach mterm [$lane_master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend supply_shapes [list [$mterm getName] [[$box getTechLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# Write one tile master for each place in the lane
# The router's odb has no call that makes a master's pins, so the tiles go in as a LEF of their own.
# Tile edges fall on whole database units, so tiles of one lane can differ by a unit in size.
proc edge {count index size} {
  return [expr {($index * $size + $count / 2) / $count}]
}
proc microns {value} {
  return [format %.4f [expr {double($value) / $::dbu}]]
}
set tile_lef_name $out.tiles.lef
set tile_lef [open $tile_lef_name w]
puts $tile_lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\nUNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
set tile_boxes {}
for {set column 0} {$column < $tiles} {incr column} {
  for {set row 0} {$row < $tiles} {incr row} {
    set x0 [edge $tiles $column $lane_width]
    set x1 [edge $tiles [expr {$column + 1}] $lane_width]
    set y0 [edge $tiles $row $lane_height]
    set y1 [edge $tiles [expr {$row + 1}] $lane_height]
    set name apc_lane_tile${tiles}_${column}_${row}
    dict set tile_boxes $name [list $x0 $y0 $x1 $y1]
    puts $tile_lef "MACRO $name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE [microns [expr {$x1 - $x0}]] BY [microns [expr {$y1 - $y0}]] ;"
    set pins {}
    foreach shape $supply_shapes {
      lassign $shape pin layer left bottom right top
      set left [expr {max($left, $x0) - $x0}]
      set right [expr {min($right, $x1) - $x0}]
      set bottom [expr {max($bottom, $y0) - $y0}]
      set top [expr {min($top, $y1) - $y0}]
      if {$left < $right && $bottom < $top} {
        dict lappend pins $pin "      LAYER $layer ;\n        RECT [microns $left] [microns $bottom] [microns $right] [microns $top] ;"
      }
    }
    foreach mterm [$lane_master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set pin [$mterm getName]
      if {![dict exists $pins $pin]} {
        error "tile $column $row of $tiles x $tiles holds no shape of the lane's $pin pin; use fewer tiles"
      }
      puts $tile_lef "  PIN $pin\n    DIRECTION INOUT ;\n    USE [$mterm getSigType] ;\n    PORT"
      puts $tile_lef [join [dict get $pins $pin] \n]
      puts $tile_lef "    END\n  END $pin"
    }
    puts $tile_lef "END $name\n"
  }
}
puts $tile_lef "END LIBRARY"
close $tile_lef
read_lef -library $tile_lef_name

# Replace each lane by its tiles, in the lane's own orientation
# A tile is placed at its box's lower left corner after the lane's mirror, which is how the layout places instances.
set lane_outlines {}
set tile_names {}
foreach lane $lanes {
  set lane_name [$lane getName]
  set orient [$lane getOrient]
  set lane_box [$lane getBBox]
  set left [$lane_box xMin]
  set bottom [$lane_box yMin]
  set right [$lane_box xMax]
  set top [$lane_box yMax]
  dict set lane_outlines $lane_name [list $left $bottom $right $top]
  set supplies {}
  foreach iterm [$lane getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      dict set supplies [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $lane
  dict for {master_name box} $tile_boxes {
    lassign $box x0 y0 x1 y1
    switch $orient {
      R0 { set x [expr {$left + $x0}]; set y [expr {$bottom + $y0}] }
      MX { set x [expr {$left + $x0}]; set y [expr {$top - $y1}] }
      MY { set x [expr {$right - $x1}]; set y [expr {$bottom + $y0}] }
      R180 { set x [expr {$right - $x1}]; set y [expr {$top - $y1}] }
      default { error "$lane_name is placed $orient, which the tiling does not handle" }
    }
    set tile_name ${lane_name}_[string range $master_name [string length apc_lane_] end]
    set tile [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $tile_name]
    $tile setOrient $orient
    $tile setLocation $x $y
    $tile setPlacementStatus FIRM
    set placed [$tile getBBox]
    if {[$placed xMin] < $left || [$placed xMax] > $right || [$placed yMin] < $bottom || [$placed yMax] > $top} {
      error "$tile_name lies outside $lane_name"
    }
    dict for {pin supply} $supplies {
      [$tile findITerm $pin] connect $supply
    }
    lappend tile_names $tile_name
  }
}
puts "replaced [llength $lanes] lanes by $tiles x $tiles tiles each"

# Give every instance its power
# The power file names instances without the layout's escapes. The lanes' power comes from the sign-off's
# configuration, which the power file leaves at zero.
set layout_names {}
foreach inst [$block getInsts] {
  dict set layout_names [string map {\\ {}} [$inst getName]] [$inst getName]
}
set power_file [open $::env(POWER_FILE)]
set header [split [gets $power_file] \t]
set name_column [lsearch -exact $header instance]
set power_column [lsearch -exact $header total_w]
if {$name_column < 0 || $power_column < 0} {
  error "$::env(POWER_FILE) has no instance and total_w columns"
}
set total_watts 0.0
set powered 0
set line_number 1
while {[gets $power_file line] >= 0} {
  incr line_number
  set fields [split $line \t]
  set name [lindex $fields $name_column]
  set watts [lindex $fields $power_column]
  if {![string is double -strict $watts]} {
    error "$::env(POWER_FILE):$line_number: cannot read the power of '$name'"
  }
  if {[dict exists $lane_outlines $name]} {
    if {$watts != 0.0} {
      error "$::env(POWER_FILE) gives $name $watts W, where the lanes' power comes from the configuration"
    }
    continue
  }
  if {$watts == 0.0} {
    continue
  }
  if {![dict exists $layout_names $name]} {
    error "$::env(POWER_FILE):$line_number: no instance $name in the layout"
  }
  set_pdnsim_inst_power -inst [dict get $layout_names $name] -power $watts
  set total_watts [expr {$total_watts + $watts}]
  incr powered
}
close $power_file
set tile_watts [expr {$::env(LANE_POWER_MW) * 1e-3 / ($tiles * $tiles)}]
foreach tile_name $tile_names {
  set_pdnsim_inst_power -inst $tile_name -power $tile_watts
  set total_watts [expr {$total_watts + $tile_watts}]
}
puts "powered $powered cells and [llength $tile_names] tiles, [format %.2f [expr {$total_watts * 1e3}]] mW in all"

# Set the supply voltages
foreach supply [$block getNets] {
  switch [$supply getSigType] {
    POWER { set_pdnsim_net_voltage -net [$supply getName] -voltage $::env(SUPPLY_VOLTS) }
    GROUND { set_pdnsim_net_voltage -net [$supply getName] -voltage 0 }
  }
}
set net_volts [expr {[$net getSigType] eq "POWER" ? $::env(SUPPLY_VOLTS) : 0.0}]

# Feed the net at the bump points alone
# The solver feeds a net at all of its pins, so the net's own pins become plain wires and the bump points
# become its only pin. Each point is a square as wide as the M9 straps.
set bumps [open $::env(BUMPS)]
set points {}
while {[gets $bumps line] >= 0} {
  if {[regexp "^\\s*$net_name\\s*=\\s*\\\[" $line]} {
    set points [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $line]
  }
}
close $bumps
if {![llength $points]} {
  error "$::env(BUMPS) gives no bump point of $net_name"
}
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
  set port [odb::dbBTerm_create $net ${net_name}_bumps]
}
set source_pin [odb::dbBPin_create $port]
set half_size [expr {round(0.8 * $dbu)}]
foreach {match layer_name x y} $points {
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "$::env(BUMPS) puts a bump on $layer_name, which the technology does not have"
  }
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  odb::dbBox_create $source_pin $layer [expr {$x - $half_size}] [expr {$y - $half_size}] \
    [expr {$x + $half_size}] [expr {$y + $half_size}]
}
$source_pin setPlacementStatus FIRM
puts "feeding $net_name at [expr {[llength $points] / 4}] bump points"

# Solve
check_power_grid -net $net_name
analyze_power_grid -net $net_name -voltage_file $out.voltage.csv

# Find the worst drop on the whole die, on the top's own cells and in each lane
set worst [dict create die {0.0 {} 0 0} top {0.0 {} 0 0}]
dict for {lane_name outline} $lane_outlines {
  dict set worst $lane_name {0.0 {} 0 0}
}
set voltages [open $out.voltage.csv]
gets $voltages
set pins 0
while {[gets $voltages line] >= 0} {
  lassign [split $line ,] inst terminal layer_name x y volts
  set drop [expr {abs($volts - $net_volts) * 1e3}]
  incr pins
  set x_dbu [expr {$x * $dbu}]
  set y_dbu [expr {$y * $dbu}]
  set region top
  dict for {lane_name outline} $lane_outlines {
    lassign $outline left bottom right top
    if {$x_dbu >= $left && $x_dbu <= $right && $y_dbu >= $bottom && $y_dbu <= $top} {
      set region $lane_name
      break
    }
  }
  foreach place [list die $region] {
    if {$drop > [lindex [dict get $worst $place] 0]} {
      dict set worst $place [list $drop $inst $x $y]
    }
  }
}
close $voltages
if {!$pins} {
  error "$out.voltage.csv holds no pin"
}

# Write the report
proc percent {drop} {
  return [format %.3f [expr {$drop / 1e3 / $::env(SUPPLY_VOLTS) * 100}]]
}
set report [open $out.drop w]
puts $report "net\t$net_name"
puts $report "supply_v\t$::env(SUPPLY_VOLTS)"
puts $report "tiles\t$tiles"
puts $report "lane_power_mw\t$::env(LANE_POWER_MW)"
puts $report "power_mw\t[format %.3f [expr {$total_watts * 1e3}]]"
puts $report "bump_points\t[expr {[llength $points] / 4}]"
puts $report "pins\t$pins"
foreach place [concat die top [dict keys $lane_outlines]] {
  lassign [dict get $worst $place] drop inst x y
  puts $report "drop\t$place\t[format %.3f $drop]\t[percent $drop]\t$inst\t$x\t$y"
}
close $report
puts "worst drop of $net_name: [format %.2f [lindex [dict get $worst die] 0]] mV, [percent [lindex [dict get $worst die] 0]]% at [lrange [dict get $worst die] 1 end]"
