# port budgets against the routed tree
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

# extracted parasitics at both corners
# The final report reads the SPEF once, which leaves hold at the fast corner a few ps off sign-off, so each corner
# reads it again. This also comes after the SDC, whose loads would otherwise be timed wrongly.
set spef $::env(RESULTS_DIR)/6_final.spef
read_spef -corner slow $spef
read_spef -corner fast $spef

set block [ord::get_db_block]

# cells by kind, without taps, fillers and decaps
set cells 0
set slvt 0
set area 0.0
set tap_area 0.0
set block_area 0.0
set hold_buffers 0
set hold_area 0.0
set micron [expr {double([$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set block_area [expr {$block_area + $size}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $size}]
    continue
  }
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  incr cells
  set area [expr {$area + $size}]
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
    set hold_area [expr {$hold_area + $size}]
  }
}

# slack with the routed tree and extracted wires
set wns [worst_slack -max -corner slow]
set tns [total_negative_slack -max -corner slow]
set hold_slow [worst_slack -min -corner slow]
set hold_fast [worst_slack -min -corner fast]

# mission paths alone
set_case_analysis 0 [get_ports scan_en]
set func_wns [worst_slack -max -corner slow]
set func_tns [total_negative_slack -max -corner slow]
set func_hold_slow [worst_slack -min -corner slow]
set func_hold_fast [worst_slack -min -corner fast]
unset_case_analysis [get_ports scan_en]

# markers that the detailed router left
set markers 0
set drc [open $::env(REPORTS_DIR)/5_route_drc.rpt]
foreach line [split [read $drc] "\n"] {
  if {[string match "violation type*" [string trim $line]]} {
    incr markers
  }
}
close $drc

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $micron / $micron}]
set summary [list \
  cells $cells \
  cell_area_um2 [format %.1f $area] \
  utilization_pct [format %.1f [expr {100.0 * ($area + $tap_area + $block_area) / $core_area}]] \
  slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]] \
  router_violations $markers \
  hold_buffers $hold_buffers \
  hold_buffer_area_um2 [format %.1f $hold_area] \
  hold_buffer_area_pct [format %.2f [expr {100.0 * $hold_area / $area}]] \
  setup_wns_ps [format %.1f $wns] \
  setup_tns_ps [format %.1f $tns] \
  hold_slow_ps [format %.1f $hold_slow] \
  hold_fast_ps [format %.1f $hold_fast] \
  func_setup_wns_ps [format %.1f $func_wns] \
  func_setup_tns_ps [format %.1f $func_tns] \
  func_hold_slow_ps [format %.1f $func_hold_slow] \
  func_hold_fast_ps [format %.1f $func_hold_fast]]

set report [open $::env(REPORTS_DIR)/routed.txt w]
dict for {key value} $summary {
  puts $report "$key $value"
  puts "routed $key $value"
}
close $report

set clock_report $::env(ROUTED_CLOCK_REPORT)
source [file join [file dirname [info script]] clock_report.tcl]

report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
