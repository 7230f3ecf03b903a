# port budgets against the built tree
# The placed SDC times the ports against the ideal clock, so the mode's SDC is read again once the tree exists and
# takes the registers' mean arrival as its reference.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
estimate_parasitics -placement

# setup and hold repair
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement
foreach {check corner} {max slow min slow min fast} {
  puts [format "repaired %s %s worst %.1f total %.1f" $check $corner \
    [worst_slack -$check -corner $corner] [total_negative_slack -$check -corner $corner]]
}

set clock_report $::env(CLOCK_TREE_REPORT)
source [file join [file dirname [info script]] clock_report.tcl]
