# mission-mode slack of the final layout at one corner, run by OpenROAD
# One corner a session, because with both corners loaded the timer drops the fast library's non-unate XOR2, XNOR2
# and HAxp5 arcs that the slow library lacks. The SPEF is read before the constraints, so that the port budgets take
# their reference register on the routed wires, and again after them, as in sign-off's sessions.
set corner $::env(ROUTED_TIMING_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
if {[info exists ::env(ADDITIONAL_LEFS)]} {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
read_def $::env(ROUTED_TIMING_DEF)

set spef $::env(ROUTED_TIMING_SPEF)
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(ROUTED_TIMING_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef

set out [open $::env(ROUTED_TIMING_REPORT) w]
puts $out "setup [worst_slack -max]"
puts $out "setup_tns [total_negative_slack -max]"
puts $out "hold [worst_slack -min]"

# mission paths alone, and their endpoints within 50 ps of the limit
set_case_analysis 0 [get_ports scan_en]
puts $out "func_setup [worst_slack -max]"
puts $out "func_setup_tns [total_negative_slack -max]"
puts $out "func_hold [worst_slack -min]"
set near 50
foreach {side check} {max setup min hold} {
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max $near] {
    puts $out "$check [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]"
  }
}
close $out
