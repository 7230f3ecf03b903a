# tclsh tools/eqcheck/job.tcl KIND LEVEL NETLIST SYNTH WORK RTL..
# KIND rtl proves the synthesized NETLIST against the RTL, with registers free. KIND layout proves the layout's
# NETLIST against the synthesized one in SYNTH, register by register, with the flow's copies of clock gates allowed;
# the two proofs together cover the layout against the RTL.
lassign $argv kind level netlist synth work
set sources [lrange $argv 5 end]
set top mdet_$level
set here [file dirname [file normalize [info script]]]
if {$kind ni {rtl layout}} {
  error "unknown kind $kind, expected rtl or layout"
}

# every threshold flavour that repair may use, and the SRAMs at the top
set nldm $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    lappend libraries {*}[glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
if {$level eq "top"} {
  foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
    lappend libraries $nldm/$macro.lib
  }
}

# The checker refuses inputs in its own folder, so they go one folder below.
file delete -force $work
file mkdir $work/in
file copy $synth/stages $work/in/stages

# reference without the scan outputs, which only the stitched netlist drives
set options [list --top $top --remove-port scan_out -o $work/in/reference.v --findings $work/in/reference.findings]
foreach library $libraries {
  lappend options --lib $library
}
if {$level eq "top"} {
  lappend options --blackbox mdet_tile
}
exec gatesyn ref {*}$options {*}$sources >@stdout 2>@stderr

# netlist copy with the scan outputs turned into inner wires
proc without_scan_out {netlist} {
  set file [open $netlist]
  set text [read $file]
  close $file
  if {![regexp -indices {module\s+\S+\s*\(([^;]*)\)\s*;} $text -> span]} {
    error "$netlist: no module header"
  }
  set ports [lmap port [split [string range $text {*}$span] ,] { string trim $port }]
  if {"scan_out" ni $ports} {
    error "$netlist: no port scan_out"
  }
  set ports [lsearch -all -inline -not -exact $ports scan_out]
  set text [string replace $text {*}$span [join $ports ", "]]
  if {![regsub {\moutput(\s+\[\d+:\d+\])?\s+scan_out\s*;} $text {wire\1 scan_out;} text]} {
    error "$netlist: no declaration of scan_out"
  }
  return $text
}
set text [without_scan_out $netlist]

# tile scan inputs on the port bits
# The tiles' scan_in pins are tied to scan_in[2i +: 2] as in the RTL, because the black-boxed tiles make them
# compared outputs and the stitched chains drive them. The chains into the tiles are left to the scan-shift check.
if {$level eq "top"} {
  set count [regexp -all {(?n)^\s*mdet_tile\s} $text]
  set tiles [regexp -all -inline -indices {\mmdet_tile\s+\\g_tile\[(\d+)\]\.u_tile\s*\([^;]*;} $text]
  if {$count != 16 || [llength $tiles] != 32} {
    error "$netlist: $count mdet_tile instances, [expr {[llength $tiles] / 2}] of them named g_tile\[i\].u_tile, where 16 are expected"
  }
  set edits {}
  foreach {span index} $tiles {
    set i [string range $text {*}$index]
    set body [string range $text {*}$span]
    if {[regexp -all {\.scan_in\s*\(} $body] != 1
        || ![regexp -indices {\.scan_in\s*\(\s*\{[^,{}()]+,[^,{}()]+\}\s*\)} $body pins]} {
      error "$netlist: g_tile\[$i\].u_tile has no scan_in connection of the form .scan_in({a, b})"
    }
    lassign $span start
    lassign $pins first last
    lappend edits [list [expr {$start + $first}] [expr {$start + $last}] $i]
  }
  set indices [lsort -unique -integer [lmap edit $edits { lindex $edit 2 }]]
  if {[llength $indices] != 16 || [lindex $indices 0] != 0 || [lindex $indices end] != 15} {
    error "$netlist: the g_tile indices are not 0 to 15"
  }
  foreach edit [lsort -integer -decreasing -index 0 $edits] {
    lassign $edit first last i
    set text [string replace $text $first $last ".scan_in({scan_in\[[expr {2 * $i + 1}]\], scan_in\[[expr {2 * $i}]\]})"]
  }
}

set file [open $work/in/netlist.v w]
puts -nonewline $file $text
close $file

# synthesized netlist as the golden of the layout proof
if {$kind eq "layout"} {
  set file [open $work/in/golden.v w]
  puts -nonewline $file [without_scan_out $synth/$top.v]
  close $file
}

# job file
set file [open $here/[expr {$kind eq "layout" ? "layout" : $level}].yaml.in]
set job [read $file]
close $file
set quoted [join [lmap library $libraries { string cat ' $library ' }] ", "]
set file [open $work/job.yaml w]
set clocks [expr {$level eq "top" ? "'clk_core', 'clk_cfg'" : "'clk_core'"}]
puts -nonewline $file [string map [list @LIBERTY@ $quoted @TOP@ $top @CLOCKS@ $clocks] $job]
close $file
