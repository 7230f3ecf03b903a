# flat timing of the top with the sixteen tiles' netlists and parasitics
# One corner and one mode are loaded in each session, as sign-off does, so that the fast corner's clock
# arrivals are not mixed with the slow corner's.
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set parasitics $::env(FLAT_PARASITICS)
set platform $::env(PLATFORM_DIR)
set nldm $platform/lib/NLDM
if {![dict exists {slow SS typical TT fast FF} $corner] || $mode ni {func shift}} {
  puts "FLAT FAIL $mode $corner: no such mode or corner"
  exit 1
}
set suffix [dict get {slow SS typical TT fast FF} $corner]
puts "flat $mode $corner on the $parasitics parasitics: $::env(TOP_SPEF), $::env(TILE_SPEF)"

foreach name {TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF MODE_SDC_FILE} {
  if {![file isfile $::env($name)] || ![file size $::env($name)]} {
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

# test enables in the shift mode
# The timer passes no clock edge through a clock gate whose test enable is held at 1, so with scan_en held by case
# analysis every register behind a gate would go untimed in the shift mode. The case is moved from the port to the
# test enables of the scan flip-flops, and the gates' test enables are left free.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables {}
  foreach pin [get_pins -hierarchical */SE] {
    if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend scan_enables $pin
    }
  }
  if {![llength $scan_enables]} {
    puts "FLAT FAIL $mode $corner: no scan flip-flop test enables"
    exit 1
  }
  set_case_analysis 1 $scan_enables
  puts "flat shift mode: test enables of [llength $scan_enables] scan flip-flops held at 1"
}

# parasitics of one level, read only if the file is that level's and every net in it is found
# The reader only warns on a net or pin that the netlist lacks and times that net without wires, so each warning
# fails the run.
proc read_parasitics {file design args} {
  global mode corner
  set channel [open $file]
  set header [read $channel 4096]
  close $channel
  if {![regexp {\*DESIGN\s+"([^"]+)"} $header -> name] || $name ne $design} {
    puts "FLAT FAIL $mode $corner: $file holds the parasitics of [expr {[info exists name] ? $name : "no design"}], not $design"
    exit 1
  }
  sta::redirect_string_begin
  set failed [catch {read_spef {*}$args $file} error]
  set messages [sta::redirect_string_end]
  set unmatched [regexp -all -line -inline {^(?:Warning|Error).*$} $messages]
  if {$failed} {
    lappend unmatched "Error: $error"
  }
  if {[llength $unmatched]} {
    puts [join [lrange $unmatched 0 9] \n]
    puts "FLAT FAIL $mode $corner: [llength $unmatched] warnings and errors reading $file [join $args]"
    exit 1
  }
}

read_parasitics $::env(TOP_SPEF) mdet_top
set tiles [get_cells -filter "ref_name == mdet_tile" *]
if {[llength $tiles] != 16} {
  puts "FLAT FAIL $mode $corner: [llength $tiles] tile instances, expected 16"
  exit 1
}
foreach tile $tiles {
  read_parasitics $::env(TILE_SPEF) mdet_tile -path [get_full_name $tile]
}

# driven nets that no file covers
# Outputs that drive nothing (unused SRAM data bits, adder carries, spare tie outputs) and inputs that feed nothing
# have no wires, and sign-off's extraction leaves them out, so only a net with a load fails.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial} {
  puts $annotation
  puts "FLAT FAIL $mode $corner: nets with part of their loads outside the parasitics"
  exit 1
}
set unannotated {}
set idle 0
foreach name [lrange [split [string trim $annotation] \n] 1 end] {
  set name [string trim $name]
  if {[string match "Found *" $name]} {
    break
  }
  if {[set pin [get_pins -quiet $name]] ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    puts "FLAT FAIL $mode $corner: driver $name of the annotation report not found"
    exit 1
  }
  set pins 0
  if {$net ni {"" NULL}} {
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
      $iterator next
      incr pins
    }
    $iterator finish
  }
  if {$pins > 1} {
    lappend unannotated $name
  } else {
    incr idle
  }
}
puts "flat parasitics: $idle drivers without a load have no wires"
if {[llength $unannotated]} {
  puts [join [lrange $unannotated 0 9] \n]
  puts "FLAT FAIL $mode $corner: [llength $unannotated] driven nets without parasitics"
  exit 1
}

# slack over the whole hierarchy
set report [open $::env(FLAT_REPORT) w]
proc figure {report key value} {
  puts $report "$key $value"
  puts "flat $key $value"
}
figure $report parasitics $parasitics
figure $report setup_wns_ps [format %.1f [worst_slack -max]]
figure $report setup_tns_ps [format %.1f [total_negative_slack -max]]
figure $report hold_wns_ps [format %.1f [worst_slack -min]]
figure $report hold_tns_ps [format %.1f [total_negative_slack -min]]

# worst path of each figure in full, with its clock paths
# A path is reported as soon as it is found, because the next search frees it.
sta::set_report_path_format full_clock_expanded
sta::report_path_ends [find_timing_paths -path_delay max]
sta::report_path_ends [find_timing_paths -path_delay min]

