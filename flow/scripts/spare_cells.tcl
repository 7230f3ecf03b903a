set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)

# flip-flop of the registers
# The most common register master gives drive and threshold flavour. The spare takes its plain twin, which has no
# scan pins, so that no chain can take it and the scan check counts it as a plain flip-flop.
set register_masters {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(SDFH|DFFHQN)x([0-9]+)_ASAP7_75t_(\w+)$} $name -> family drive flavour]} {
    dict incr register_masters "DFFHQNx${drive}_ASAP7_75t_${flavour}"
  }
}
if {![dict size $register_masters]} {
  utl::error FLW 950 "no registers found for the spare flip-flops"
}
set flop_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $register_masters] 0]
regexp {^(\w+)_ASAP7_75t_(\w+)$} $flop_master -> flop_cell flavour

# mix of one set, in placement order
# The kit has no two-input mux, so an AO22 with one of the set's inverters on the select takes its place.
set mix [list \
  tie TIELOx1 \
  nand2 NAND2x1 \
  nor2 NOR2x1 \
  inv_0 INVx1 \
  inv_1 INVx1 \
  buf BUFx2 \
  aoi21 AOI21x1 \
  oai21 OAI21x1 \
  mux AO22x1 \
  flop_0 $flop_cell \
  flop_1 $flop_cell]
set members {}
set set_width 0
foreach {role cell} $mix {
  set master [$db findMaster ${cell}_ASAP7_75t_$flavour]
  if {$master eq "NULL"} {
    utl::error FLW 951 "no master ${cell}_ASAP7_75t_$flavour for the spare cells"
  }
  lappend members $role $master
  incr set_width [$master getWidth]
}

# rows and what blocks them
# Taps, end caps and the macros are fixed by now. Every other cell is only globally placed, and the detailed
# placement moves it off the sets.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]
set row_height [[[lindex [$block getRows] 0] getBBox] dy]

set occupied {}
set obstacles {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The halo is the one around which the rows were cut, so a point beside a macro is skipped, not moved onto its edge.
set halo [expr {2 * $micron}]
lassign $::env(SPARE_PITCH) pitch_x pitch_y
lassign $::env(SPARE_ORIGIN) origin_x origin_y
set pitch_x [expr {round($pitch_x * $micron)}]
set pitch_y [expr {round($pitch_y * $micron)}]
set origin_x [expr {round($origin_x * $micron)}]
set origin_y [expr {round($origin_y * $micron)}]
set core [$block getCoreArea]

# a set is laid in one row within this distance of its grid point, in x and in rows
set reach [expr {5 * $micron}]
set row_reach 3

set created 0
set skipped 0
set area 0
set first_x [expr {$origin_x - $pitch_x * (($origin_x - [$core xMin]) / $pitch_x)}]
set first_y [expr {$origin_y - $pitch_y * (($origin_y - [$core yMin]) / $pitch_y)}]
for {set y $first_y} {$y <= [$core yMax]} {incr y $pitch_y} {
  for {set x $first_x} {$x <= [$core xMax]} {incr x $pitch_x} {
    set blocked 0
    foreach obstacle $obstacles {
      lassign $obstacle x0 y0 x1 y1
      if {$x >= $x0 - $halo && $x <= $x1 + $halo && $y >= $y0 - $halo && $y <= $y1 + $halo} {
        set blocked 1
        break
      }
    }

    # the free stretch nearest the point: rows outward from the point's own, and sites outward along each row
    set found {}
    if {!$blocked} {
      set candidates {}
      foreach row $rows {
        set steps [expr {round(abs(([lindex $row 0] + $row_height / 2.0 - $y) / $row_height))}]
        if {$steps <= $row_reach} {
          lappend candidates [list $steps {*}$row]
        }
      }
      foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate steps row_y row_x0 row_x1 site orient
        set start [expr {$row_x0 + $site * round(($x - $set_width / 2 - $row_x0) / double($site))}]
        set taken [expr {[dict exists $occupied $row_y] ? [dict get $occupied $row_y] : {}}]
        for {set shift 0} {$shift <= $reach} {incr shift $site} {
          foreach left [list [expr {$start + $shift}] [expr {$start - $shift}]] {
            set right [expr {$left + $set_width}]
            if {$left < $row_x0 || $right > $row_x1} {
              continue
            }
            set clear 1
            foreach span $taken {
              if {$left < [lindex $span 1] && [lindex $span 0] < $right} {
                set clear 0
                break
              }
            }
            if {$clear} {
              set found [list $left $row_y $orient]
              break
            }
          }
          if {[llength $found]} {
            break
          }
        }
        if {[llength $found]} {
          break
        }
      }
    }
    if {![llength $found]} {
      incr skipped
      continue
    }

    # the set, inputs tied low, outputs open
    # The gates, the tie and its net are kept from repair. The flip-flops are not, because the tree builder stops on
    # a flip-flop under dont_touch; their clock pin is tied low, which keeps them off every clock tree.
    lassign $found left row_y orient
    set index $created
    set low [odb::dbNet_create $block "${prefix}${index}_low"]
    foreach {role master} $members {
      set inst [odb::dbInst_create $block $master "${prefix}${index}_$role"]
      $inst setOrient $orient
      $inst setLocation $left $row_y
      $inst setPlacementStatus FIRM
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        if {$role eq "tie"} {
          $iterm connect $low
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      if {![string match flop* $role]} {
        $inst setDoNotTouch 1
      }
      incr left [$master getWidth]
      incr area [expr {[$master getWidth] * [$master getHeight]}]
    }
    $low setDoNotTouch 1
    dict lappend occupied $row_y [list [lindex $found 0] [expr {[lindex $found 0] + $set_width}]]
    incr created
  }
}
global_connect

utl::info FLW 952 [format "spare cells: %d sets of %d cells (%s flip-flops), %.1f um2, %d grid points skipped" \
  $created [expr {[llength $members] / 2}] $flop_master [expr {double($area) / $micron / $micron}] $skipped]
