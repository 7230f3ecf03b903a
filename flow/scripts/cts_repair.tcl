# scan chains ordered by clock leaf
source [file join [file dirname [info script]] scan_reorder.tcl]

# tile and SRAM clock pins
# The tiles get a tree of their own from the clock port's net, upstream of the root of the registers' tree, so that
# a tile pin comes early by the tile's insertion delay without loading the registers' trunk: a root beside the
# registers' root, a driver for each column in the middle of the spine, and a driver for each pin at the spine's
# edge under its tile. Each SRAM taps the net of the registers' tree whose arrival, through a buffer beside the pin,
# comes closest to the registers' mean arrival at the slow corner.
proc clock_driver {net} {
  foreach term [$net getITerms] {
    if {[$term getIoType] eq "OUTPUT"} {
      return [$term getInst]
    }
  }
  return ""
}

proc ungated {driver} {
  set above $driver
  for {set level 0} {$level < 40} {incr level} {
    if {![string match BUF* [[$above getMaster] getName]]} {
      return 0
    }
    set upper [[$above findITerm A] getNet]
    if {$upper eq "NULL"} {
      return 0
    }
    if {[llength [$upper getBTerms]]} {
      return [expr {[[lindex [$upper getBTerms] 0] getName] eq "clk_core"}]
    }
    set above [clock_driver $upper]
    if {$above eq ""} {
      return 0
    }
  }
  return 0
}

