# SRAM clock pins onto the trunk
# Each SRAM takes the nearest net of its clock that feeds clock gates or registers and has no clock gate above it,
# through a buffer of its own beside its pin, so that the long wire to the pin does not slow that net's other loads.
proc clock_driver {net} {
  foreach term [$net getITerms] {
    if {[$term getIoType] eq "OUTPUT"} {
      return [$term getInst]
    }
  }
  return ""
}

proc ungated {driver root} {
  set above $driver
  for {set level 0} {$level < 40} {incr level} {
    set master [[$above getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return 0
    }
    set input [$above findITerm A]
    if {$input eq "NULL" || $input eq ""} {
      return 0
    }
    set upper [$input getNet]
    if {$upper eq $root} {
      return 1
    }
    set above [clock_driver $upper]
    if {$above eq ""} {
      return 0
    }
  }
  return 0
}

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
foreach {pin root} $::sram_clock_pins {
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance 1e30
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq $root} {
      continue
    }
    set sinks 0
    foreach term [$net getITerms] {
      if {[$term getIoType] eq "INPUT" && [regexp {^(DFF|SDF|ICG)} [[[$term getInst] getMaster] getName]]} {
        incr sinks
      }
    }
    if {$sinks == 0} {
      continue
    }
    set driver [clock_driver $net]
    if {$driver eq "" || ![ungated $driver $root]} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "no trunk net of [$root getName] found for [[$pin getInst] getName]"
  }

  set driver [clock_driver $nearest]
  set name "sram_clock_[[$pin getInst] getName]"
  set buffer [odb::dbInst_create $block [$driver getMaster] ${name}_buffer]
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  set sram_net [odb::dbNet_create $block $name]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  $pin connect $sram_net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "SRAM clock %s beside the trunk net %s, %.1f um from its driver" [[$pin getInst] getName] \
    [$nearest getName] [expr {$nearest_distance / $micron}]]
}

# SRAM and tile clock pins balanced to the registers
# The tree builder balances an SRAM or tile clock pin with the clock gates' inputs, while the registers are clocked
# a gate and a leaf buffer later, so these pins come out early by that much. Each gets delay buffers until its
# arrival, with the tile's own insertion delay, reaches the mean arrival at the top's registers at the slow corner.
if {[info exists ::env(TILE_CLOCK_REPORT)]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set report [open $::env(TILE_CLOCK_REPORT)]
  set tile_insertion ""
  foreach line [split [read $report] "\n"] {
    if {[lindex $line 0] eq "insertion_slow_ps"} {
      set tile_insertion [lindex $line 1]
    }
  }
  close $report
  if {![string is double -strict $tile_insertion]} {
    error "no insertion_slow_ps in $::env(TILE_CLOCK_REPORT)"
  }

  set register_pins [all_registers -clock clk_core -clock_pins]
  set sum 0.0
  foreach register_pin $register_pins {
    set sum [expr {$sum + [get_property $register_pin arrival_max_rise]}]
  }
  set target [expr {$sum / [llength $register_pins]}]

  set balanced {}
  foreach {pin root} $::sram_clock_pins {
    lappend balanced [get_pins [[$pin getInst] getName]/clk] 0.0
  }
  foreach tile_pin [get_pins -of_objects [get_cells -filter "ref_name == mdet_tile" *] -filter "name == clk_core"] {
    lappend balanced $tile_pin $tile_insertion
  }
  # A delay buffer of the size that drives the pin stands beside it, and one that leaves the pin further from the aim
  # than before is taken out.
  set delay_buffers 0
  foreach {clock_pin insertion} $balanced {
    set term [sta::sta_to_db_pin $clock_pin]
    lassign [$term getAvgXY] found pin_x pin_y
    set location [list [expr {$pin_x / $micron}] [expr {$pin_y / $micron}]]
    set before [get_property $clock_pin arrival_max_rise]
    set added 0
    while {$added < 8} {
      set error [expr {abs([get_property $clock_pin arrival_max_rise] + $insertion - $target)}]
      set old_net [$term getNet]
      set cell [[[clock_driver $old_net] getMaster] getName]
      insert_buffer -load_pins $clock_pin -buffer_cell $cell -location $location \
        -buffer_name clock_delay -net_name clock_delay
      estimate_parasitics -placement
      if {abs([get_property $clock_pin arrival_max_rise] + $insertion - $target) < $error} {
        incr added
        continue
      }
      set new_net [$term getNet]
      set buffer [clock_driver $new_net]
      $term disconnect
      $term connect $old_net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $new_net
      estimate_parasitics -placement
      break
    }
    incr delay_buffers $added
    puts [format "clock pin %s: %.1f to %.1f ps with %d delay buffers, insertion %.1f, registers at %.1f" \
      [get_full_name $clock_pin] $before [get_property $clock_pin arrival_max_rise] $added $insertion $target]
  }
  puts "clock delay buffers at SRAM and tile pins: $delay_buffers"
}

