# clock wires estimated as M5
# The platform estimates clock wires at 51 ohm/um against 19 on M5, where the tree is routed, and a tree built on
# that estimate comes out deeper and later than it needs to be.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The tree builder puts the SRAMs on the tree of the blocks, which clocks them later than the registers around them
# and costs hold buffers at every SRAM input. They are joined to the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::sram_clock_pins $pin [$pin getNet]
  $pin disconnect
}
puts "SRAM clock pins taken off the tree: [expr {[llength $::sram_clock_pins] / 2}]"

# clock gates in local groups
if {[info exists ::env(CLOCK_GATE_GROUP)] && $::env(CLOCK_GATE_GROUP) ne ""} {
  source [file join [file dirname [file normalize [info script]]] clock_gate_split.tcl]
}
