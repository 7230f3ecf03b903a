# insertion delay and spread of clk_core at each corner
# Only the level's register clock pins count, with the derates: the insertion delay is their mean arrival, midway
# between early and late, and the earliest and latest are the early and late extremes. The top's tile and SRAM clock
# pins follow in lines of their own, because a tile pin is driven early by the tile's own insertion delay.
proc clock_pin_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 931 "no rising arrival of clk_core at [get_full_name $pin] at the $corner corner"
  }
  return [list $early $late]
}

set registers {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {$ref ne "mdet_tile" && ![string match fakeram* $ref]} {
    lappend registers $pin
  }
}
set macro_pins {}
foreach cell [get_cells -quiet -filter "ref_name == mdet_tile" *] {
  lappend macro_pins [get_pins [get_full_name $cell]/clk_core]
}
foreach cell [get_cells -quiet -filter "ref_name =~ fakeram*" *] {
  lappend macro_pins [get_pins [get_full_name $cell]/clk]
}

set report [open $clock_report w]
puts $report "registers [llength $registers]"
foreach corner {slow fast} {
  set sum 0.0
  set earliest 1e30
  set latest -1e30
  foreach pin $registers {
    lassign [clock_pin_arrival $pin $corner] early late
    set sum [expr {$sum + ($early + $late) / 2.0}]
    set earliest [expr {min($earliest, $early)}]
    set latest [expr {max($latest, $late)}]
  }
  puts $report [format "insertion_%s_ps %.1f" $corner [expr {$sum / [llength $registers]}]]
  puts $report [format "earliest_%s_ps %.2f" $corner $earliest]
  puts $report [format "latest_%s_ps %.2f" $corner $latest]
  puts $report [format "skew_%s_ps %.2f" $corner [expr {$latest - $earliest}]]
  foreach pin $macro_pins {
    lassign [clock_pin_arrival $pin $corner] early late
    puts $report [format "macro_%s_ps %s %.2f %.2f" $corner [get_full_name $pin] $early $late]
  }
}
close $report

report_clock_skew -clock clk_core -corner slow
report_clock_skew -hold -clock clk_core -corner fast
