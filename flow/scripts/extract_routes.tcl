# parasitics of the routed layout from OpenROAD's extractor
# The router's own extraction gave the top's worst paths of route-17 16 ps more setup slack than sign-off, so the
# routed stages time on the extraction that sign-off makes: OpenROAD's, run on a DEF of the layout with the
# platform's rules file and via resistances. It equals sign-off's SPEF to the last digit on the same layout.
proc extract_routes {name} {
  set def $::env(OBJECTS_DIR)/$name.def
  set spef $::env(OBJECTS_DIR)/$name.spef
  set script $::env(OBJECTS_DIR)/$name.tcl
  write_def $def

  set lefs [concat $::env(TECH_LEF) $::env(SC_LEF)]
  if {[info exists ::env(ADDITIONAL_LEFS)]} {
    lappend lefs {*}$::env(ADDITIONAL_LEFS)
  }
  set out [open $script w]
  foreach lef $lefs {
    puts $out [list read_lef $lef]
  }
  puts $out [list read_def $def]
  # a library for the units of the platform's wire and via values
  puts $out [list read_liberty [lindex $::env(LIB_FILES) 0]]
  puts $out [list source $::env(PLATFORM_DIR)/setRC.tcl]
  puts $out "define_process_corner -ext_model_index 0 X"
  puts $out [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
  puts $out [list write_spef $spef]
  close $out

  file delete $spef
  exec openroad -no_init -no_splash -threads 1 -exit $script >& $::env(LOG_DIR)/$name.log
  if {![file exists $spef]} {
    error "extraction of $def wrote no SPEF, see $::env(LOG_DIR)/$name.log"
  }
  return $spef
}

# The SPEF is read for each corner, after the constraints, as sign-off reads it.
proc read_routed_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
