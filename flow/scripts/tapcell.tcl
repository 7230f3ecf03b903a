# Taps every 25 um leave each cell within 12.5 um of one, well inside the kit's 30 um.
# Rows are cut 2 um around every macro, and pieces under 14 um are dropped because they would get no tap.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 2 \
  -halo_width_y 2 \
  -row_min_width 14
