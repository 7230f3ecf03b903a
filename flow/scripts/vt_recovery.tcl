# threshold-voltage recovery on the extracted routes
# Paths under the routed repair's aims are first sped up one flavour at a time (R to L, L to SL). Cells then step up
# one flavour at a time (_SL to _L, _L to _R), same size and footprint, wherever the paths through them keep the aims:
# 10 ps of setup at the slow corner (ROUTED_SETUP_MARGIN where a level sets it) and 7 ps of hold at the fast corner.
# Pin slacks are the worst over both corners, so hold at the slow corner is held to 7 ps as well. No swap moves a
# wire, so the extraction of the stage holds to its end.
# Expects the design to be routed and the mode's constraints of the level in MODE_SDC, MISSION_SDC or SHIFT_SDC.
set ::vt_setup_aim [expr {[info exists ::env(ROUTED_SETUP_MARGIN)] ? double($::env(ROUTED_SETUP_MARGIN)) : 10.0}]
set ::vt_hold_aim 7.0
set ::vt_next {SL L L R}
set ::vt_faster {R L L SL}

# The libraries at the slow corner give each step's delay growth at the middle of the tables (95th percentile over
# the cells) and its leakage, both nearly the same for every cell.
set ::vt_delay_rise {SL 0.26 L 0.35}
set ::vt_leakage_ratio {SL 0.157 L 0.146}
set ::vt_block [ord::get_db_block]
set ::vt_db [ord::get_db]

# sign-off's extraction of the routes, read before the constraints for the port budgets and per corner after them
source [file join [file dirname [file normalize [info script]]] extract_routes.tcl]
set ::vt_spef [extract_routes vt_recovery]
read_routed_parasitics $::vt_spef

# A read SDC adds to the constraints in place, so the mission mode's case on scan_en is taken off first. Left on, it
# hid the scan enable's paths from the tile's check under the mode that leaves scan_en free.
proc vt_read_mode {sdc} {
  set ::clock_tree_built 1
  unset_case_analysis [get_ports scan_en]
  read_sdc $sdc
  read_routed_parasitics $::vt_spef
}

# Taps, fillers and decaps keep the platform's flavour, as its fill does, and are not counted.
proc vt_logic_master {master} {
  set name [$master getName]
  return [expr {![$master isBlock] && ![string match TAPCELL* $name] && ![string match FILLER* $name]
    && ![string match DECAP* $name]}]
}

proc vt_flavour_counts {} {
  set counts {SL 0 L 0 R 0}
  foreach inst [$::vt_block getInsts] {
    set master [$inst getMaster]
    if {![vt_logic_master $master]} {
      continue
    }
    if {[regexp {_(SL|L|R)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
    }
  }
  return $counts
}

proc vt_leakage {} {
  with_output_to_variable power {report_power -corner slow}
  if {![regexp {\nTotal\s+\S+\s+\S+\s+(\S+)\s+\S+} $power -> leakage]} {
    error "vt recovery: no total row in the power report"
  }
  return $leakage
}

# leakage of each instance at the slow corner, in W
proc vt_instance_leakage {cells} {
  set leakage {}
  if {[llength $cells] == 0} {
    return $leakage
  }
  with_output_to_variable power {report_power -corner slow -instances $cells}
  foreach line [split $power "\n"] {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> internal switching leak total name]
        && [string is double -strict $leak]} {
      dict set leakage [string map {\\ {}} $name] $leak
    }
  }
  return $leakage
}

