# Top pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {1.0 * [[$block getDieArea] dy] / $dbu}]
set strip $::env(TOP_STRIP)

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}

proc bits {bus first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# West edge
# Element bits 0 to 255 run in the north strip and 256 to 511 in the south, so each half of the bus has
# its pins beside its own strip.
set north_band "[expr {$die_height - $strip}]-$die_height"
set south_band "0-$strip"
set_io_pin_constraint -region left:* -pin_names [port_names {beam_valid beam_ready beam_data* beam_id* beam_last}]
set_io_pin_constraint -region left:$north_band -pin_names [bits elem_in 0 255]
set_io_pin_constraint -region left:$south_band -pin_names [bits elem_in 256 511]

# East edge
set_io_pin_constraint -region right:* -pin_names [port_names {result_valid result_ready result_data* result_id* result_last result_exp*}]
set_io_pin_constraint -region right:$north_band -pin_names [bits elem_out 0 255]
set_io_pin_constraint -region right:$south_band -pin_names [bits elem_out 256 511]

# South edge
# The clock ports sit at the middle, so that the phase groups' trunks to the outer lane columns are equal.
set die_middle [expr {0.5 * [[$block getDieArea] dx] / $dbu}]
set_io_pin_constraint -region bottom:[expr {$die_middle - 5}]-[expr {$die_middle + 5}] -pin_names {clk test_clk}
set_io_pin_constraint -region bottom:* -pin_names [port_names {rst_n reg_* test_mode scan_en scan_in* scan_out* test_phase}]
