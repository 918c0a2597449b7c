# TAPS AND END CAPS
# Row pieces shorter than 14 um, such as those in the pin channels between
# SRAMs, would get no tap, so they are removed and hold no cells.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 14
