source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEWS_SOURCE).odb
source $::env(TIMER_SETTINGS_TCL)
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
set view $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$suffix.lib
write_timing_model -corner $corner -library_name $::env(DESIGN_NAME)_$suffix $view

# least period of each clock
# The model's minimum period counts the derates on the part of the clock paths that launch and capture share, which
# the removal of clock reconvergence pessimism takes out of the level's own timing. On the tile of release 1.2 that
# put 9.4 ps on its minimum period at SS, over the period, where the tile meets it by 10 ps. Each clock pin's
# minimum period is therefore the least period of the level's own paths of that clock, as the timer reports it.
set file [open $view]
set text [read $file]
close $file
set pattern {related_pin : "([^"]+)";\s*timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\);}
set periods [regexp -all -inline -indices $pattern $text]
if {![llength $periods]} {
  error "no minimum period in $view"
}
set found {}
foreach {whole pin rise fall} $periods {
  lappend found [list $pin $rise $fall]
}
foreach entry [lreverse $found] {
  lassign $entry pin rise fall
  set pin [string range $text {*}$pin]
  set clock {}
  foreach candidate [all_clocks] {
    foreach source [get_property $candidate sources] {
      if {[get_full_name $source] eq $pin} {
        lappend clock $candidate
      }
    }
  }
  if {[llength $clock] != 1} {
    error "minimum period of $pin in $view: no single clock on the port"
  }
  with_output_to_variable report {report_clock_min_period -clocks $clock}
  if {![regexp {period_min = ([0-9.]+)} $report -> least]} {
    error "no least period of [get_property $clock name]: $report"
  }
  puts "views: minimum period of $pin [string range $text {*}$rise] written as $least"
  set text [string replace $text {*}$fall $least]
  set text [string replace $text {*}$rise $least]
}
set file [open $view w]
puts -nonewline $file $text
close $file

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
}
