# Tap cells

# Drop rows shorter than 14 um, which cannot hold a tap
# That clears the channels between tiles and the strips beside them, so no cell lands out of reach of a tap.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -tap_prefix TAP_ \
  -endcap_prefix PHY_EDGE_ \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 14
