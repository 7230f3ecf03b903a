source [file join [file dirname [info script]] ports.tcl]
source [file join [file dirname [info script]] top_plan.tcl]

set pin_margin 2.0

# west edge, north to south: symbols above the SRAM stack, channel updates below it
# Each handshake pair stands at the end of its group that is nearest the SRAM stack and its logic.
set symbols [concat [ports_matching sym_data*] [ports_matching sym_valid] [ports_matching sym_ready]]
set channel_updates [concat [ports_matching chan_valid] [ports_matching chan_ready] [ports_matching chan_data*]]
spread $symbols M4 west [expr {$die_y1 - $pin_margin}] [expr {$west_stack_y1 + $sram_gap}]
spread $channel_updates M4 west [expr {$west_stack_y0 - $sram_gap}] [expr {$die_y0 + $pin_margin}]

# east edge, north of the LLR SRAMs
set llrs [concat [ports_matching llr_data*] [ports_matching llr_ready] [ports_matching llr_valid]]
spread $llrs M4 east [expr {$die_y1 - $pin_margin}] [expr {$east_stack_y1 + $sram_gap}]

# north edge over the west band: registers, the register clock and reset, and the clk_cfg chain
set north [concat \
  [ports_matching axil_aw*] \
  [ports_matching axil_w*] \
  [ports_matching axil_b*] \
  [ports_matching axil_ar*] \
  [ports_matching axil_r*] \
  [ports_matching clk_cfg] \
  [ports_matching rst_cfg_n] \
  [ports_matching scan_en] \
  [ports_matching {scan_in\[32\]}] \
  [ports_matching {scan_out\[32\]}]]
spread $north M5 north [expr {$die_x0 + $pin_margin}] [expr {$west_band - $pin_margin}]

# north edge over each tile column: the ports of the chains that pass through that column's tiles
# Chain k runs through tile k div 2, which stands in column k div 8.
for {set column 0} {$column < 4} {incr column} {
  set chain_ports {}
  for {set chain 0} {$chain < 32} {incr chain} {
    if {$chain / 8 == $column} {
      lappend chain_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
  }
  set x0 [lindex $column_x $column]
  spread $chain_ports M5 north [expr {$x0 + $pin_margin}] [expr {$x0 + $tile_width - $pin_margin}]
}

# The core clock and reset enter over the channel between columns 1 and 2, at the middle of the array.
set clock_x [expr {[lindex $column_x 2] - $channel / 2.0}]
spread [concat [ports_matching rst_core_n] [ports_matching clk_core]] M5 north [expr {$clock_x - 1.0}] [expr {$clock_x + 1.0}]

check_pins_placed
