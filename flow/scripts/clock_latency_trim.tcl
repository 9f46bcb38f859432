# The tree builder balances the free tree, the gated trees and the slices' clock pins from its own delay estimates,
# and in run T12 the top's registers came out between 590 and 850 ps at SS. Whole groups were off together (every
# leaf of the read response hop 100 ps late, every gated leaf of row_input 90 ps early). The delay buffers that the
# builder put in front of the groups are shared between them, so a late group can't be advanced without moving
# others: every group is delayed to the latest instead, by copies of the tree's buffer in front of its clock gate,
# and the slices with them (each counted at its clock pin plus SLICE_CLOCK_LATENCY). Leaves still early after that
# get buffers of their own. The placement estimate tracked the routed arrivals of run T12 within 20 ps on most leaves.
source [file join [file dirname [info script]] clock_walk.tcl]
if {[info commands ::clock_arrival::latencies] eq ""} {
  source /opt/signoff/sdc.tcl
}

set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set ::trim_corner slow

# tree buffers carry their net's escaped name, the design's own cells do not
proc sta_pin {inst iterm} {
  set name "[$inst getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    set pin [sta::find_pin [string map {[ \\[ ] \\]} $name]]
  }
  return $pin
}

proc clock_input {inst} {
  foreach name {CLK A clk} {
    set input [$inst findITerm $name]
    if {$input ne "NULL"} {
      return $input
    }
  }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# register clock pins grouped by the instance that drives their net, with the mean of every register
proc leaf_arrivals {} {
  set leaves {}
  set total 0.0
  set count 0
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    if {$clock ne "clk"} continue
    dict for {pin corners} $pins {
      set time [dict get $corners $::trim_corner]
      set iterm [sta::sta_to_db_pin $pin]
      set driver [net_driver [$iterm getNet]]
      if {$driver eq ""} continue
      dict lappend leaves $driver $time
      set total [expr {$total + $time}]
      incr count
    }
  }
  return [list $leaves [expr {$total / $count}]]
}

# arrival in seconds at an instance's output, at the slow corner
proc output_arrival {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [sta_pin $inst $iterm]
    foreach {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      return [dict get $corners $::trim_corner]
    }
  }
  return ""
}

proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {double(abs($x1 - $x2) + abs($y1 - $y2)) / $::dbu}]
}

# a late leaf takes its clock from a net higher in its branch, never past a clock gate, whose driver is near enough
# that the new wire does not undo the gain
proc retap_leaf {leaf excess} {
  set input [clock_input $leaf]
  set net [$input getNet]
  set driver [net_driver $net]
  if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
    return 0
  }
  set wanted [expr {[output_arrival $driver] - $excess}]
  set best $net
  set best_error $excess
  while {1} {
    set parent [clock_parent_net $net]
    if {$parent eq ""} break
    set parent_driver [net_driver $parent]
    if {$parent_driver eq ""} break
    set error [expr {abs([output_arrival $parent_driver] - $wanted)}]
    if {$error < $best_error && [distance $parent_driver $leaf] < $::trim_reach} {
      set best $parent
      set best_error $error
    }
    if {[string match ICG* [[$parent_driver getMaster] getName]]} break
    set net $parent
  }
  if {$best eq [$input getNet]} {
    return 0
  }
  $input disconnect
  $input connect $best
  return 1
}

