# Rows are cut around the macros by their keep-out, then taps and end caps go in.
# signoff allows 30 um from a tap along each well; 25 leaves room.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
