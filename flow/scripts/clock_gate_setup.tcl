# clock gates whose enable misses setup on the extracted routes
# Repair leaves the clock gates as they stand, since they belong to the clock tree. A gate is clocked at the root of
# its own subtree, ahead of the registers whose clock arrival the port budgets take as their reference, so an enable
# that comes from a port has the least time of any path. Where such an enable still misses setup once the routes are
# extracted, the gate takes the same size in the low-Vt flavour that the logic uses (_SL). Both flavours have the
# same footprint and pins, so no wire changes; the shorter setup time gains about 8 ps at the slow corner.
# A gate is changed where its enable has less than the routed repair's setup aim (ROUTED_SETUP_MARGIN, else 0):
# at the top of route-16 the flow read +10.1 ps on the enable of the LLR buffer's count gate, and sign-off -5.3 ps.
# Expects the mode's constraints and extracted parasitics to be loaded.
set clock_gate_aim [expr {[info exists ::env(ROUTED_SETUP_MARGIN)] ? $::env(ROUTED_SETUP_MARGIN) : 0}]
set clock_gate_swaps {}
foreach path_end [find_timing_paths -path_delay max -slack_max $clock_gate_aim -group_path_count 1000 \
    -endpoint_path_count 1] {
  set pin [get_property $path_end endpoint]
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[get_property $pin lib_pin_name] ne "ENA" || ![regexp {^(ICGx[0-9a-zA-Z]+_ASAP7_75t)_(L|R)$} $master -> stem]} {
    continue
  }
  set inst [[ord::get_db_block] findInst [get_full_name $cell]]
  set faster [[ord::get_db] findMaster ${stem}_SL]
  if {$inst eq "NULL" || $faster eq "NULL"} {
    error "clock gate [get_full_name $cell]: no instance or no master ${stem}_SL"
  }
  set slack [get_property $path_end slack]
  $inst swapMaster $faster
  lappend clock_gate_swaps [get_full_name $cell]
  puts [format "clock gate %s: %s to %s, enable slack %.1f ps" [get_full_name $cell] $master ${stem}_SL $slack]
}
puts "clock gates changed for setup at their enable: [llength $clock_gate_swaps]"
