# insertion delay and skew of clk_core at each corner
# The insertion delay is the mean arrival at the registers, midway between early and late, and the top's tree
# drives the tile's clock pin early by this much. The earliest and latest arrivals carry the 5% derates.
set report [open $clock_report w]
foreach corner {slow fast} {
  with_output_to_variable latencies [list report_clock_latency -clock clk_core -corner $corner]
  puts $latencies
  if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n\s*([-0-9.]+) skew} $latencies -> earliest latest skew]} {
    utl::error FLW 930 "no rising latency of clk_core at the $corner corner"
  }
  puts $report [format "insertion_%s_ps %.1f" $corner [mean_clock_arrival clk_core $corner]]
  puts $report "earliest_${corner}_ps $earliest"
  puts $report "latest_${corner}_ps $latest"
  puts $report "skew_${corner}_ps $skew"
}
close $report

report_clock_skew -clock clk_core -corner slow
report_clock_skew -hold -clock clk_core -corner fast
