# The chains are stitched by location, so the cells get a first placement here.
global_placement -skip_io -density [place_density_with_lb_addon]

set block [ord::get_db_block]

proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centre {inst} {
  box_centre [$inst getBBox]
}

# clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# serpentine through vertical bands, west to east
proc serpentine {insts} {
  set band [expr {10.0 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set column [expr {int($x / $band)}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $inst]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed { lindex $entry 2 }]
}

proc segments {insts count} {
  set size [expr {double([llength $insts]) / $count}]
  set parts {}
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {int(round($k * $size))}]
    set last [expr {int(round(($k + 1) * $size)) - 1}]
    lappend parts [lrange $insts $first $last]
  }
  return $parts
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 920 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}__net"]
    $bterm connect $net
  }
  return $net
}

# port or block pin taken off its tie and driven by the chain
proc drive_from {target net} {
  set old [$target getNet]
  $target disconnect
  $target connect $net
  if {$old eq "NULL" || [llength [$old getITerms]] != 1 || [llength [$old getBTerms]]} {
    return
  }
  set tie [[lindex [$old getITerms] 0] getInst]
  if {[string match TIE* [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $old
  }
}

# net that a chain's last flop drives, made if the flop drives nothing
proc flop_output {inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]__scan"]
    $output connect $net
  }
  return $net
}

# buffer of one net, placed at a point
proc port_buffer {name input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] $name]
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block "${name}_out"]
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  return $output
}

# AND of a chain net with scan_en, placed at a port
# The top's scan ports pass through such a gate, so that they are quiet in the mission mode and its
# case analysis of scan_en leaves no path between a scan port and the mission clock. A buffer stands
# between the port and the gate, since the flow's port buffers are placed before the chains exist.
proc scan_gate {name net port} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set term [$block findBTerm $port]
  lassign [box_centre [$term getBBox]] x y
  set master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
  set gate [odb::dbInst_create $block $master $name]
  if {[$term getIoType] eq "INPUT"} {
    set net [port_buffer ${name}_port $net $x [expr {$y - 3 * $micron}]]
  }
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
  set output [odb::dbNet_create $block "${name}_out"]
  [$gate findITerm Y] connect $output
  $gate setLocation $x [expr {$y - 5 * $micron}]
  $gate setPlacementStatus PLACED
  $gate setDoNotTouch 1
  if {[$term getIoType] eq "OUTPUT"} {
    set output [port_buffer ${name}_port $output $x [expr {$y - 3 * $micron}]]
  }
  return $output
}

# chain the flops from an input net and return the net that the last one drives
proc stitch {flops from} {
  foreach flop $flops {
    set shift_in [$flop findITerm SI]
    $shift_in disconnect
    $shift_in connect $from
    set from [flop_output $flop]
  }
  return $from
}

# scan flops by clock port
set domains {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_source [$inst findITerm CLK]] $inst
  }
}
dict for {clock flops} $domains {
  if {$clock ni {clk_core clk_cfg}} {
    utl::error FLW 923 "[llength $flops] scan flops have no clock port, such as [[lindex $flops 0] getName]"
  }
  utl::info FLW 921 "[llength $flops] scan flops on $clock"
}

# tiles by the index tied at their pins
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mdet_tile"} {
    continue
  }
  set index 0
  for {set bit 0} {$bit < 4} {incr bit} {
    set net [[$inst findITerm "tile_index\[$bit\]"] getNet]
    foreach iterm [$net getITerms] {
      if {[string match TIEHI* [[[$iterm getInst] getMaster] getName]]} {
        incr index [expr {1 << $bit}]
      }
    }
  }
  dict set tiles $index $inst
}

