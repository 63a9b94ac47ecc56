# Top taps and row ends

# Drop row pieces under 6 um, so the column channel between the partitions keeps no rows and stays free
# for the east column's input wires. The channel between the action RAMs keeps its rows.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 6.0
