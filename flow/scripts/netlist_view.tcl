# Stage netlist

# Read the stage
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)

# Leave out cells without a function
# Taps and other physical cells have no Liberty view, and a netlist reader would take them for
# unknown modules.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  if {[llength [get_lib_cells -quiet */$master]] == 0} {
    lappend physical $master
  }
}
puts "leaving out [join $physical {, }]"

# Write the netlist
write_verilog -remove_cells $physical $::env(OUT)
