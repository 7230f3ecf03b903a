# clock wires estimated as M5
# The platform estimates clock wires at 51 ohm/um against 19 on M5, where the tree is routed, and a tree built on
# that estimate comes out deeper and later than it needs to be.
set_wire_rc -clock -layer M5

# SRAM and tile clock pins off the tree
# The tree builder would put the SRAMs on the tree of the blocks, and balance each tile pin with the tile's insertion
# delay against the registers, which pushed the top's registers to about 600 ps at the tree stage. The tree is built
# over the registers alone, and these pins tap its trunk once it stands.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeram* $master]} {
    set pin [$inst findITerm clk]
  } elseif {$master eq "mdet_tile"} {
    set pin [$inst findITerm clk_core]
  } else {
    continue
  }
  lappend ::macro_clock_pins $pin [$pin getNet]
  $pin disconnect
}
puts "SRAM and tile clock pins taken off the tree: [expr {[llength $::macro_clock_pins] / 2}]"

# clock gates in local groups
if {[info exists ::env(CLOCK_GATE_GROUP)] && $::env(CLOCK_GATE_GROUP) ne ""} {
  source [file join [file dirname [file normalize [info script]]] clock_gate_split.tcl]
}