# A swap keeps the outline, the site and every pin with its shapes, so no wire changes.
proc vt_footprint {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [list [$mterm getName] [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
  }
  return [list [$master getWidth] [$master getHeight] [[$master getSite] getName] [lsort -index 0 $pins]]
}

set ::vt_checked_pairs {}
proc vt_target {master {steps {}}} {
  if {$steps eq ""} {
    set steps $::vt_next
  }
  if {![regexp {^(.+)_(SL|L|R)$} [$master getName] -> stem flavour] || ![dict exists $steps $flavour]} {
    return NULL
  }
  set target [$::vt_db findMaster ${stem}_[dict get $steps $flavour]]
  if {$target eq "NULL"} {
    return NULL
  }
  set pair [list [$master getName] [$target getName]]
  if {![dict exists $::vt_checked_pairs $pair]} {
    if {[vt_footprint $master] ne [vt_footprint $target]} {
      error "vt recovery: [lindex $pair 0] and [lindex $pair 1] differ in footprint or pins"
    }
    dict set ::vt_checked_pairs $pair 1
  }
  return $target
}

# Clock buffers, inverters and gates, the buffers in front of the SRAM and tile clock pins, and every cell whose
# pins other than a register's clock lie on the clock network are left as the tree built them.
proc vt_on_clock_network {cell inst} {
  if {[get_property $cell is_clock_gate]} {
    return 1
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      continue
    }
    if {[get_property $pin is_clock]} {
      return 1
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && ![$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

proc vt_slack {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return 1e6
  }
  return $value
}

# worst setup and hold slack of the paths through a cell, register clock pins aside
proc vt_cell_slacks {cell} {
  set setup 1e6
  set hold 1e6
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      continue
    }
    set setup [expr {min($setup, [vt_slack [get_property $pin slack_max]])}]
    set hold [expr {min($hold, [vt_slack [get_property $pin slack_min]])}]
  }
  return [list $setup $hold]
}

# slowest arc of a cell, checks included, in ps
proc vt_cell_delay {cell} {
  set delay 0.0
  foreach edge [get_timing_edges -of_objects $cell] {
    foreach property {delay_max_rise delay_max_fall} {
      set value [get_property $edge $property]
      if {[string is double -strict $value] && abs($value) < 1e6} {
        set delay [expr {max($delay, $value)}]
      }
    }
  }
  return $delay
}

# endpoints under an aim: end pin name to its slack and pin
proc vt_endpoints_under {delay aim} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay $delay -slack_max $aim -group_path_count 1000000 \
      -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    dict set ends [get_full_name $pin] [list [get_property $path_end slack] $pin]
  }
  return $ends
}

proc vt_electrical {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
}

# The state that every later batch is held to: endpoints under the aims and the electrical violations.
proc vt_baseline {} {
  return [dict create setup [vt_endpoints_under max $::vt_setup_aim] hold [vt_endpoints_under min $::vt_hold_aim] \
    electrical [vt_electrical]]
}

proc vt_pins_violating_limits {} {
  with_output_to_variable report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(\S+/\S+|\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Names from reports can hold brackets, which a pattern would read as a set of characters.
proc vt_find_pin {name} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    set pin [get_pins -quiet $name]
  }
  return $pin
}

# cells of a pin's net, the driver and every load
proc vt_cells_on_net_of {pin} {
  set cells {}
  if {$pin eq ""} {
    return $cells
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return [list [get_full_name [get_cells -of_objects $pin]]]
  }
  foreach other [get_pins -quiet -of_objects $net] {
    lappend cells [get_full_name [get_cells -of_objects $other]]
  }
  return $cells
}

# endpoints that went under an aim or further under it, and the cells on their failing paths and nets
proc vt_regressions {baseline {cones 0}} {
  set suspects {}
  set failing 0
  foreach {kind delay aim} [list setup max $::vt_setup_aim hold min $::vt_hold_aim] {
    set before [dict get $baseline $kind]
    dict for {end entry} [vt_endpoints_under $delay $aim] {
      lassign $entry slack pin
      if {[dict exists $before $end] && $slack >= [lindex [dict get $before $end] 0] - 0.01} {
        continue
      }
      incr failing
      foreach path_end [find_timing_paths -path_delay $delay -to $pin -slack_max $aim \
          -group_path_count 20 -endpoint_path_count 20] {
        foreach point [get_property $path_end points] {
          foreach cell [vt_cells_on_net_of [get_property $point pin]] {
            dict set suspects $cell 1
          }
        }
      }
      if {$cones} {
        foreach cell [get_fanin -to $pin -flat -only_cells] {
          dict set suspects [get_full_name $cell] 1
        }
      }
    }
  }
  set electrical [vt_electrical]
  foreach now $electrical then [dict get $baseline electrical] {
    if {$now > $then} {
      incr failing
      foreach name [vt_pins_violating_limits] {
        foreach cell [vt_cells_on_net_of [vt_find_pin $name]] {
          dict set suspects $cell 1
        }
      }
      break
    }
  }
  return [list $failing [dict keys $suspects]]
}

proc vt_swap {name master} {
  set inst [$::vt_block findInst $name]
  if {$inst eq "NULL" || ![$inst swapMaster $master]} {
    error "vt recovery: cannot give $name the master [$master getName]"
  }
}

