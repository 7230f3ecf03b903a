# scan chains stitched again by clock leaf
# The chains were stitched along a serpentine before the tree existed, so neighbours on a chain often hang on leaves
# whose clocks arrive apart, and hold repair pays for each such link. Each chain is stitched again here with the
# flops of one leaf net consecutive and the leaves in the order of the tree. The chain count, each chain's length,
# its ports and the gates at the top's scan ports stay as they are, so every chain keeps its polarity.
set block [ord::get_db_block]

proc master_name {inst} {
  [$inst getMaster] getName
}

# Placement repair also drives long nets with the kit's clock inverters (CKINVDC).
proc repeater {inst} {
  regexp {^(BUF|INV|HB|CKINVDC)} [master_name $inst]
}

proc inverter {inst} {
  regexp {^(INV|CKINVDC)} [master_name $inst]
}

proc scan_flop {inst} {
  string match SDFH* [master_name $inst]
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term getIoType] eq "OUTPUT"} {
      return $term
    }
  }
  return ""
}

proc inst_point {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc term_point {term} {
  if {[string match *dbBTerm $term]} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$term getAvgXY] found x y
  if {!$found} {
    return [inst_point [$term getInst]]
  }
  list $x $y
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# what drives a net through buffers and inverters: kind (flop, pin or port), the object and the inversion
proc net_source {net} {
  set inverted 0
  for {set step 0} {$step < 64} {incr step} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list port $bterm $inverted]
        }
      }
      return [list none $net $inverted]
    }
    set inst [$driver getInst]
    if {[scan_flop $inst] && [[$driver getMTerm] getName] eq "QN"} {
      return [list flop $inst $inverted]
    }
    if {![repeater $inst]} {
      return [list pin $driver $inverted]
    }
    if {[inverter $inst]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$inst findITerm A] getNet]
  }
  utl::error FLW 931 "no source found behind net [$net getName]"
}

proc flop_output {inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]__scan"]
    $output connect $net
  }
  return $net
}

# The gates at the top's scan ports are kept from repair, so one that ends a chain is released while its input moves.
proc reconnect {term net} {
  set kept 0
  if {[string match *dbITerm $term]} {
    set kept [[$term getInst] isDoNotTouch]
    [$term getInst] setDoNotTouch 0
  }
  $term disconnect
  $term connect $net
  if {$kept} {
    [$term getInst] setDoNotTouch 1
  }
}