set chain_count $::env(SCAN_CHAINS)
set lengths {}
if {![dict size $tiles]} {
  # a tile: its flops split into two halves, each one chain
  set flops [serpentine [dict get $domains clk_core]]
  set chain 0
  foreach part [segments $flops $chain_count] {
    set last [stitch $part [port_net "scan_in\[$chain\]"]]
    drive_from [$block findBTerm "scan_out\[$chain\]"] $last
    lappend lengths [llength $part]
    incr chain
  }
} else {
  # the top: chain k runs through a segment of clk_core flops and then chain k mod 2 of tile k div 2
  # Each chain takes the free segment, in either direction, with the least wire from its scan_in port to the
  # segment's first flop and from the last flop to the tile's chain input.
  set core_chains [expr {2 * [dict size $tiles]}]
  set parts [segments [serpentine [dict get $domains clk_core]] $core_chains]

  # The chains in SCAN_LONG_CHAINS take the longer segments. Every stage inverts, so a chain's length sets its
  # polarity, and the list keeps the polarity of each chain as the hand-off of release 1.0 gave it.
  set long_length [tcl::mathfunc::max {*}[lmap part $parts { llength $part }]]
  set long_chains $::env(SCAN_LONG_CHAINS)
  set long_parts [llength [lsearch -all [lmap part $parts { llength $part }] $long_length]]
  if {$long_parts != [llength $long_chains]} {
    utl::error FLW 924 "$long_parts segments of $long_length flops for [llength $long_chains] chains in SCAN_LONG_CHAINS"
  }
  set taken {}
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set tile [dict get $tiles [expr {$chain / 2}]]
    set tile_chain [expr {$chain % 2}]
    lassign [box_centre [[$block findBTerm "scan_in\[$chain\]"] getBBox]] port_x port_y
    lassign [box_centre [[$tile findITerm "scan_in\[$tile_chain\]"] getBBox]] pin_x pin_y
    set best {}
    set best_cost 0
    set index 0
    set length [expr {$chain in $long_chains ? $long_length : $long_length - 1}]
    foreach part $parts {
      if {$index ni $taken && [llength $part] == $length} {
        foreach order [list $part [lreverse $part]] {
          lassign [centre [lindex $order 0]] first_x first_y
          lassign [centre [lindex $order end]] last_x last_y
          set cost [expr {abs($first_x - $port_x) + abs($first_y - $port_y) + abs($last_x - $pin_x) + abs($last_y - $pin_y)}]
          if {![llength $best] || $cost < $best_cost} {
            set best [list $index $order]
            set best_cost $cost
          }
        }
      }
      incr index
    }
    lassign $best index part
    lappend taken $index
    set first [scan_gate scan_in_gate_$chain [port_net "scan_in\[$chain\]"] "scan_in\[$chain\]"]
    set last [stitch $part $first]
    drive_from [$tile findITerm "scan_in\[$tile_chain\]"] $last
    set tile_out [$tile findITerm "scan_out\[$tile_chain\]"]
    if {[$tile_out getNet] eq "NULL"} {
      $tile_out connect [odb::dbNet_create $block "[$tile getName]__scan_out_$tile_chain"]
    }
    set tile_net [$tile_out getNet]
    set port [$block findBTerm "scan_out\[$chain\]"]
    set gated [scan_gate scan_out_gate_$chain $tile_net [$port getName]]
    drive_from $port $gated

    # The RTL ties the tile pin to the port, so the net behind the gate still has the port's name, which a
    # written netlist would read as the port itself. The names are swapped.
    if {[$tile_net getName] eq [$port getName]} {
      $tile_net rename "[$tile getName]__scan_out_$tile_chain"
      $gated rename [$port getName]
    }
    lappend lengths [llength $part]
  }
  set first [scan_gate scan_in_gate_$core_chains [port_net "scan_in\[$core_chains\]"] "scan_in\[$core_chains\]"]
  set last [stitch [serpentine [dict get $domains clk_cfg]] $first]
  drive_from [$block findBTerm "scan_out\[$core_chains\]"] [scan_gate scan_out_gate_$core_chains $last "scan_out\[$core_chains\]"]
  lappend lengths [llength [dict get $domains clk_cfg]]
}

utl::info FLW 922 "scan chains stitched, own flops per chain: $lengths"
