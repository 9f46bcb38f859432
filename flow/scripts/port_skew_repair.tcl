# port registers that the sign-off parasitics put more than PORT_SKEW_MOVE from the mean clock arrival move to a
# nearby leaf of the same clock gate that arrives nearer the mean; in run S10 five read-port registers stood 59.4 ps
# after the mean (limit 58.8) below a branch whose leaves see slow edges, and three changes to the tree stage moved
# them by under 9 ps
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HOLD_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_spef -corner slow $::env(HOLD_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(HOLD_SPEF_DIR)/FF.spef
set ::clock_tree_built 1
source $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

if {![env_var_equals PORT_SKEW_REPAIR 1]} {
  write_db $::env(HOLD_OUTPUT)
  exit
}

set move_after [expr {$::env(PORT_SKEW_MOVE) * 1e-12}]
set keep_within [expr {$::env(PORT_SKEW_TARGET) * 1e-12}]
set reach [expr {$::env(PORT_SKEW_REACH) * $dbu}]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the clock gate above a clock net, or "" for the free tree
proc gate_above {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# a port register's data comes straight from an input port or goes straight to an output port, through repeaters
proc reaches_port {net direction {depth 0}} {
  if {$net eq "NULL" || $depth > 6} {
    return 0
  }
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  if {$direction eq "out"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [reaches_port [$output getNet] out [expr {$depth + 1}]]} {
            return 1
          }
        }
      }
    }
    return 0
  }
  set driver [net_driver $net]
  if {$driver eq "" || ![is_repeater $driver]} {
    return 0
  }
  return [reaches_port [[$driver findITerm A] getNet] in [expr {$depth + 1}]]
}

proc port_register {inst} {
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {$name in {Q QN} && [reaches_port [$iterm getNet] out]} {
      return 1
    }
    if {$name eq "D" && [reaches_port [$iterm getNet] in]} {
      return 1
    }
  }
  return 0
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# every register clock pin's arrival at the slow corner, and each leaf net's mean
set arrivals {}
set leaf_times {}
set total 0.0
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin corners} $pins {
    set time [dict get $corners slow]
    set iterm [sta::sta_to_db_pin $pin]
    dict set arrivals $iterm $time
    dict lappend leaf_times [[$iterm getNet] getName] $time
    set total [expr {$total + $time}]
  }
}
set mean [expr {$total / [dict size $arrivals]}]
set leaf_means [dict map {name times} $leaf_times {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]

# each late port register to the nearest leaf of its own gate whose registers sit within PORT_SKEW_TARGET of the mean
set moved 0
set touched {}
dict for {iterm time} $arrivals {
  if {abs($time - $mean) <= $move_after || ![port_register [$iterm getInst]]} continue
  set net [$iterm getNet]
  set gate [gate_above $net]
  lassign [centre [$iterm getInst]] x y
  set best ""
  set best_distance $reach
  dict for {name leaf_mean} $leaf_means {
    if {abs($leaf_mean - $mean) > $keep_within || $name eq [$net getName]} continue
    set candidate [$block findNet $name]
    set driver [net_driver $candidate]
    if {$driver eq "" || [gate_above $candidate] ne $gate} continue
    lassign [centre $driver] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    puts [format "port_skew_repair: %s at %+.1f ps has no leaf within reach" [[$iterm getInst] getName] [expr {($time - $mean) * 1e12}]]
    continue
  }
  puts [format "port_skew_repair: %s at %+.1f ps moves from %s to %s (%.1f ps, %.1f um)" [[$iterm getInst] getName] \
    [expr {($time - $mean) * 1e12}] [$net getName] [$best getName] [expr {([dict get $leaf_means [$best getName]] - $mean) * 1e12}] \
    [expr {double($best_distance) / $dbu}]]
  $iterm disconnect
  $iterm connect $best
  lappend touched $net $best
  incr moved
}

# both leaf nets of a move are routed again
set cleared 0
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts [format "port_skew_repair: mean %.1f ps, %d registers moved, %d clock nets cleared" [expr {$mean * 1e12}] $moved $cleared]
write_db $::env(HOLD_OUTPUT)
