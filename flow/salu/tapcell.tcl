# Top taps and row ends

# Drop row pieces under 5 um. The column channel between the partitions keeps its rows of 5.87 um for
# the east column's input registers, and the channel between the action RAMs keeps its rows too.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 5.0