# a path class that nothing times fails the session
proc path_figure {report key path} {
  global mode corner
  if {$path eq ""} {
    puts "FLAT FAIL $mode $corner: no timed path for $key"
    exit 1
  }
  figure $report $key [format %.1f [get_property $path slack]]
  sta::report_path_ends [list $path]
}

# paths between registers and paths at the ports
# The port delays count from the register nearest the mean clock arrival of the session, which here spans the
# registers of both levels, while the top's sign-off counts them from the top's registers alone. Where the tiles'
# registers are clocked later than the top's, the port paths read that much worse here, so they are given apart.
foreach {name from to} [list register [all_registers -clock_pins] [all_registers -data_pins] \
    input [all_inputs -no_clocks] {} output {} [all_outputs]] {
  set options [list -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $from]} {
    lappend options -from $from
  }
  if {[llength $to]} {
    lappend options -to $to
  }
  path_figure $report ${name}_setup_ps [lindex [find_timing_paths {*}$options] 0]
}

# stall and broadcast paths into the tiles
set stall_pins [get_pins -hierarchical */stall -filter "direction == input"]
set broadcast_pins [get_pins -hierarchical {*/bc_data[*] */bc_valid} -filter "direction == input"]
foreach {name pins} [list stall $stall_pins broadcast $broadcast_pins] {
  if {![llength $pins]} {
    puts "FLAT FAIL $mode $corner: no $name pins"
    exit 1
  }
  foreach {check delay} {setup max hold min} {
    path_figure $report ${name}_${check}_ps [lindex [find_timing_paths -through $pins -path_delay $delay] 0]
  }
}

# skew of clk_core over the registers of both levels
# The skew is the spread of the tree's own arrivals at every register and SRAM clock pin of both levels, without
# the derates, as sign-off measures it within a level. The spread with the early and late derates, which every
# timing check applies on top, is reported beside it.
with_output_to_variable latencies {report_clock_latency -clock clk_core}
if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n\s*([-0-9.]+) skew} $latencies -> earliest latest spread]} {
  puts $latencies
  puts "FLAT FAIL $mode $corner: no rising latency of clk_core"
  exit 1
}
figure $report derated_earliest_ps $earliest
figure $report derated_latest_ps $latest
figure $report derated_spread_ps $spread

set_timing_derate -early 1.0
set_timing_derate -late 1.0
set classes {top {} tile {} sram {}}
set cfg_pins {}
foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
  set pin_clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {"clk_cfg" in $pin_clocks} {
    lappend cfg_pins $pin
  }
  if {"clk_core" ni $pin_clocks} {
    continue
  }
  set name [get_full_name $pin]
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fakeram* $ref]} {
    dict lappend classes sram $pin
  } elseif {[string match ICG* $ref] || $ref eq "mdet_tile"} {
    continue
  } elseif {[regexp -all {/} $name] == 2} {
    dict lappend classes tile $pin
  } elseif {[regexp -all {/} $name] == 1} {
    dict lappend classes top $pin
  } else {
    puts "FLAT FAIL $mode $corner: clock pin [get_full_name $pin] in neither level"
    exit 1
  }
}
set all_low 1e30
set all_high -1e30
set means {}
dict for {class pins} $classes {
  if {![llength $pins]} {
    puts "FLAT FAIL $mode $corner: no $class clock pins"
    exit 1
  }
  set low 1e30
  set high -1e30
  set sum 0.0
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
      puts "FLAT FAIL $mode $corner: no arrival of clk_core at [get_full_name $pin]"
      exit 1
    }
    set low [expr {min($low, $early)}]
    set high [expr {max($high, $late)}]
    set sum [expr {$sum + ($early + $late) / 2.0}]
  }
  figure $report ${class}_clock_pins [llength $pins]
  figure $report ${class}_earliest_ps [format %.1f $low]
  figure $report ${class}_latest_ps [format %.1f $high]
  figure $report ${class}_mean_ps [format %.1f [expr {$sum / [llength $pins]}]]
  dict set means $class [expr {$sum / [llength $pins]}]
  set all_low [expr {min($all_low, $low)}]
  set all_high [expr {max($all_high, $high)}]
}
# clk_cfg registers, which exchange data with clk_core registers, beside the measure
if {![llength $cfg_pins]} {
  puts "FLAT FAIL $mode $corner: no clk_cfg clock pins"
  exit 1
}
set low 1e30
set high -1e30
foreach pin $cfg_pins {
  set low [expr {min($low, [get_property $pin arrival_min_rise])}]
  set high [expr {max($high, [get_property $pin arrival_max_rise])}]
}
figure $report cfg_earliest_ps [format %.1f $low]
figure $report cfg_latest_ps [format %.1f $high]
figure $report clock_earliest_ps [format %.1f $all_low]
figure $report clock_latest_ps [format %.1f $all_high]
figure $report clock_skew_ps [format %.1f [expr {$all_high - $all_low}]]
close $report
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# The figures are judged by scripts/check_flat.py over all six sessions, with the misses that signoff/pending lists.
# The session itself fails only where it cannot time.
exit 0
