source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEWS_SOURCE).odb
read_sdc $::env(VIEWS_SDC)

# extracted wires where the source database has them, estimates before routing
# The SPEF is read after the SDC, whose loads would otherwise be timed wrongly.
set spef $::env(RESULTS_DIR)/$::env(VIEWS_SOURCE).spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# timing model of the one corner loaded in this session
# The model would carry the source latency into every arc, so it is zeroed.
set corner $::env(CORNERS)
set suffix [dict get {slow SS typical TT fast FF} $corner]
set_clock_latency -source 0 [all_clocks]
write_timing_model -corner $corner -library_name $::env(DESIGN_NAME)_$suffix \
  $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$suffix.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
}
