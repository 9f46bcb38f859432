source [file join [file dirname [info script]] ../../eco/scripts/hold_clock_wires.tcl]

set report_path $::env(CLOCK_WIRES_REPORT)
file delete $report_path
set report [open $report_path w]

proc say {line} {
  puts $::report $line
  puts "clock-wires: $line"
}

proc stop {line} {
  say "FAIL $line"
  close $::report
  exit 1
}

proc open_block {label path} {
  if {![file isfile $path] || [file size $path] == 0} {
    stop "$label database $path is missing or empty"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    stop "$label database $path cannot be read: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    stop "$label database $path holds no block"
  }
  return [$chip getBlock]
}

# the wire's opcodes with their operands, ids given as names
proc wire_codes {wire} {
  set block [$wire getBlock]
  set tech [[$block getDataBase] getTech]
  set codes {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    set opcode [$wire getOpcode $index]
    set data [$wire getData $index]
    switch [expr {$opcode & 0x1f}] {
      0 {
        set data [[odb::dbTechLayer_getTechLayer $tech $data] getName]
      }
      7 {
        set data [[odb::dbVia_getVia $block $data] getName]
      }
      8 {
        set data [[odb::dbTechVia_getTechVia $tech $data] getName]
      }
      9 {
        set iterm [odb::dbITerm_getITerm $block $data]
        set data "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      10 {
        set data [[odb::dbBTerm_getBTerm $block $data] getName]
      }
    }
    lappend codes "$opcode $data"
  }
  return $codes
}

proc special_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend shapes [list via [$via getName] {*}[$box getViaXY]]
      } else {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

proc wiring {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list [$net isSpecial] [special_shapes $net] {} {}]
  }
  return [list [$net isSpecial] [special_shapes $net] [lsort [wire_shapes $wire]] [wire_codes $wire]]
}

proc shape_changes {before after} {
  set count [dict create]
  foreach shape $before {
    dict incr count $shape
  }
  foreach shape $after {
    dict incr count $shape -1
  }
  set changed 0
  dict for {shape left} $count {
    incr changed [expr {abs($left)}]
  }
  return $changed
}

set base_path $::env(CLOCK_WIRES_BASE)
set eco_path $::env(CLOCK_WIRES_ECO)
say "base $base_path"
say "eco $eco_path"

if {[catch {
  set base [open_block base $base_path]
  set eco [open_block ECO $eco_path]

  set base_nets [lsort [lmap net [clock_nets $base] {$net getName}]]
  set eco_nets [lsort [lmap net [clock_nets $eco] {$net getName}]]
  set routed 0
  foreach name $base_nets {
    if {[[$base findNet $name] getWire] ne "NULL"} {
      incr routed
    }
  }
  say "[llength $base_nets] clock nets in the base, $routed of them routed; [llength $eco_nets] in the ECO"
  if {$routed == 0} {
    stop "the base has no routed clock net"
  }

  set allowed {}
  set differences {}
  set compared 0
  foreach name $base_nets {
    set base_net [$base findNet $name]
    set eco_net [$eco findNet $name]
    if {$eco_net eq "NULL"} {
      lappend differences "$name (missing)"
      continue
    }
    if {[net_pins $base_net] ne [net_pins $eco_net]} {
      lappend allowed $name
      continue
    }
    incr compared
    lassign [wiring $base_net] base_special base_boxes base_shapes base_codes
    lassign [wiring $eco_net] eco_special eco_boxes eco_shapes eco_codes
    if {$base_special != $eco_special || $base_boxes ne $eco_boxes} {
      lappend differences "$name (special wiring)"
    } elseif {[llength $base_codes] && ![llength $eco_codes]} {
      lappend differences "$name (no wire)"
    } elseif {$base_shapes ne $eco_shapes} {
      set changed [shape_changes $base_shapes $eco_shapes]
      lappend differences "$name ($changed shapes differ, [llength $base_shapes] in the base)"
    } elseif {$base_codes ne $eco_codes} {
      lappend differences "$name (same shapes, encoded differently)"
    }
  }
  set added {}
  foreach name $eco_nets {
    if {$name ni $base_nets} {
      lappend added $name
    }
  }
} message]} {
  stop "the comparison stopped: $message"
}

say "allowed, pins changed: [llength $allowed] [lrange $allowed 0 9]"
say "new in the ECO, not compared: [llength $added] [lrange $added 0 9]"
if {$compared == 0 && ![llength $differences]} {
  stop "no clock net of the base was compared"
}
if {[llength $differences]} {
  stop "[llength $differences] of $compared clock nets changed their wiring: [join [lrange $differences 0 4] {, }]"
}
say "PASS $compared clock nets keep their wiring"
close $report
exit 0
