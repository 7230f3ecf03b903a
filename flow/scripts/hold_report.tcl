# hold buffers by the endpoint they delay
# Each hold buffer is followed down its chain, through buffers and inverters, to the pins it feeds, and up to the
# cell that drives the chain. A chain that ends in other logic counts as a logic input. The
# classes are the scan input of a flip-flop, the data input of a flip-flop fed by a tile's output, any other data
# input of a flip-flop, an SRAM input and a tile input.
if {[ord::get_db_block] eq "NULL"} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design 6_final.odb 6_final.sdc
}
set block [ord::get_db_block]

proc hold_buffer {inst} {
  string match hold* [$inst getName]
}

proc chain_driver {inst} {
  for {set step 0} {$step < 100} {incr step} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term getIoType] eq "OUTPUT"} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![hold_buffer $driver]} {
      return $driver
    }
    set inst $driver
  }
  return ""
}

proc chain_loads {inst} {
  set loads {}
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return $loads
  }
  foreach term [$net getITerms] {
    if {[$term getIoType] ne "INPUT"} {
      continue
    }
    if {[hold_buffer [$term getInst]] || [regexp {^(BUF|INV|HB)} [[[$term getInst] getMaster] getName]]} {
      lappend loads {*}[chain_loads [$term getInst]]
    } else {
      lappend loads $term
    }
  }
  return $loads
}

proc chain_reaches_port {inst} {
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach term [$net getITerms] {
    if {[$term getIoType] eq "INPUT" && [hold_buffer [$term getInst]] && [chain_reaches_port [$term getInst]]} {
      return 1
    }
  }
  return 0
}

set classes {scan_input 0 tile_output_capture 0 register_data 0 sram_input 0 tile_input 0 clock_gate_enable 0 output_port 0 logic_input 0}
set areas $classes
set micron [expr {double([$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {![hold_buffer $inst]} {
    continue
  }
  set master [$inst getMaster]
  set size [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
  set driver [chain_driver $inst]
  set from_tile [expr {$driver ne "" && [[$driver getMaster] getName] eq "mdet_tile"}]
  set class logic_input
  foreach term [chain_loads $inst] {
    set load_master [[$term getInst] getMaster]
    set pin [[$term getMTerm] getName]
    if {[string match fakeram* [$load_master getName]]} {
      set class sram_input
    } elseif {[$load_master getName] eq "mdet_tile"} {
      set class tile_input
    } elseif {$pin eq "SI"} {
      set class scan_input
    } elseif {$pin eq "D"} {
      set class [expr {$from_tile ? "tile_output_capture" : "register_data"}]
    } elseif {$pin eq "ENA"} {
      set class clock_gate_enable
    }
    break
  }
  if {$class eq "logic_input" && [chain_reaches_port $inst]} {
    set class output_port
  }
  dict incr classes $class
  dict set areas $class [expr {[dict get $areas $class] + $size}]
}

set report [open $::env(HOLD_REPORT) w]
dict for {class count} $classes {
  set line [format "%s %d %.1f" $class $count [dict get $areas $class]]
  puts $report $line
  puts "hold buffers $line"
}
close $report
