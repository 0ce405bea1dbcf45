# ============================================================================
# tapcell.tcl : row keep-outs around macros, taps and end caps
# ============================================================================

# Rows stop 1 um short of every macro, and every row segment gets a tap at
# each end, so the short rows beside macros are tapped too. Taps stand 25 um
# apart, inside the kit's 30 um reach.
tapcell \
  -distance        25 \
  -tapcell_master  $::env(TAP_CELL_NAME) \
  -endcap_master   $::env(TAP_CELL_NAME) \
  -halo_width_x    $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y    $::env(MACRO_ROWS_HALO_Y)
