# clock gates split into local groups
# Each unit of the RTL has one clock gate for all its registers, so a gate can drive thousands of registers across
# the die through a subtree of its own. Launch and capture registers under different gates then share only the root
# of the tree, and the derates turn the rest into hold pessimism. Each gate is copied here once for every group of
# at most CLOCK_GATE_GROUP registers, found by halving the gate's registers along the longer side of their box, and
# each copy stands in the middle of its group with the same clock, enable and test enable. The tree builder then
# builds one long common trunk to the gates and a short leaf under each.
set block [ord::get_db_block]
set group_limit $::env(CLOCK_GATE_GROUP)

proc sink_location {term} {
  lassign [[$term getInst] getLocation] x y
  return [list $x $y]
}

# halves a list of sinks until each part holds at most the limit
proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [sink_location $sink] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach sink $sinks {
    lappend keyed [list [lindex [sink_location $sink] $axis] [$sink getId] $sink]
  }
  set ordered {}
  foreach entry [lsort -real -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  set half [expr {[llength $ordered] / 2}]
  return [concat \
    [split_sinks [lrange $ordered 0 [expr {$half - 1}]] $limit] \
    [split_sinks [lrange $ordered $half end] $limit]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set copies 0
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  set output [$gate findITerm GCLK]
  set gated_net [$output getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  set sinks {}
  foreach term [$gated_net getITerms] {
    if {[$term getIoType] eq "INPUT"} {
      lappend sinks $term
    }
  }
  set groups [split_sinks $sinks $group_limit]
  if {[llength $groups] < 2} {
    continue
  }

  # the first group stays on the gate, every other gets a copy
  set index 0
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign [sink_location $sink] x y
      incr sum_x $x
      incr sum_y $y
    }
    set center_x [expr {$sum_x / [llength $group]}]
    set center_y [expr {$sum_y / [llength $group]}]
    if {$index == 0} {
      $gate setLocation $center_x $center_y
      $gate setPlacementStatus PLACED
      incr index
      continue
    }
    set name "[$gate getName]_group$index"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated_net getName]_group$index"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach sink $group {
      $sink disconnect
      $sink connect $net
    }
    $copy setLocation $center_x $center_y
    $copy setPlacementStatus PLACED
    incr index
    incr copies
  }
  puts [format "clock gate %s: %d registers in %d groups" [$gate getName] [llength $sinks] [llength $groups]]
}
puts "clock gate copies: $copies"
detailed_placement
