set design $::env(DESIGN_NAME)
set step $::env(HANDOFF_STEP)
set corners $::env(HANDOFF_CORNERS)
set sdc $::env(HANDOFF_SDC)
set output $::env(HANDOFF_OUTPUT)

# words in lines of at most 110 characters
proc wrap {words prefix} {
  set lines {}
  set current ""
  foreach word $words {
    if {$current ne "" && [string length "$prefix$current $word"] > 110} {
      lappend lines $prefix$current
      set current $word
    } else {
      set current [string trim "$current $word"]
    }
  }
  lappend lines $prefix$current
  return [join $lines "\n"]
}

proc comment {text} {
  wrap [split [regsub -all {\s+} $text " "]] "# "
}

proc fail {message} {
  puts "HANDOFF FAIL $::design $::step: $message"
  exit 1
}

foreach file [concat $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF) $sdc] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}

# abstracts, so that macros are no sinks of the clock tree when the flow's constraints measure it
if {[info exists ::env(HANDOFF_LEFS)]} {
  foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
  }
}

# libraries of each corner
define_corners {*}$corners
foreach corner $corners {
  foreach file $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $file
  }
}

read_verilog $::env(HANDOFF_NETLIST)
link_design $design

# The SPEF is read before the constraints, which measure the clock arrival, and again after them, because
# their output loads are otherwise timed wrongly.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
sta::redirect_string_begin
set status [catch {read_sdc $sdc} error]
set messages [sta::redirect_string_end]
if {$status} {
  fail "reading $sdc: $error"
}
if {[regexp -line {^.*(Warning|Error).*$} $messages line]} {
  fail "reading $sdc: $line"
}
read_spef $::env(HANDOFF_SPEF)

