# ============================================================================
# tapcell.tcl
# Row cutting, end caps and well taps
# ============================================================================

# Row pieces under 14 um, such as the channel between two slices, would get
# no tap, so they are dropped and carry routing only.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 14
