# Taps and end caps
# Rows stop one halo short of the SRAMs, so the channel between a pair keeps its own short rows.

set halo $::env(LANE_SRAM_HALO)
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo \
  -halo_width_y $halo
