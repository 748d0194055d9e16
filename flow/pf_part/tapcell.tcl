# TAPS
# Taps every 25 um, staggered row to row, keep each cell within 12.5 um of a
# tap along both wells, well inside the kit's 30 um. Tap cells also close
# every row end, so the 10 um rows of the bank channels carry a tap at each
# end and need none between.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
