# Taps every 14 um; rows are cut a halo's width around the macros
# The taps alternate between rows, so a row shorter than two tap distances can
# be left without one. Such rows (the slots between macro columns) are removed.
tapcell \
  -distance 14 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO) \
  -row_min_width 28
