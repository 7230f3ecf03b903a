foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set name $::env(PICTURES)/$::env(LEVEL)_$::env(STAGE)

# The window has no size offscreen, so every picture names its area.
set die [[ord::get_db_block] getDieArea]
set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
set margin 2.0
set area [list \
  [expr {[$die xMin] / $micron - $margin}] [expr {[$die yMin] / $micron - $margin}] \
  [expr {[$die xMax] / $micron + $margin}] [expr {[$die yMax] / $micron + $margin}]]
gui::fit
gui::set_display_controls "Rows/*" visible false

# macros and the grid, and the cells once placed
if {$::env(STAGE) eq "placed"} {
  gui::set_display_controls "Nets/*" visible false
}

# routed: the clock tree and the supply straps on M4 to M7
# The signal wires and the cells would fill the picture, and a PNG of them takes over a megabyte. The top's M8 and
# M9 mesh, at a 10 um pitch, would hide everything below it.
if {$::env(STAGE) eq "routed"} {
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Nets/Signal" visible false
  foreach layer {M1 V1 M2 V2 M3 V3 V7 M8 V8 M9} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  save_image -area $area -width 800 $name.png
} else {
  save_image -area $area -width 1200 $name.png
}

# global-route congestion of the placed design
if {$::env(STAGE) eq "placed"} {
  # A few rounds of rip-up show where the overflow stays, at a fraction of a full route's time.
  set_thread_count 4
  set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) 0.25
  global_route -allow_congestion -congestion_iterations 5
  gui::set_display_controls "Instances/*" visible false
  gui::set_heatmap Routing rebuild
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  save_image -area $area -width 1200 ${name}_congestion.png
}