# Swaps of a batch that sit on a failing path or net go back, and stay as they were from then on. Where failures
# stay, those in the fan-in of a failing end go back too, and at last the whole batch.
proc vt_undo_failures {baseline swaps} {
  set undone {}
  for {set attempt 0} {$attempt < 6} {incr attempt} {
    lassign [vt_regressions $baseline [expr {$attempt >= 3}]] failing suspects
    if {$failing == 0} {
      return $undone
    }
    set blamed {}
    foreach name $suspects {
      if {[dict exists $swaps $name] && [lsearch -exact $undone $name] < 0} {
        lappend blamed $name
      }
    }
    if {[llength $blamed] == 0 || $attempt == 5} {
      set blamed {}
      dict for {name masters} $swaps {
        if {[lsearch -exact $undone $name] < 0} {
          lappend blamed $name
        }
      }
    }
    foreach name $blamed {
      vt_swap $name [lindex [dict get $swaps $name] 0]
      lappend undone $name
    }
  }
  lassign [vt_regressions $baseline] failing suspects
  if {$failing > 0} {
    error "vt recovery: $failing checks still fail with every swap of the batch taken back"
  }
  return $undone
}

# cells on the paths into and out of the tiles
# The top holds only its own share of these paths to the aim. Spent down to 10 ps on the router's own extraction,
# which read that share up to 9.4 ps better than sign-off, the stall path into a tile kept 0.6 ps at sign-off, so
# the cells before a tile's inputs and after its outputs keep their flavour, the registers at either end too.
set ::vt_kept {}
set vt_tiles [get_cells -quiet -filter "ref_name == mdet_tile" *]
if {[llength $vt_tiles]} {
  set vt_to {}
  set vt_from {}
  foreach pin [get_pins -of_objects $vt_tiles] {
    set port [get_property $pin lib_pin_name]
    if {[regexp {^(clk_core|scan_in|scan_out|scan_en|tile_index)} $port]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend vt_to $pin
    } else {
      lappend vt_from $pin
    }
  }
  foreach cell [concat [get_fanin -to $vt_to -flat -only_cells] [get_fanout -from $vt_from -flat -only_cells]] {
    dict set ::vt_kept [get_full_name $cell] 1
  }
  puts "vt recovery: [dict size $::vt_kept] cells on the paths into and out of the tiles keep their flavour"

  # cells on the top's port paths
  # The top's sign-off takes each port budget from one reference register's arrival, and flat timing from the mean
  # over both levels' registers, which the tiles' registers set. On route-15, recovery spent the path from llr_ready
  # to the LLR queue's clock gates to 10.2 ps at the top's sign-off, and flat timing read it at -16.2 ps. The cells
  # after the data inputs and before the outputs therefore keep their flavour too; clocks and scan ports aside.
  set vt_port_in {}
  set vt_port_out {}
  foreach port [get_ports *] {
    set port_name [get_full_name $port]
    if {[regexp {^(clk_core|clk_cfg|scan_|test_mode)} $port_name]} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      lappend vt_port_in $port
    } else {
      lappend vt_port_out $port
    }
  }
  set vt_kept_before [dict size $::vt_kept]
  foreach cell [concat [get_fanout -from $vt_port_in -flat -only_cells] [get_fanin -to $vt_port_out -flat -only_cells]] {
    dict set ::vt_kept [get_full_name $cell] 1
  }
  puts "vt recovery: [expr {[dict size $::vt_kept] - $vt_kept_before}] more cells on the top's port paths keep their\
    flavour ([llength $vt_port_in] inputs, [llength $vt_port_out] outputs)"
}

# candidates of a round: name to {odb instance, master, target}
proc vt_candidates {rejected} {
  set candidates {}
  foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {[dict exists $rejected $name] || [dict exists $::vt_kept $name]} {
      continue
    }
    set inst [$::vt_block findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} {
      continue
    }
    set master [$inst getMaster]
    if {![vt_logic_master $master]} {
      continue
    }
    set target [vt_target $master]
    if {$target eq "NULL" || [vt_on_clock_network $cell $inst]} {
      continue
    }
    dict set candidates $name [list $cell $master $target]
  }
  return $candidates
}

