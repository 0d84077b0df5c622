# Taps and end caps

# Place a tap every 25 um in each row, offset by half in alternate rows, so that
# every cell lies within 12.5 um of a tap on both of its wells. Each row fragment
# beside a macro starts and ends with a tap, which keeps short rows covered.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
