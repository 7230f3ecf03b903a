# SRAM clock pins onto the register tree
# Each SRAM takes the nearest leaf of its clock that drives registers and has no clock gate above it.
proc clock_driver {net} {
  foreach term [$net getITerms] {
    if {[$term getIoType] eq "OUTPUT"} {
      return [$term getInst]
    }
  }
  return ""
}

foreach {pin root} $::sram_clock_pins {
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance 1e30
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq $root} {
      continue
    }
    set registers 0
    foreach term [$net getITerms] {
      if {[$term getIoType] eq "INPUT" && [regexp {^(DFF|SDF)} [[[$term getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers == 0} {
      continue
    }
    set driver [clock_driver $net]
    if {$driver eq ""} {
      continue
    }

    # up the tree through buffers and inverters to the clock's root
    set above $driver
    set ungated 0
    for {set level 0} {$level < 40} {incr level} {
      set master [[$above getMaster] getName]
      if {![string match BUF* $master] && ![string match INV* $master]} {
        break
      }
      set input [$above findITerm A]
      if {$input eq "NULL" || $input eq ""} {
        break
      }
      set upper [$input getNet]
      if {$upper eq $root} {
        set ungated 1
        break
      }
      set above [clock_driver $upper]
      if {$above eq ""} {
        break
      }
    }
    if {!$ungated} {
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
    error "no register leaf of [$root getName] found for [[$pin getInst] getName]"
  }

  # The SRAM gets a leaf buffer of its own beside its pin, driven as the leaf is, so that the long wire to the
  # pin does not slow the edges at the leaf's registers.
  set block [ord::get_db_block]
  set leaf_driver [clock_driver $nearest]
  set name "sram_clock_[[$pin getInst] getName]"
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] ${name}_buffer]
  [$buffer findITerm A] connect [[$leaf_driver findITerm A] getNet]
  set sram_net [odb::dbNet_create $block $name]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  $pin connect $sram_net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "SRAM clock %s beside the leaf %s, %.1f um from its driver" [[$pin getInst] getName] \
    [$nearest getName] [expr {$nearest_distance / double([$block getDbUnitsPerMicron])}]]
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
