# tclsh tools/eqcheck/job.tcl LEVEL NETLIST SYNTH WORK RTL..
lassign $argv level netlist synth work
set sources [lrange $argv 4 end]
set top mdet_$level
set here [file dirname [file normalize [info script]]]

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
set file [open $work/in/netlist.v w]
puts -nonewline $file $text
close $file

# job file
set file [open $here/$level.yaml.in]
set job [read $file]
close $file
set quoted [join [lmap library $libraries { string cat ' $library ' }] ", "]
set file [open $work/job.yaml w]
puts -nonewline $file [string map [list @LIBERTY@ $quoted] $job]
close $file
