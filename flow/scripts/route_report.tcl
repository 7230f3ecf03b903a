# the final database, where the script runs on its own after the flow
# It is loaded as the final report leaves it, with propagated clocks and the SPEF read once, because the mode's SDC
# takes its port budgets from the clock arrivals at the time it is read.
if {[ord::get_db_block] eq "NULL"} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design 6_final.odb 6_final.sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(RESULTS_DIR)/6_final.spef
}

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
set macros {}
set micron [expr {double([$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set block_area [expr {$block_area + $size}]
    lappend macros $inst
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

# signal nets without wires
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL" && [llength [$net getSWires]] == 0} {
    incr unrouted
  }
}

# supply pins off the supply nets
set unconnected_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      incr unconnected_supply
    }
  }
}

# macros outside the core, overlapping another or not placed
set core [$block getCoreArea]
set illegal_macros 0
foreach inst $macros {
  set box [$inst getBBox]
  set illegal [expr {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}}]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    set illegal 1
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      set illegal 1
    }
  }
  incr illegal_macros $illegal
}

set core_area [expr {[$core dx] * [$core dy] / $micron / $micron}]
set summary [list \
  cells $cells \
  cell_area_um2 [format %.1f $area] \
  utilization_pct [format %.1f [expr {100.0 * ($area + $tap_area + $block_area) / $core_area}]] \
  slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]] \
  slvt_cells $slvt \
  router_violations $markers \
  unrouted_nets $unrouted \
  unconnected_supply_pins $unconnected_supply \
  macros [llength $macros] \
  illegal_macros $illegal_macros \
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
