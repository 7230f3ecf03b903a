# setup repair on the placement
# The stock placement step repairs only slew and load, so the placed slack would
# show the unrepaired netlist.
estimate_parasitics -placement
repair_timing -setup
detailed_placement

set block [ord::get_db_block]

# cells by kind
set cells 0
set taps 0
set scan_flops 0
set plain_flops 0
set slvt 0
set area 0.0
set fixed_area 0.0
set micron [expr {double([$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock] || [string match TAPCELL* $name]} {
    set fixed_area [expr {$fixed_area + $size}]
    if {![$master isBlock]} {
      incr taps
    }
    continue
  }
  incr cells
  set area [expr {$area + $size}]
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[string match SDFH* $name]} {
    incr scan_flops
  }
  if {[string match DFFHQN* $name]} {
    incr plain_flops
  }
}

# placed slack at the slow corner, on estimated wires and ideal clocks
estimate_parasitics -placement
set wns [worst_slack -max -corner slow]
set tns [total_negative_slack -max -corner slow]
set hold [worst_slack -min -corner fast]

# mission paths alone: the flow leaves scan_en free so that shift paths get hold repair
set_case_analysis 0 [get_ports scan_en]
set func_wns [worst_slack -max -corner slow]
set func_tns [total_negative_slack -max -corner slow]
unset_case_analysis [get_ports scan_en]

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $micron / $micron}]
set summary [list \
  cells $cells \
  taps $taps \
  cell_area_um2 [format %.1f $area] \
  utilization_pct [format %.1f [expr {100.0 * ($area + $fixed_area) / $core_area}]] \
  slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]] \
  scan_flops $scan_flops \
  plain_flops $plain_flops \
  setup_wns_ps [format %.1f $wns] \
  setup_tns_ps [format %.1f $tns] \
  func_setup_wns_ps [format %.1f $func_wns] \
  func_setup_tns_ps [format %.1f $func_tns] \
  hold_wns_ps [format %.1f $hold]]

set report [open $::env(REPORTS_DIR)/placed.txt w]
dict for {key value} $summary {
  puts $report "$key $value"
  puts "placed $key $value"
}
close $report

report_checks -path_delay max -corner slow -group_path_count 5 -format end
