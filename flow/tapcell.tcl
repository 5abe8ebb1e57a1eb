# TAPS
# Taps every 25 um give every cell a tap within 30 um along both wells. Rows are cut 1.08 um
# around each macro, and the stubs left beside the macros get end taps too.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 2.0
