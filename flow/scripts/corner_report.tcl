# leakage of a level and, at the top, the clock arrival at the sixteen tile clock pins, at one corner
# One corner is loaded in each session. The tiles and SRAMs are timed by their views, so the top's leakage holds
# their leakage from those views.
set corner $::env(CORNER_NAME)
foreach name {NETLIST SPEF MODE_SDC_FILE} {
  if {![file exists $::env($name)]} {
    puts "CORNER FAIL $corner: no file $::env($name)"
    exit 1
  }
}
foreach file $::env(LIBERTY_FILES) {
  read_liberty $file
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC_FILE)
read_spef $::env(SPEF)

set report [open $::env(CORNER_REPORT) w]
proc figure {report key value} {
  puts $report "$key $value"
  puts "corner $key $value"
}

# tile clock pins, with the derates and without
set tile_pins [get_pins -quiet g_tile*/clk_core]
if {$::env(DESIGN) eq "mdet_top"} {
  if {[llength $tile_pins] != 16} {
    puts "CORNER FAIL $corner: [llength $tile_pins] tile clock pins, expected 16"
    exit 1
  }
  foreach {label early_derate late_derate} {derated 0.95 1.05 own 1.0 1.0} {
    set_timing_derate -early $early_derate
    set_timing_derate -late $late_derate
    set early {}
    set late {}
    foreach pin $tile_pins {
      lappend early [get_property $pin arrival_min_rise]
      lappend late [get_property $pin arrival_max_rise]
    }
    foreach value [concat $early $late] {
      if {![string is double -strict $value] || abs($value) > 1e6} {
        puts "CORNER FAIL $corner: no arrival of clk_core at a tile clock pin"
        exit 1
      }
    }
    figure $report tile_pin_${label}_earliest_ps [format %.1f [tcl::mathfunc::min {*}$early]]
    figure $report tile_pin_${label}_latest_ps [format %.1f [tcl::mathfunc::max {*}$late]]
  }
}

# leakage over every cell of the level, from the power report's total row
with_output_to_variable power {report_power}
if {![regexp {\nTotal\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power -> internal switching leakage total]} {
  puts $power
  puts "CORNER FAIL $corner: no total in the power report"
  exit 1
}
figure $report leakage_mw [format %.3f [expr {1000.0 * $leakage}]]
close $report

# leakage of each instance, when asked for
# The table ends with the design's leakage in watts at full precision, against which its reader checks the sum.
if {[info exists ::env(CORNER_INSTANCES)]} {
  set design_leakage [lindex [sta::design_power [sta::cmd_scene]] 2]
  set table [open $::env(CORNER_INSTANCES) w]
  puts $table "instance\tcell\tleakage_w"
  foreach inst [sta::network_leaf_instances] {
    set power [sta::instance_power $inst [sta::cmd_scene]]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] [lindex $power 2]] \t]
  }
  puts $table "# total_w $design_leakage"
  close $table
}
exit 0
