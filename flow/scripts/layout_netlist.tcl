# Netlist and cell figures of a final layout

# Read the layout
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Count cells by threshold voltage and hold buffers by the repair's name
# Blocks, taps, fillers and ties are left out, as layout_figures.tcl counts them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set physical {}
set counts [dict create R 0 L 0 SL 0]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
    lappend physical [$master getName]
    continue
  }
  if {[$master isBlock] || $type in {CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
    dict incr counts $flavor
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
set figures [open $::env(FIGURES) w]
puts $figures "cells_rvt\t[dict get $counts R]"
puts $figures "cells_lvt\t[dict get $counts L]"
puts $figures "cells_slvt\t[dict get $counts SL]"
puts $figures "cell_area_um2\t[format %.3f $cell_area]"
puts $figures "hold_buffers\t$hold_count"
puts $figures "hold_buffer_area_um2\t[format %.3f $hold_area]"
close $figures
puts "wrote $::env(FIGURES)"

# Write the netlist without fillers, decaps and taps
set physical [lsort -unique $physical]
puts "leaving out [join $physical {, }]"
write_verilog -remove_cells $physical $::env(OUT)
puts "wrote $::env(OUT)"
