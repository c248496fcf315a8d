# ROWS, ENDCAPS AND TAPS
# Rows are cut at the macros and at the hard blockages of the notch and the
# halos. The channels of facing macros keep their rows up to the pins.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 0 \
  -halo_width_y 0