if {$step eq "write"} {
  set raw [file rootname $output].raw
  write_sdc -no_timestamp -digits 4 $raw

  # reasons of the flow's exceptions: the comment block above each command and a comment after it
  set reasons {}
  set block {}
  set source [open $sdc]
  while {[gets $source line] >= 0} {
    set line [string trim $line]
    if {$line eq ""} {
      set block {}
    } elseif {[string index $line 0] eq "#"} {
      lappend block [string trim [string trimleft $line #]]
    } elseif {[regexp {^(set_\w+|create_\w+)\s(.*)$} $line -> command rest]} {
      set text $block
      if {[llength $text] > 1 && [llength [split [lindex $text 0]]] <= 5 && [string index [lindex $text 0] end] ne "."} {
        set text [lrange $text 1 end]
      }
      if {[regexp {;#\s*(.*)$} $rest -> after]} {
        lappend text "[string toupper [string index $after 0]][string range $after 1 end]."
      }
      set patterns {}
      foreach {-> names} [regexp -all -inline {\[get_\w+\s+(?:-\w+\s+)*\{?([^\]\}]*)\}?\]} $rest] {
        lappend patterns {*}$names
      }
      lappend reasons [list $command $patterns [join $text " "]]
    }
  }
  close $source

  # commands that need a written reason
  set exceptions {set_false_path set_multicycle_path set_max_delay set_min_delay set_case_analysis
    set_disable_timing set_clock_groups set_timing_derate create_generated_clock}

  # one command for every group of objects with the same constraint
  # Long commands are continued with a backslash, and each library of a cell repeats its derates.
  set order {}
  set groups {}
  set seen {}
  set written [open $raw]
  while {[gets $written line] >= 0} {
    while {[string index $line end] eq "\\" && [gets $written next] >= 0} {
      set line "[string range $line 0 end-1] [string trim $next]"
    }
    if {[dict exists $seen $line]} {
      continue
    }
    dict set seen $line 1
    if {[regexp {^#+$} $line] || $line eq "# Created by write_sdc" || [string match "current_design *" $line]} {
      continue
    }
    if {[regexp {^# (.*)$} $line -> label]} {
      lappend order [list label [string tolower $label]]
      continue
    }
    if {[regexp {^(.*) \[get_ports \{([^\}]*)\}\]$} $line -> head names] && ![string match "create_clock *" $line]} {
      if {![dict exists $groups $head]} {
        lappend order [list group $head]
      }
      dict lappend groups $head {*}$names
    } else {
      lappend order [list line $line]
    }
  }
  close $written

  # number of the time and capacitance units of the first library
  with_output_to_variable units {report_units}
  regexp -line {time 1(\w+)} $units -> time_unit
  regexp -line {capacitance 1(\w+)} $units -> cap_unit

  set means {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set times [lmap corner $corners { format "%.1f $time_unit at $corner" [mean_clock_arrival $name $corner] }]
    lappend means "$name [join [lrange $times 0 end-1] {, }] and [lindex $times end]"
  }

  set file [open $output w]
  puts $file "current_design $design"
  puts $file "set_units -time $time_unit -capacitance $cap_unit"
  set explained 0
  set label ""
  set previous {}
  foreach entry $order {
    lassign $entry kind text
    if {$kind eq "label"} {
      set label $text
      continue
    }
    if {$label ne ""} {
      puts $file "\n# $label"
      set label ""
    }
    regexp {^\S+} $text command
    if {!$explained && [string match "*-reference_pin*" $text]} {
      puts $file [comment "Port delays count from the clock arrival at the reference pin, the register clock pin\
        nearest the mean arrival at every corner. The mean arrivals of this layout are [join $means {, }]."]
      set explained 1
    }
    set is_derate [expr {$command eq "set_timing_derate" && [regexp {\[get_} $text]}]
    if {$command in $exceptions && ($command ne "set_timing_derate" || $is_derate)} {
      set objects [regexp -all -inline {\{[^\}]*\}\]} $text]
      if {$kind eq "group"} {
        set objects [dict get $groups $text]
      }
      set found ""
      foreach reason $reasons {
        lassign $reason from patterns why
        if {$from ne $command || $why eq ""} continue
        foreach pattern $patterns {
          foreach object $objects {
            if {[string match $pattern [string trim $object "\{\}\]"]]} {
              set found $why
              break
            }
          }
          if {$found ne ""} break
        }
        if {$found ne ""} break
      }
      if {$found eq ""} {
        fail "no written reason in $sdc for: $text"
      }
      if {[list $command $found] ne $previous} {
        puts $file [comment $found]
      }
      set previous [list $command $found]
    } else {
      set previous {}
    }
    if {$kind eq "group"} {
      set names [lsort -dictionary -unique [dict get $groups $text]]
      if {[llength $names] == 1} {
        puts $file "$text \[get_ports \{[lindex $names 0]\}\]"
      } else {
        puts $file "$text \[get_ports \{\n[wrap $names {  }]\}\]"
      }
    } else {
      puts $file $text
    }
  }
  close $file
  file delete $raw
  puts "HANDOFF wrote $output"
  exit 0
}

# slack of the one corner loaded, against the flow's constraints where their figures are given
set corner [lindex $corners 0]
set figures {}
foreach {check delay} {setup max hold min} {
  dict set figures ${check}_worst [worst_slack -$delay]
  dict set figures ${check}_total [total_negative_slack -$delay]
  foreach {name from_to} [list inputs [list -from [all_inputs]] outputs [list -to [all_outputs]]] {
    set path [lindex [find_timing_paths -path_delay $delay {*}$from_to] 0]
    dict set figures ${check}_${name} [expr {$path eq "" ? "untimed" : [get_property $path slack]}]
  }
}

# every port on its own, so that a changed budget shows even off the worst path
foreach port [concat [all_inputs] [all_outputs]] {
  dict set figures setup:[get_full_name $port] [get_property $port slack_max]
  dict set figures hold:[get_full_name $port] [get_property $port slack_min]
}

set file [open $output w]
dict for {key value} $figures {
  if {[string is double -strict $value]} {
    set value [format %.2f $value]
  }
  puts $file "$key $value"
}
close $file

if {[info exists ::env(HANDOFF_REFERENCE)]} {
  set tolerance $::env(HANDOFF_TOLERANCE)
  set reference [open $::env(HANDOFF_REFERENCE)]
  set worst 0
  set worst_key none
  while {[gets $reference line] >= 0} {
    lassign [split $line] key expected
    if {![dict exists $figures $key]} {
      fail "$corner $key has no figure with these constraints"
    }
    set value [dict get $figures $key]
    if {[string is double -strict $value]} {
      set value [format %.2f $value]
    }
    if {$value eq $expected} {
      continue
    }
    if {![string is double -strict $expected] || ![string is double -strict $value]} {
      if {$expected ne $value} {
        fail "$corner $key [format %s $value] against $expected with the flow's constraints"
      }
      continue
    }
    set difference [expr {abs($value - $expected)}]
    if {$difference > $worst} {
      set worst $difference
      set worst_key $key
    }
    if {![string match *:* $key]} {
      puts [format "HANDOFF %s %s %-14s %10.2f %10.2f" $design $corner $key $expected $value]
    }
    if {$difference > $tolerance} {
      fail "$corner $key [format %.2f $value] against [format %.2f $expected] with the flow's constraints"
    }
  }
  close $reference
  puts [format "HANDOFF PASS %s %s: largest difference %.2f (%s) against the flow's constraints" $design $corner $worst $worst_key]
}
exit 0