# clk_cfg balanced to clk_core at the crossing registers
# The two clocks enter on ports of their own and get separate trees, so the clk_cfg tree comes out far earlier.
# Buffers at its root delay it until its registers are clocked with the clk_core registers they exchange data with.
if {[llength [get_clocks -quiet clk_cfg]] == 1} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set crossing {}
  foreach pin [get_fanout -from [all_registers -clock clk_cfg -output_pins] -endpoints_only] {
    lappend crossing [get_cells -of_objects $pin]
  }
  foreach pin [get_fanin -to [all_registers -clock clk_cfg -data_pins] -startpoints_only] {
    lappend crossing [get_cells -of_objects $pin]
  }
  set core_clock_pins {}
  foreach cell [lsort -unique $crossing] {
    set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock==1"]
    if {[llength $clock_pin] != 1} {
      continue
    }
    foreach clock [get_property $clock_pin clocks] {
      if {[get_property $clock name] eq "clk_core"} {
        lappend core_clock_pins $clock_pin
      }
    }
  }
  set cfg_clock_pins [all_registers -clock clk_cfg -clock_pins]
  if {[llength $core_clock_pins] == 0 || [llength $cfg_clock_pins] == 0} {
    error "no crossing registers found between clk_core and clk_cfg"
  }

  proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
  }

  set core_arrival [mean_arrival $core_clock_pins]
  set cfg_root [get_nets -of_objects [get_ports clk_cfg]]
  set delay_buffers 0
  while {[mean_arrival $cfg_clock_pins] < $core_arrival - 10.0 && $delay_buffers < 40} {
    insert_buffer -net $cfg_root -buffer_cell BUFx4_ASAP7_75t_R -buffer_name cfg_delay -net_name cfg_delay
    incr delay_buffers
    estimate_parasitics -placement
  }
  puts [format "clk_cfg delayed by %d buffers: crossing registers at %.1f ps (clk_core, %d) and %.1f ps (clk_cfg, %d)" \
    $delay_buffers $core_arrival [llength $core_clock_pins] [mean_arrival $cfg_clock_pins] [llength $cfg_clock_pins]]
}

# port budgets against the built tree
# The placed SDC times the ports against the ideal clock, so the mode's SDC is read again once the tree exists and
# takes the registers' mean arrival as its reference.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
estimate_parasitics -placement

# setup and hold repair
repair_timing_helper

# hold in the shift mode
# The top is placed and repaired with scan_en at its mission value, so the paths from its scan ports through their
# gates are repaired for hold here, under the shift mode's constraints, which set the same objects as the mission
# mode's. The mission constraints are then read again.
if {[info exists ::env(SHIFT_SDC)]} {
  read_sdc $::env(SHIFT_SDC)
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  read_sdc $::env(MODE_SDC)
  estimate_parasitics -placement

  # slew on the scan enable's tree
  # Both modes hold scan_en constant, so the repairs see no edges on its nets, while sign-off holds them to the slew
  # limit too. They are repaired once with scan_en free, with a fifth in hand for the routed wires.
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 20 -cap_margin 20
  read_sdc $::env(MODE_SDC)
  estimate_parasitics -placement
}
detailed_placement
check_placement
estimate_parasitics -placement
foreach {check corner} {max slow min slow min fast} {
  puts [format "repaired %s %s worst %.1f total %.1f" $check $corner \
    [worst_slack -$check -corner $corner] [total_negative_slack -$check -corner $corner]]
}

set clock_report $::env(CLOCK_TREE_REPORT)
source [file join [file dirname [info script]] clock_report.tcl]
