# TAPS
# ASAP7 needs a tap within 30 um along both wells. With a distance of 25 a row
# gets a tap every 50 um and the next row is shifted by 25 um, so each well,
# shared by two rows, has one every 25 um. Every row segment also ends in a
# tap, the short rows of the SRAM channels too.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