# mission constraints first, and the second mode held to its own state before the stage
set vt_mission_sdc [expr {[info exists ::env(MISSION_SDC)] ? $::env(MISSION_SDC) : $::env(MODE_SDC)}]
if {[info exists ::env(SHIFT_SDC)]} {
  set vt_second_sdc $::env(SHIFT_SDC)
} elseif {$::env(MODE_SDC) ne $vt_mission_sdc} {
  set vt_second_sdc $::env(MODE_SDC)
} else {
  set vt_second_sdc ""
}
if {$vt_second_sdc ne ""} {
  vt_read_mode $vt_second_sdc
  set vt_second_baseline [vt_baseline]
}
vt_read_mode $vt_mission_sdc

# paths under the setup aim
# The routed repair aims on the router's own extraction, so some paths come out under the aim on this one. The cells
# on the worst path into each such endpoint take the next faster flavour, round by round, and a swap that takes an
# endpoint under an aim, or further under it, goes back. SLVT is held to a fifth of the cells, so that the
# specification's quarter keeps room for later changes.
proc vt_slvt_room {} {
  set counts [vt_flavour_counts]
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  return [expr {int(0.2 * $cells) - [dict get $counts SL]}]
}

set vt_sped {}
set vt_sped_rejected {}
for {set round 1} {$round <= 6} {incr round} {
  set baseline [vt_baseline]
  set late [dict get $baseline setup]
  if {[dict size $late] == 0} {
    break
  }
  set room [vt_slvt_room]
  set swaps {}
  dict for {end entry} $late {
    set path_end [lindex [find_timing_paths -path_delay max -to [lindex $entry 1] -group_path_count 1 \
      -endpoint_path_count 1] 0]
    foreach point [get_property $path_end points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq ""} {
        continue
      }
      set name [get_full_name $cell]
      if {[dict exists $swaps $name] || [dict exists $vt_sped_rejected $name]} {
        continue
      }
      set inst [$::vt_block findInst $name]
      if {$inst eq "NULL" || [$inst isDoNotTouch]} {
        continue
      }
      set master [$inst getMaster]
      if {![vt_logic_master $master] || [vt_on_clock_network $cell $inst]} {
        continue
      }
      set target [vt_target $master $::vt_faster]
      if {$target eq "NULL"} {
        continue
      }
      if {[string match *_SL [$target getName]]} {
        if {$room <= 0} {
          continue
        }
        incr room -1
      }
      dict set swaps $name [list $master $target]
    }
  }
  if {[dict size $swaps] == 0} {
    break
  }
  dict for {name masters} $swaps {
    vt_swap $name [lindex $masters 1]
  }
  set undone [vt_undo_failures $baseline $swaps]
  foreach name $undone {
    dict set vt_sped_rejected $name 1
  }
  set kept 0
  dict for {name masters} $swaps {
    if {[lsearch -exact $undone $name] < 0} {
      if {[dict exists $vt_sped $name]} {
        lset masters 0 [lindex [dict get $vt_sped $name] 0]
      }
      dict set vt_sped $name $masters
      incr kept
    }
  }
  puts [format "vt recovery: speed-up round %d, %d endpoints under %.1f ps, %d cells faster, %d taken back, setup %.2f ps" \
    $round [dict size $late] $::vt_setup_aim $kept [llength $undone] [worst_slack -max -corner slow]]
  if {$kept == 0} {
    break
  }
}

# A faster cell that fails hold in the second mode goes back to its flavour before the stage.
if {$vt_second_sdc ne "" && [dict size $vt_sped] > 0} {
  vt_read_mode $vt_second_sdc
  set undone [vt_undo_failures $vt_second_baseline $vt_sped]
  puts "vt recovery: [llength $undone] faster cells taken back under [file tail $vt_second_sdc]"
  vt_read_mode $vt_mission_sdc
}

set vt_mission_baseline [vt_baseline]

set vt_counts_before [vt_flavour_counts]
set vt_leakage_before [vt_leakage]
puts [format "vt recovery: before, SLVT %d, LVT %d, RVT %d, leakage at the slow corner %.4f mW" \
  {*}[dict values $vt_counts_before] [expr {1000.0 * $vt_leakage_before}]]
