proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# outline, core and the tile's footprint
proc box_microns {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }
}
lassign [box_microns [[ord::get_db_block] getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_microns [[ord::get_db_block] getCoreArea]] core_x0 core_y0 core_x1 core_y1
set tile_master [[ord::get_db] findMaster mdet_tile]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]

# tile array
# Rows 0 and 1 lie below the spine and are mirrored about the x axis, so that every row's pins face the spine.
set west_band $::env(TOP_WEST_BAND)
set channel $::env(TOP_CHANNEL)
set edge_margin $::env(TOP_EDGE_MARGIN)
set column_x {}
for {set column 0} {$column < 4} {incr column} {
  lappend column_x [expr {$west_band + $column * ($tile_width + $channel)}]
}
set row_y [list \
  $edge_margin \
  [expr {$edge_margin + $tile_height + $channel}] \
  [expr {$die_y1 - $edge_margin - 2 * $tile_height - $channel}] \
  [expr {$die_y1 - $edge_margin - $tile_height}]]
set row_orientation {MX MX R0 R0}
set spine_y0 [expr {[lindex $row_y 1] + $tile_height}]
set spine_y1 [lindex $row_y 2]
set array_x1 [expr {[lindex $column_x 3] + $tile_width}]

# south-east keep-out in the corner, with the footprint that was published for the monitor
lassign $::env(TOP_KEEPOUT) keepout_width keepout_height
set keepout [list [expr {$die_x1 - $keepout_width}] $die_y0 $die_x1 [expr {$die_y0 + $keepout_height}]]

# west SRAM stack, centred on the spine, pins facing east
# From north to south: the two symbol banks and the channel store, so that the symbol pins lie north of the stack and the channel pins south of it.
set sram_gap $::env(TOP_SRAM_GAP)
proc macro_height {master_name} {
  microns [[[ord::get_db] findMaster $master_name] getHeight]
}
set west_stack {fakeram_256x64 fakeram_256x64 fakeram7_64x256}
set stack_height [expr {2 * $sram_gap}]
foreach master_name $west_stack {
  set stack_height [expr {$stack_height + [macro_height $master_name]}]
}
set west_stack_y1 [expr {($spine_y0 + $spine_y1 + $stack_height) / 2}]
set west_stack_y0 [expr {$west_stack_y1 - $stack_height}]

# east SRAM stack, north of the keep-out, pins facing west to the LLR logic
set east_stack_y0 [expr {[lindex $keepout 3] + $sram_gap}]
set east_stack_y1 [expr {$east_stack_y0 + 2 * [macro_height fakeram_256x128] + $sram_gap}]
