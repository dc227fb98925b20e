# Layout picture

# Read the layout
# This runs in OpenROAD, which draws, with QT_QPA_PLATFORM=offscreen.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Draw it
save_image -resolution $::env(RESOLUTION) $::env(PICTURE)