# an early leaf or group root is delayed by copies of the tree's buffer in front of it
proc delay_leaf {leaf shortfall step} {
  set copies [expr {int(round($shortfall / $step))}]
  set input [clock_input $leaf]
  set master [[ord::get_db] findMaster $::trim_buffer]
  set pin_box [$input getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  for {set i 0} {$i < $copies} {incr i} {
    set name "clock_trim_${::trim_count}"
    set buffer [odb::dbInst_create $::block $master $name]
    set net [odb::dbNet_create $::block "${name}_net"]
    $net setSigType CLOCK
    set upstream [$input getNet]
    $input disconnect
    $input connect $net
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr ::trim_count
  }
  return $copies
}

# the clock gate above a leaf, or for the free registers the root of their tree below the tree builder's delay
# buffers
proc group_root {leaf} {
  set node $leaf
  set root ""
  while {1} {
    if {[string match ICG* [[$node getMaster] getName]]} {
      return $node
    }
    set net [[clock_input $node] getNet]
    set driver [net_driver $net]
    if {$driver eq "" || [string match delaybuf* [$driver getName]]} {
      return $node
    }
    set node $driver
  }
}

set ::trim_buffer BUFx24_ASAP7_75t_R
set ::trim_count 0
set trim_tolerance [expr {$::env(CLOCK_TRIM_TOLERANCE) * 1e-12}]
# about one BUFx24 with its short wire at SS, from the tree's delay buffers in run T12
set trim_step 33e-12
set ::trim_reach 80.0
set slice_latency [expr {$::env(SLICE_CLOCK_LATENCY) * 1e-12}]
set_propagated_clock [all_clocks]

# slices' clock pins, each as a group of its own
proc slice_arrivals {latency} {
  set found {}
  foreach inst [$::block getInsts] {
    if {![string match qru_slice* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm clk]
    if {$clock_pin eq "NULL"} continue
    set pin [sta_pin $inst $clock_pin]
    foreach {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      dict set found $inst [expr {[dict get $corners $::trim_corner] + $latency}]
    }
  }
  return $found
}

# groups twice, then single leaves
foreach pass {group group leaf} {
  estimate_parasitics -placement
  lassign [leaf_arrivals] leaves mean
  set groups {}
  set spread {}
  dict for {leaf times} $leaves {
    set leaf_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend spread $leaf_mean
    dict lappend groups [group_root $leaf] {*}$times
  }
  set group_means [dict map {root times} $groups {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
  set group_means [dict merge $group_means [slice_arrivals $slice_latency]]
  if {$pass eq "group" && ![info exists target]} {
    set target [tcl::mathfunc::max {*}[dict values $group_means]]
  }
  set spread [lsort -real $spread]
  puts [format "clock_latency_trim: leaves from %.1f to %.1f ps, slices from %.1f to %.1f ps, target %.1f ps, before the %s pass" \
    [expr {[lindex $spread 0] * 1e12}] [expr {[lindex $spread end] * 1e12}] \
    [expr {([tcl::mathfunc::min {*}[dict values [slice_arrivals 0]]]) * 1e12}] \
    [expr {([tcl::mathfunc::max {*}[dict values [slice_arrivals 0]]]) * 1e12}] [expr {$target * 1e12}] $pass]
  set added 0
  set moved 0
  if {$pass eq "group"} {
    dict for {root arrival} $group_means {
      if {$arrival < $target - $trim_tolerance} {
        incr added [delay_leaf $root [expr {$target - $arrival}] $trim_step]
      }
    }
  } else {
    dict for {leaf times} $leaves {
      set arrival [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      if {$arrival < $target - $trim_tolerance} {
        incr added [delay_leaf $leaf [expr {$target - $arrival}] $trim_step]
      } elseif {$arrival > $target + $trim_tolerance} {
        incr moved [retap_leaf $leaf [expr {$arrival - $target}]]
      }
    }
  }
  puts "clock_latency_trim: $pass pass: $added buffers added, $moved leaves moved up their branch"
}
estimate_parasitics -placement
lassign [leaf_arrivals] leaves mean
set spread {}
dict for {leaf times} $leaves {
  lappend spread [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
set spread [lsort -real $spread]
puts [format "clock_latency_trim: leaves from %.1f to %.1f ps, mean %.1f ps, slices from %.1f to %.1f ps after trimming" \
  [expr {[lindex $spread 0] * 1e12}] [expr {[lindex $spread end] * 1e12}] [expr {$mean * 1e12}] \
  [expr {([tcl::mathfunc::min {*}[dict values [slice_arrivals 0]]]) * 1e12}] \
  [expr {([tcl::mathfunc::max {*}[dict values [slice_arrivals 0]]]) * 1e12}]]
global_connect
