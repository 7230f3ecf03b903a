source [file join [file dirname [info script]] top_plan.tcl]

set block [ord::get_db_block]

proc by_master {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -index 0 $found] { lindex $entry 1 }]
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# tiles by the index tied at their pins: column index div 4, row index mod 4
# The minimum tree's first stage takes tiles 4k to 4k + 3, so each column holds one such group above its stage in the spine.
set tiles [by_master mdet_tile]
if {[llength $tiles] != 16} {
  utl::error FLW 930 "[llength $tiles] tiles found, 16 expected"
}
set placed {}
foreach tile $tiles {
  set index 0
  for {set bit 0} {$bit < 4} {incr bit} {
    foreach iterm [[[$tile findITerm "tile_index\[$bit\]"] getNet] getITerms] {
      if {[string match TIEHI* [[[$iterm getInst] getMaster] getName]]} {
        incr index [expr {1 << $bit}]
      }
    }
  }
  if {$index in $placed} {
    utl::error FLW 931 "two tiles are tied to index $index"
  }
  lappend placed $index
  set row [expr {$index % 4}]
  place_fixed $tile [lindex $column_x [expr {$index / 4}]] [lindex $row_y $row] [lindex $row_orientation $row]
}

# west stack, flush with the core's west edge and mirrored so that the pins face east
set y $west_stack_y1
foreach inst [concat [by_master fakeram_256x64] [by_master fakeram7_64x256]] {
  set y [expr {$y - [microns [[$inst getMaster] getHeight]]}]
  place_fixed $inst $core_x0 $y MY
  set y [expr {$y - $sram_gap}]
}

# east stack, flush with the core's east edge, pins facing west
set y $east_stack_y0
foreach inst [by_master fakeram_256x128] {
  place_fixed $inst [expr {$core_x1 - [microns [[$inst getMaster] getWidth]]}] $y R0
  set y [expr {$y + [microns [[$inst getMaster] getHeight]] + $sram_gap}]
}

# rows cut out of a box, keeping the pieces west and east of it
# The row that starts on the box's top edge is cut too, or its rail would run along the edge inside the box.
proc cut_rows_in {box} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value $box { expr {round($value * $dbu)} }] box_x0 box_y0 box_x1 box_y1
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMax] <= $box_y0 || [$bounds yMin] > $box_y1 || [$bounds xMax] <= $box_x0 || [$bounds xMin] >= $box_x1} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set step [$site getWidth]
    lassign [$row getOrigin] x y
    set orientation [$row getOrient]
    set end [$bounds xMax]
    odb::dbRow_destroy $row
    set west [expr {($box_x0 - $x) / $step}]
    if {$west > 0} {
      odb::dbRow_create $block $name $site $x $y $orientation HORIZONTAL $west $step
    }
    set east_x [expr {$x + int(ceil(double($box_x1 - $x) / $step)) * $step}]
    set east [expr {($end - $east_x) / $step}]
    if {$east > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $y $orientation HORIZONTAL $east $step
    }
  }
}

# plain channels between the tile rows, kept for the outer rows' pins and the wires that reach them
foreach channel [list \
  [list [lindex $column_x 0] [expr {[lindex $row_y 0] + $tile_height}] $array_x1 [lindex $row_y 1]] \
  [list [lindex $column_x 0] [expr {[lindex $row_y 2] + $tile_height}] $array_x1 [lindex $row_y 3]]] {
  create_blockage -region $channel
  cut_rows_in $channel
}

# keep-out: no cells, no rows and no routing on M1 to M4
create_blockage -region $keepout
cut_rows_in $keepout
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $keepout { expr {round($value * $dbu)} }] keep_x0 keep_y0 keep_x1 keep_y1
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[$block getTech] findLayer $layer] $keep_x0 $keep_y0 $keep_x1 $keep_y1
}