# a repeater left without loads is taken out, and so in turn is the one before it
proc prune {net} {
  while {$net ne "NULL" && $net ne "" && ![dict exists $::pruned $net]} {
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach term [$net getITerms] {
      if {[$term getIoType] ne "OUTPUT"} {
        return 0
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {![repeater $inst] || [$inst isDoNotTouch]} {
      return 0
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    dict set ::pruned $net 1
    set net $input
  }
}

# clock arrivals at the flops
# Latest arrivals with propagated clocks on estimated wires, which the slow corner sets.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::arrival {}
foreach pin [all_registers -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[scan_flop $inst]} {
    dict set ::arrival $inst [get_property $pin arrival_max_rise]
  }
}

# The hold uncertainty of the constraints is read back from a register's hold check: required time less the clock
# arrival, the hold time and the common path credit, which the check gives as a negative figure.
set check [lindex [find_timing_paths -path_delay min -to [all_registers -data_pins] -group_path_count 1] 0]
set ::hold_uncertainty [expr {1e12 * ([$check data_required_time] - [$check target_clk_arrival] - [$check margin] \
  - [$check check_crpr])}]

# chains as stitched
set flops {}
set successor {}
set heads {}
foreach inst [$block getInsts] {
  if {![scan_flop $inst]} {
    continue
  }
  lappend flops $inst
  lassign [net_source [[$inst findITerm SI] getNet]] kind source inverted
  if {$inverted} {
    utl::error FLW 932 "the scan input of [$inst getName] inverts, which a new order would not keep"
  }
  if {$kind eq "flop"} {
    if {[dict exists $successor $source]} {
      utl::error FLW 933 "[$source getName] drives two scan inputs"
    }
    dict set successor $source $inst
    continue
  }
  if {$kind eq "port" && [regexp {^scan_in\[(\d+)\]$} [$source getName] -> index]} {
    dict set heads $index [list $inst $source]
  } elseif {$kind eq "pin" && [regexp {^scan_in_gate_(\d+)$} [[$source getInst] getName] -> index]} {
    dict set heads $index [list $inst $source]
  } else {
    utl::error FLW 934 "chain through [$inst getName] starts at no scan port"
  }
}

# chain ends: a scan_out port or its port buffer, a tile's scan input, or the gate at a top scan_out port
set tails {}
set ends {}
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    set end $bterm
    set driver [net_driver [$bterm getNet]]
    if {$driver ne "" && [string match BUF* [master_name [$driver getInst]]] &&
        [llength [[$bterm getNet] getITerms]] == 1} {
      set end [[$driver getInst] findITerm A]
    }
    lappend ends $end
  }
}
foreach inst [$block getInsts] {
  if {[master_name $inst] eq "mdet_tile"} {
    foreach term [$inst getITerms] {
      if {[string match scan_in* [[$term getMTerm] getName]]} {
        lappend ends $term
      }
    }
  } elseif {[string match scan_out_gate_* [$inst getName]]} {
    lappend ends [$inst findITerm A]
  }
}
foreach end $ends {
  if {[$end getNet] eq "NULL"} {
    continue
  }
  lassign [net_source [$end getNet]] kind source inverted
  if {$kind eq "flop"} {
    if {$inverted} {
      utl::error FLW 935 "the chain end after [$source getName] inverts"
    }
    dict set tails $source $end
  }
}

# the head net of each chain: the port buffer's output, the port itself, or the gate at the top's scan_in port
set chains {}
set on_chain 0
foreach index [lsort -integer [dict keys $heads]] {
  lassign [dict get $heads $index] first source
  if {[string match *dbBTerm $source]} {
    set head_net [$source getNet]
    set loads [$head_net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [master_name [[lindex $loads 0] getInst]]]} {
      set head_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    set head_point [term_point $source]
  } else {
    set head_net [$source getNet]
    set head_point [inst_point [$source getInst]]
  }
  set members [list $first]
  set flop $first
  while {[dict exists $successor $flop]} {
    set flop [dict get $successor $flop]
    lappend members $flop
  }
  if {![dict exists $tails $flop]} {
    utl::error FLW 936 "chain $index ends at [$flop getName], which drives no chain end"
  }
  set tail [dict get $tails $flop]
  incr on_chain [llength $members]
  dict set chains $index [dict create head $head_net head_point $head_point tail $tail \
    tail_point [term_point $tail] old $members length [llength $members]]
}
if {$on_chain != [llength $flops]} {
  utl::error FLW 937 "[expr {[llength $flops] - $on_chain}] scan flops are on no chain"
}