puts [format "vt recovery: before, setup %.2f ps (slow), hold %.2f ps (fast)" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

# rounds
# Each round tries every candidate at its next flavour at once to measure what the swap costs in delay and saves
# in leakage, takes that back, and swaps in batches from the best ratio down.
set vt_rejected {}
set ::vt_original {}
for {set round 1} {$round <= 4} {incr round} {
  set candidates [vt_candidates $vt_rejected]
  set slacks {}
  dict for {name entry} $candidates {
    lassign [vt_cell_slacks [lindex $entry 0]] setup hold
    if {$setup > $::vt_setup_aim} {
      dict set slacks $name $setup
    }
  }
  if {[dict size $slacks] == 0} {
    break
  }

  # price of each swap
  set leakage [vt_instance_leakage [lmap name [dict keys $slacks] {lindex [dict get $candidates $name] 0}]]
  set ranking {}
  dict for {name setup} $slacks {
    lassign [dict get $candidates $name] cell master target
    if {![dict exists $leakage $name]} {
      error "vt recovery: no leakage of $name in the power report"
    }
    set flavour [regsub {^.*_} [$master getName] {}]
    set cost [expr {max(0.1, [vt_cell_delay $cell] * [dict get $::vt_delay_rise $flavour])}]
    set saved [expr {[dict get $leakage $name] * (1.0 - [dict get $::vt_leakage_ratio $flavour])}]
    lappend ranking [list $name [expr {$saved / $cost}] $cost]
  }
  set ranking [lsort -real -decreasing -index 1 $ranking]
  puts "vt recovery: round $round, [dict size $slacks] candidates over the setup aim, [llength $ranking] save leakage"

  # batches
  # The slacks of a batch are read before any of its swaps, so that the timer updates once per batch.
  set batch_size [expr {max(100, [llength $ranking] / 10)}]
  set swapped_in_round 0
  set undone_in_round 0
  for {set first 0} {$first < [llength $ranking]} {incr first $batch_size} {
    set chosen {}
    foreach entry [lrange $ranking $first [expr {$first + $batch_size - 1}]] {
      lassign $entry name ratio cost
      lassign [vt_cell_slacks [lindex [dict get $candidates $name] 0]] setup hold
      if {$setup - $cost >= $::vt_setup_aim} {
        lappend chosen $name
      }
    }
    set swaps {}
    foreach name $chosen {
      lassign [dict get $candidates $name] cell master target
      vt_swap $name $target
      dict set swaps $name [list $master $target]
    }
    if {[dict size $swaps] == 0} {
      continue
    }
    set undone [vt_undo_failures $vt_mission_baseline $swaps]
    foreach name $undone {
      dict set vt_rejected $name 1
    }
    dict for {name masters} $swaps {
      if {[lsearch -exact $undone $name] < 0} {
        if {![dict exists $::vt_original $name]} {
          dict set ::vt_original $name [lindex $masters 0]
        }
        incr swapped_in_round
      }
    }
    incr undone_in_round [llength $undone]
  }
  puts "vt recovery: round $round, $swapped_in_round swapped, $undone_in_round taken back"
  if {$swapped_in_round == 0} {
    break
  }
}

# swaps of the stage against the flavours before it
proc vt_stage_swaps {} {
  set swaps {}
  dict for {name master} $::vt_original {
    set current [[$::vt_block findInst $name] getMaster]
    if {$current ne $master} {
      dict set swaps $name [list $master $current]
    }
  }
  return $swaps
}

# second mode
# A swap on a path or net that fails there goes back to the flavour that it had before the stage.
if {$vt_second_sdc ne ""} {
  vt_read_mode $vt_second_sdc
  set undone [vt_undo_failures $vt_second_baseline [vt_stage_swaps]]
  puts "vt recovery: [llength $undone] swaps taken back under [file tail $vt_second_sdc]"
  vt_read_mode $vt_mission_sdc
  lassign [vt_regressions $vt_mission_baseline] failing suspects
  if {$failing > 0} {
    error "vt recovery: $failing checks of the mission mode fail after the second mode's undo"
  }
}

set vt_counts_after [vt_flavour_counts]
set vt_leakage_after [vt_leakage]
puts [format "vt recovery: after, SLVT %d, LVT %d, RVT %d, leakage at the slow corner %.4f mW (%.1f%% less)" \
  {*}[dict values $vt_counts_after] [expr {1000.0 * $vt_leakage_after}] \
  [expr {100.0 * (1.0 - $vt_leakage_after / $vt_leakage_before)}]]
puts [format "vt recovery: after, setup %.2f ps (slow), hold %.2f ps (fast), %d cells changed" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast] [dict size [vt_stage_swaps]]]

read_sdc $::env(MODE_SDC)
