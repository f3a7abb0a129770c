# TAPS
# ASAP7 needs a tap within 30 um along both wells. Taps stand 25 um apart and
# every row segment, the short ones in the SRAM channels too, ends in a tap.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
