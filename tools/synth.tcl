# gatesyn tools/synth.tcl LEVEL TOP OUT SDC RTL..
lassign $argv level top out sdc
set sources [lrange $argv 4 end]
file mkdir $out
set_thread_count 4

# libraries at the slow corner
# LVT comes first and sets the units, RVT may take logic with time to spare, and SLVT is left to repair.
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}

# DFFHQx4 has no scan twin, and the scan flip-flops are swapped in by layout
set_dont_use {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDF*}

# SRAM views last, since the first library sets the units
if {$level eq "top"} {
  foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
    read_liberty $nldm/$macro.lib
  }
}

# registers keep their RTL names and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# units stay grouped by module for the counts, and are optimised across their borders
set_keep_hierarchy -all -across

if {$level eq "top"} {
  read_rtl -top $top -blackbox mdet_tile {*}$sources
} else {
  read_rtl -top $top {*}$sources
}
read_sdc -read_dir /opt/signoff $sdc

# every clock gate stays, also one that is always open
set_dont_touch [get_cells -hierarchical *u_icg]

synthesize -stages $out/stages

write_netlist -flat -paths $out/$top.v
write_netlist $out/hierarchy.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt
report_checks -from [all_inputs] -path_count 10 -format end > $out/inputs.txt
report_checks -to [all_outputs] -path_count 10 -format end > $out/outputs.txt

# cells by unit
# Each instance of the top counts with every cell below it, and black boxes count as none.
set netlist [open $out/hierarchy.v]
set module ""
while {[gets $netlist line] >= 0} {
  if {[regexp {^module (\S+?)\(} $line -> module]} {
    set own($module) 0
    set flops($module) 0
    set children($module) {}
  } elseif {$module ne "" && [regexp {^  (\S+) (\S+)\s+\($} $line -> cell name]} {
    if {[string match mdet_* $cell]} {
      lappend children($module) [list $cell [string trimleft $name \\]]
    } else {
      incr own($module)
      if {[regexp {^(DFF|SDF)} $cell]} { incr flops($module) }
    }
  }
}
close $netlist

proc below {module} {
  global own flops children
  if {![info exists own($module)]} { return {0 0} }
  lassign [list $own($module) $flops($module)] cells registers
  foreach child $children($module) {
    lassign [below [lindex $child 0]] more more_registers
    incr cells $more
    incr registers $more_registers
  }
  return [list $cells $registers]
}

set units {}
foreach child $children($top) {
  regsub {\$\d+$} [lindex $child 0] {} unit
  lassign [below [lindex $child 0]] cells registers
  dict incr units $unit,instances
  dict incr units $unit,cells $cells
  dict incr units $unit,registers $registers
}
lassign [below $top] total total_registers
set table [open $out/units.txt w]
puts $table [format "%-24s %9s %9s %9s" unit instances cells registers]
foreach unit [lsort -unique [lmap key [dict keys $units] { lindex [split $key ,] 0 }]] {
  puts $table [format "%-24s %9d %9d %9d" $unit [dict get $units $unit,instances] [dict get $units $unit,cells] [dict get $units $unit,registers]]
}
puts $table [format "%-24s %9s %9d %9d" "$top (own logic)" - $own($top) $flops($top)]
puts $table [format "%-24s %9s %9d %9d" total - $total $total_registers]
close $table
