source [file join [file dirname [info script]] ports.tcl]

# west to east along the south edge
# The tile's pins face the spine: rows above it are placed as drawn and rows below it mirrored about the x axis.
# Each chain's input lies where its serpentine starts, at the west end and in the middle.
set broadcast [ports_matching bc_data*]
set half [expr {[llength $broadcast] / 2}]
set order [concat \
  [ports_matching {scan_in\[0\]}] \
  [ports_matching scan_en] \
  [ports_matching tile_index*] \
  [ports_matching rst_core_n] \
  [ports_matching stall] \
  [ports_matching bc_valid] \
  [lrange $broadcast 0 [expr {$half - 1}]] \
  [ports_matching {scan_out\[0\]}] \
  [ports_matching clk_core] \
  [ports_matching {scan_in\[1\]}] \
  [lrange $broadcast $half end] \
  [ports_matching mo_valid] \
  [ports_matching mo_data*] \
  [ports_matching {scan_out\[1\]}]]

set die [[ord::get_db_block] getDieArea]
set die_width [expr {[$die dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set corner 2.0
spread $order M5 south $corner [expr {$die_width - $corner}]
check_pins_placed
