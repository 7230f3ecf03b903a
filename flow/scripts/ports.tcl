# ports whose names match, in name order and bus bits in index order
proc ports_matching {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      set base $name
      set index 0
      regexp {^(.*)\[([0-9]+)\]$} $name -> base index
      lappend found [list $base $index $name]
    }
  }
  if {![llength $found]} {
    utl::error FLW 901 "no port matches $pattern"
  }
  set found [lsort -integer -index 1 $found]
  set found [lsort -index 0 $found]
  return [lmap entry $found { lindex $entry 2 }]
}

# pins spread evenly over a stretch of one edge, on a layer across it
proc spread {ports layer edge from to} {
  set die [[ord::get_db_block] getDieArea]
  set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set size [expr {$edge in {west east} ? {0.4 0.024} : {0.024 0.4}}]
  set count [llength $ports]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set along [expr {$count > 1 ? $from : ($from + $to) / 2.0}]
  foreach port $ports {
    switch $edge {
      west { set location [list [expr {[$die xMin] / $micron}] $along] }
      east { set location [list [expr {[$die xMax] / $micron}] $along] }
      south { set location [list $along [expr {[$die yMin] / $micron}]] }
      north { set location [list $along [expr {[$die yMax] / $micron}]] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set along [expr {$along + $step}]
  }
}

# every port must have been placed by the script
proc check_pins_placed {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![llength [$bterm getBPins]]} {
      utl::error FLW 902 "port [$bterm getName] has no place in the pin plan"
    }
  }
}
