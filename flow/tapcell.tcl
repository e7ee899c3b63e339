# Taps

# Cut the rows around each macro by its halo, so that the halo holds no cell and no tap.
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO_UM) -halo_width_y $::env(MACRO_HALO_UM)