proc register_clock_pins {} {
  all_registers -clock clk_core -clock_pins
}

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {$ref eq "mdet_tile" || [string match fakeram* $ref]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc clock_buffer {name cell input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  [$buffer findITerm A] connect $input
  # the net's name differs from the buffer's, which parasitics files would otherwise confuse
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

if {[llength $::macro_clock_pins]} {
  set block [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set target [mean_arrival [register_clock_pins]]

  set tile_pins {}
  set sram_pins {}
  foreach {pin root} $::macro_clock_pins {
    if {[[[$pin getInst] getMaster] getName] eq "mdet_tile"} {
      lappend tile_pins $pin
    } else {
      lappend sram_pins $pin
    }
  }

  if {[llength $tile_pins]} {
    set tile_insertion ""
    if {[info exists ::env(TILE_CLOCK_REPORT)]} {
      set report [open $::env(TILE_CLOCK_REPORT)]
      foreach line [split [read $report] "\n"] {
        if {[lindex $line 0] eq "insertion_slow_ps"} {
          set tile_insertion [lindex $line 1]
        }
      }
      close $report
    }
    if {![string is double -strict $tile_insertion]} {
      error "no insertion_slow_ps of the tile in TILE_CLOCK_REPORT"
    }

    # root beside the registers' root, on the port's net
    set port_net [[$block findBTerm clk_core] getNet]
    set register_root ""
    foreach term [$port_net getITerms] {
      if {[string match BUF* [[[$term getInst] getMaster] getName]]} {
        set register_root [$term getInst]
      }
    }
    if {$register_root eq ""} {
      error "no root buffer of clk_core found"
    }
    lassign [$register_root getLocation] root_x root_y
    set tile_root [clock_buffer tile_clock_root BUFx24_ASAP7_75t_L $port_net $root_x $root_y]

    # pins by column, the spine between the inner rows
    set columns {}
    set inner_north 1e30
    set inner_south -1e30
    foreach pin $tile_pins {
      lassign [$pin getAvgXY] found x y
      dict lappend columns [expr {int(round($x / $micron))}] $pin
      if {$y > $root_y} {
        set inner_north [expr {min($inner_north, $y)}]
      } else {
        set inner_south [expr {max($inner_south, $y)}]
      }
    }
    set spine_middle [expr {($inner_north + $inner_south) / 2}]

    # one driver for each column, and one for each pin at the spine's edge under its tile
    set index 0
    set tile_drivers {}
    foreach column [lsort -integer [dict keys $columns]] {
      set column_x [expr {$column * $micron}]
      set column_driver [clock_buffer tile_clock_column$index BUFx24_ASAP7_75t_L \
        [[$tile_root findITerm Y] getNet] $column_x $spine_middle]
      set offset 0
      foreach pin [dict get $columns $column] {
        lassign [$pin getAvgXY] found x y
        set edge [expr {$y > $spine_middle ? $inner_north - 2 * $micron : $inner_south + 2 * $micron}]
        set driver [clock_buffer "clock_tap_[[$pin getInst] getName]" BUFx16f_ASAP7_75t_L \
          [[$column_driver findITerm Y] getNet] [expr {$x + $offset}] $edge]
        $pin connect [[$driver findITerm Y] getNet]
        lappend tile_drivers [get_pins [[$pin getInst] getName]/clk_core]
        set offset [expr {$offset == 0 ? 3 * $micron : 0}]
      }
      incr index
    }

    # stages at the root of the registers' tree
    # The tile pins reach their aim only if the registers' tree is later than the tile tree by the tile's insertion
    # delay. CLOCK_TRUNK_STAGES buffers at the registers' root, next to it, delay all of its gate copies alike. The
    # count comes from flat timing of the routed layout, since the estimates before routing price the wires to the
    # outer tiles as if they went round the inner ones.
    for {set stage 0} {$stage < $::env(CLOCK_TRUNK_STAGES)} {incr stage} {
      set root_net [[$register_root findITerm Y] getNet]
      insert_buffer -net [get_nets [$root_net getName]] -buffer_cell BUFx24_ASAP7_75t_L \
        -location [list [expr {$root_x / $micron}] [expr {$root_y / $micron}]] \
        -buffer_name clock_trunk_stage -net_name clock_trunk_stage_net
      # the new buffer drives the old net, and the root the new one
      set register_root [clock_driver $root_net]
    }
    estimate_parasitics -placement
    set target [mean_arrival [register_clock_pins]]
    set aim [expr {$target - $tile_insertion}]
    foreach pin $tile_drivers {
      puts [format "clock pin %s: %.1f ps, aim %.1f ps (estimates before routing)" [get_full_name $pin] \
        [get_property $pin arrival_max_rise] $aim]
    }
  }

  # SRAMs on the nearest fitting net of the registers' trunk, at most one a net
  set trunk {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [clock_driver $net]
    if {$driver eq "" || ![string match clkbuf* [$driver getName]] || ![ungated $driver]} {
      continue
    }
    lassign [$driver getLocation] x y
    lappend trunk [list $net $x $y [get_property [get_pins [$driver getName]/Y] arrival_max_rise]]
  }
  set tapped {}
  foreach pin $sram_pins {
    set inst [$pin getInst]
    set sta_pin [get_pins [$inst getName]/clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set ranked {}
    foreach candidate $trunk {
      lassign $candidate net x y arrival
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / $micron}]
      if {$distance > 120 || [$net getName] in $tapped} {
        continue
      }
      lappend ranked [list [expr {abs($arrival + 20.0 + 0.3 * $distance - $target)}] $net $distance]
    }
    set name "clock_tap_[$inst getName]"
    set best ""
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 7] {
      lassign $candidate predicted net distance
      set buffer [clock_buffer $name BUFx8_ASAP7_75t_L $net $pin_x $pin_y]
      set tap_net [[$buffer findITerm Y] getNet]
      $pin connect $tap_net
      estimate_parasitics -placement
      set arrival [get_property $sta_pin arrival_max_rise]
      if {$best eq "" || abs($arrival - $target) < abs([lindex $best 1] - $target)} {
        set best [list $net $arrival $distance]
      }
      $pin disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $tap_net
    }
    if {$best eq ""} {
      error "no net of the trunk within 120 um of [$inst getName]"
    }
    lassign $best net arrival distance
    lappend tapped [$net getName]
    set buffer [clock_buffer $name BUFx8_ASAP7_75t_L $net $pin_x $pin_y]
    $pin connect [[$buffer findITerm Y] getNet]
    puts [format "clock pin %s: taps %s, %.1f um from its driver, at %.1f ps against an aim of %.1f" \
      [get_full_name $sta_pin] [$net getName] $distance $arrival $target]
  }
  estimate_parasitics -placement
  puts [format "registers at %.1f ps before the taps and %.1f after" $target [mean_arrival [register_clock_pins]]]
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