# clock tree above the flops
# Each net that drives a clock pin is a leaf, and each net's parent is the input net of the cell that drives it.
set parent {}
set ::children {}
set ::leaf_flops {}
set ::weight {}
set root_of {}
foreach flop $flops {
  set net [[$flop findITerm CLK] getNet]
  dict lappend ::leaf_flops $net $flop
  lassign [inst_point $flop] x y
  for {set level 0} {$level < 64} {incr level} {
    if {[dict exists $::weight $net]} {
      lassign [dict get $::weight $net] count sum_x sum_y
    } else {
      lassign {0 0 0} count sum_x sum_y
    }
    dict set ::weight $net [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
    if {![dict exists $parent $net]} {
      set upper ""
      set driver [net_driver $net]
      if {$driver ne ""} {
        set cell [$driver getInst]
        foreach pin {A CLK} {
          set input [$cell findITerm $pin]
          if {$input ne "NULL"} {
            set upper [$input getNet]
            break
          }
        }
        if {$upper eq ""} {
          utl::error FLW 938 "clock net [$net getName] is driven by [$cell getName] without a clock input"
        }
      }
      dict set parent $net $upper
      if {$upper ne ""} {
        dict lappend ::children $upper $net
      }
    }
    if {[dict get $parent $net] eq ""} {
      break
    }
    set net [dict get $parent $net]
  }
  dict set root_of $flop $net
}

proc centroid {net} {
  lassign [dict get $::weight $net] count sum_x sum_y
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# nearest next flop from the last point, through one leaf
proc order_leaf {members} {
  while {[llength $members]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach flop $members {
      set gap [distance $::point [inst_point $flop]]
      if {$gap < $best_distance} {
        set best $index
        set best_distance $gap
      }
      incr index
    }
    set flop [lindex $members $best]
    lappend ::order $flop
    set ::point [inst_point $flop]
    set members [lreplace $members $best $best]
  }
}

# depth first through the tree, the nearest branch first, so that consecutive leaves share a parent where they can
proc visit {net} {
  set items {}
  if {[dict exists $::leaf_flops $net]} {
    lappend items [list leaf $net]
  }
  if {[dict exists $::children $net]} {
    foreach child [dict get $::children $net] {
      lappend items [list branch $child]
    }
  }
  while {[llength $items]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach item $items {
      lassign $item kind item_net
      if {$kind eq "leaf"} {
        set gap Inf
        foreach flop [dict get $::leaf_flops $item_net] {
          set gap [expr {min($gap, [distance $::point [inst_point $flop]])}]
        }
      } else {
        set gap [distance $::point [centroid $item_net]]
      }
      if {$gap < $best_distance} {
        set best $index
        set best_distance $gap
      }
      incr index
    }
    lassign [lindex $items $best] kind item_net
    set items [lreplace $items $best $best]
    if {$kind eq "leaf"} {
      order_leaf [dict get $::leaf_flops $item_net]
    } else {
      visit $item_net
    }
  }
}

# links of a chain: count, links between leaves, those apart by more than the hold uncertainty, largest difference
proc link_figures {members} {
  set crossing 0
  set apart 0
  set largest 0.0
  set longest 0
  foreach from [lrange $members 0 end-1] to [lrange $members 1 end] {
    set longest [expr {max($longest, [distance [inst_point $from] [inst_point $to]])}]
    if {[[$from findITerm CLK] getNet] eq [[$to findITerm CLK] getNet]} {
      continue
    }
    incr crossing
    set difference [expr {abs([dict get $::arrival $to] - [dict get $::arrival $from])}]
    if {$difference > $::hold_uncertainty} {
      incr apart
    }
    set largest [expr {max($largest, $difference)}]
  }
  list $crossing $apart $largest [expr {$longest / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# new order of each clock's flops, cut into pieces of the chains' lengths
# Each piece goes, in either direction, to the chain of its length that it joins with the least wire from the head
# and to the tail, the cheapest pairs first.
set domains {}
dict for {index chain} $chains {
  set roots {}
  foreach flop [dict get $chain old] {
    dict set roots [dict get $root_of $flop] 1
  }
  if {[dict size $roots] != 1} {
    utl::error FLW 939 "chain $index holds flops of [dict size $roots] clocks"
  }
  dict lappend domains [lindex [dict keys $roots] 0] $index
}

dict for {root indices} $domains {
  set ::order {}
  set ::point [dict get $chains [lindex $indices 0] head_point]
  visit $root
  set total 0
  foreach index $indices {
    incr total [dict get $chains $index length]
  }
  if {[llength $::order] != $total} {
    utl::error FLW 940 "[llength $::order] flops under [$root getName] for chains of $total"
  }

  set pieces {}
  set start 0
  foreach index $indices {
    set length [dict get $chains $index length]
    lappend pieces [lrange $::order $start [expr {$start + $length - 1}]]
    incr start $length
  }
  set pairs {}
  foreach index $indices {
    set chain [dict get $chains $index]
    set piece_index 0
    foreach piece $pieces {
      if {[llength $piece] == [dict get $chain length]} {
        foreach direction {forward reverse} {
          set members [expr {$direction eq "forward" ? $piece : [lreverse $piece]}]
          set cost [expr {[distance [dict get $chain head_point] [inst_point [lindex $members 0]]] +
            [distance [inst_point [lindex $members end]] [dict get $chain tail_point]]}]
          lappend pairs [list $cost $index $piece_index $direction]
        }
      }
      incr piece_index
    }
  }
  set chain_done {}
  set piece_done {}
  foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair cost index piece_index direction
    if {[dict exists $chain_done $index] || [dict exists $piece_done $piece_index]} {
      continue
    }
    set piece [lindex $pieces $piece_index]
    dict set chains $index new [expr {$direction eq "forward" ? $piece : [lreverse $piece]}]
    dict set chain_done $index 1
    dict set piece_done $piece_index 1
  }
  foreach index $indices {
    if {![dict exists $chains $index new]} {
      utl::error FLW 941 "no piece of [dict get $chains $index length] flops left for chain $index"
    }
  }
}

# The placement did not see these links, so a long one would load a mission net that repair has already sized.
# A link longer than this, and every link to a chain end, leaves its flop through a buffer of its own.
set link_limit [expr {10 * [$block getDbUnitsPerMicron]}]
set ::link_buffers 0

proc link_net {flop target limit} {
  set net [flop_output $flop]
  if {$limit >= 0 && [distance [inst_point $flop] $target] <= $limit} {
    return $net
  }
  set block [ord::get_db_block]
  set name "scan_link_buffer_[incr ::link_buffers]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  [$buffer findITerm A] connect $net
  # the net's name differs from the buffer's, which netlist readers would otherwise take for one object
  set output [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm Y] connect $output
  $buffer setLocation [[$flop getBBox] xMin] [[$flop getBBox] yMin]
  $buffer setPlacementStatus PLACED
  return $output
}

# stitching
# Repeaters that the placement repair put on the old links and that drive nothing afterwards are taken out.
set ::pruned {}
set released {}
dict for {index chain} $chains {
  set from [dict get $chain head]
  set previous ""
  foreach flop [dict get $chain new] {
    if {$previous ne ""} {
      set from [link_net $previous [inst_point $flop] $link_limit]
    }
    set shift_in [$flop findITerm SI]
    set old [$shift_in getNet]
    if {$old ne $from} {
      $shift_in disconnect
      $shift_in connect $from
      lappend released $old
    }
    set previous $flop
  }
  set from [link_net $previous [dict get $chain tail_point] -1]
  set tail [dict get $chain tail]
  set old [$tail getNet]
  if {$old ne $from} {
    reconnect $tail $from
    lappend released $old
  }
}
foreach net [lsort -unique $released] {
  prune $net
}
detailed_placement

# figures per chain, before and after
set totals {0 0 0 0}
dict for {index chain} $chains {
  lassign [link_figures [dict get $chain old]] old_crossing old_apart old_largest old_longest
  lassign [link_figures [dict get $chain new]] crossing apart largest longest
  puts [format "scan chain %d: %d flops, links between leaves %d to %d, over %.1f ps %d to %d, largest difference %.1f to %.1f ps, longest link %.1f to %.1f um" \
    $index [dict get $chain length] $old_crossing $crossing $::hold_uncertainty $old_apart $apart $old_largest $largest \
    $old_longest $longest]
  lassign $totals total_old total_new total_old_apart total_apart
  set totals [list [incr total_old $old_crossing] [incr total_new $crossing] [incr total_old_apart $old_apart] \
    [incr total_apart $apart]]
}
lassign $totals total_old total_new total_old_apart total_apart
puts [format "scan chains reordered: %d flops under %d leaves, links between leaves %d to %d, over %.1f ps %d to %d, %d repeaters taken out, %d link buffers" \
  [llength $flops] [dict size $::leaf_flops] $total_old $total_new $::hold_uncertainty $total_old_apart $total_apart \
  [dict size $::pruned] $::link_buffers]
