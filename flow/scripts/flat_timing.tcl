# flat timing of the top with the sixteen tiles' netlists and parasitics
# One corner and one mode are loaded in each session, as sign-off does, so that the fast corner's clock
# arrivals are not mixed with the slow corner's.
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set platform $::env(PLATFORM_DIR)
set suffix [dict get {slow SS fast FF} $corner]
set nldm $platform/lib/NLDM

foreach name {TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF MODE_SDC_FILE} {
  if {![file exists $::env($name)]} {
    puts "FLAT FAIL $mode $corner: no file $::env($name)"
    exit 1
  }
}

# libraries of the one corner
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach file [glob $nldm/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_*.lib*] {
      read_liberty $file
    }
  }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
  read_liberty $nldm/$macro.lib
}

# the top with each tile as its own netlist
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design mdet_top

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC_FILE)
read_spef $::env(TOP_SPEF)
set tiles [get_cells -filter "ref_name == mdet_tile" *]
if {[llength $tiles] != 16} {
  puts "FLAT FAIL $mode $corner: [llength $tiles] tile instances, expected 16"
  exit 1
}
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}

# slack over the whole hierarchy
set report [open $::env(FLAT_REPORT) w]
proc figure {report key value} {
  puts $report "$key $value"
  puts "flat $key $value"
}
figure $report setup_wns_ps [format %.1f [worst_slack -max]]
figure $report setup_tns_ps [format %.1f [total_negative_slack -max]]
figure $report hold_wns_ps [format %.1f [worst_slack -min]]
figure $report hold_tns_ps [format %.1f [total_negative_slack -min]]

# stall and broadcast paths into the tiles
set stall_pins [get_pins -hierarchical */stall -filter "direction == input"]
set broadcast_pins [get_pins -hierarchical {*/bc_data[*] */bc_valid} -filter "direction == input"]
foreach {name pins} [list stall $stall_pins broadcast $broadcast_pins] {
  if {![llength $pins]} {
    puts "FLAT FAIL $mode $corner: no $name pins"
    exit 1
  }
  foreach {check delay} {setup max hold min} {
    set path [lindex [find_timing_paths -through $pins -path_delay $delay] 0]
    if {$path eq ""} {
      figure $report ${name}_${check}_ps untimed
    } else {
      figure $report ${name}_${check}_ps [format %.1f [get_property $path slack]]
    }
  }
}

# skew of clk_core over the registers of both levels, from the earliest and latest arrival
with_output_to_variable latencies {report_clock_latency -clock clk_core}
if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n\s*([-0-9.]+) skew} $latencies -> earliest latest skew]} {
  puts $latencies
  puts "FLAT FAIL $mode $corner: no rising latency of clk_core"
  exit 1
}
figure $report clock_earliest_ps $earliest
figure $report clock_latest_ps $latest
figure $report clock_skew_ps $skew
close $report
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
exit 0
