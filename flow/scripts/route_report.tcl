# the final database, where the script runs on its own after the flow
if {[ord::get_db_block] eq "NULL"} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design 6_final.odb 6_final.sdc
  set_propagated_clock [all_clocks]
}

# the final routes by sign-off's extraction
source [file join [file dirname [file normalize [info script]]] extract_routes.tcl]
set spef [extract_routes 6_final_routes]

# The level's SPEF, which the views, the hand-off and the corner reports read, is this extraction too.
file copy -force $spef $::env(RESULTS_DIR)/6_final.spef

# port budgets against the routed tree, then the SPEF at each corner
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
read_routed_parasitics $spef

# slack at each corner, one corner a session
# The sessions run side by side, each on one thread, and the report takes their figures. Each one is opened as a pipe
# for writing, so that its output goes to its own log and closing it waits for its end and fails with it.
set timing_sessions {}
set timing_script [file join [file dirname [file normalize [info script]]] routed_timing.tcl]
foreach corner {slow typical fast} {
  set result $::env(REPORTS_DIR)/routed_slack_$corner.txt
  file delete $result
  set command [list env ROUTED_TIMING_CORNER=$corner ROUTED_TIMING_DEF=$::env(OBJECTS_DIR)/6_final_routes.def \
    ROUTED_TIMING_SPEF=$spef ROUTED_TIMING_SDC=$::env(MODE_SDC) ROUTED_TIMING_REPORT=$result \
    openroad -no_init -no_splash -threads 1 -exit $timing_script]
  dict set timing_sessions $corner [list [open "|$command >& $::env(LOG_DIR)/routed_timing_$corner.log" w] $result]
}
set slack {}
dict for {corner entry} $timing_sessions {
  lassign $entry session result
  close $session
  set figures [open $result]
  foreach line [split [read $figures] "\n"] {
    if {[llength $line] == 2} {
      dict set slack $corner [lindex $line 0] [lindex $line 1]
    }
  }
  close $figures
  foreach key {setup setup_tns hold func_setup func_setup_tns func_hold} {
    if {![dict exists $slack $corner $key]} {
      error "routed timing at the $corner corner gave no $key figure, see $::env(LOG_DIR)/routed_timing_$corner.log"
    }
  }
}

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
set spare_prefix $::env(SPARE_PREFIX)
set spare_sets {}
set spare_cells 0
set spare_area 0.0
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
  if {[string match ${spare_prefix}* [$inst getName]]} {
    incr spare_cells
    set spare_area [expr {$spare_area + $size}]
    dict set spare_sets [lindex [split [string range [$inst getName] [string length $spare_prefix] end] _] 0] 1
  }
}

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
  spare_sets [dict size $spare_sets] \
  spare_cells $spare_cells \
  spare_area_um2 [format %.1f $spare_area] \
  setup_wns_ps [format %.1f [dict get $slack slow setup]] \
  setup_tns_ps [format %.1f [dict get $slack slow setup_tns]] \
  hold_slow_ps [format %.1f [dict get $slack slow hold]] \
  hold_fast_ps [format %.1f [dict get $slack fast hold]] \
  func_setup_wns_ps [format %.1f [dict get $slack slow func_setup]] \
  func_setup_tns_ps [format %.1f [dict get $slack slow func_setup_tns]] \
  func_hold_slow_ps [format %.1f [dict get $slack slow func_hold]] \
  func_hold_fast_ps [format %.1f [dict get $slack fast func_hold]] \
  func_setup_typical_ps [format %.1f [dict get $slack typical func_setup]] \
  func_hold_typical_ps [format %.1f [dict get $slack typical func_hold]] \
  func_setup_fast_ps [format %.1f [dict get $slack fast func_setup]]]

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
