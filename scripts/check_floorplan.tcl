set failures 0

proc report {rule passed detail} {
  global failures
  if {!$passed} {
    incr failures
  }
  puts [format "%-14s %s  %s" $rule [expr {$passed ? "PASS" : "FAIL"}] $detail]
}

proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    error "$name is not set in the flow settings"
  }
  return [dict get $settings $name]
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# union area of boxes {x0 y0 x1 y1}, by compressed coordinates
proc union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cx [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2}]
      set cy [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2}]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
          set area [expr {$area + ([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
          break
        }
      }
    }
  }
  return $area
}

proc output_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [$iterm getNet]
}

# the next scan flop or the chain's own scan_out port on a net, through repair buffers
proc chain_load {net port depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return port
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  if {$depth == 0} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set found [chain_load [output_of $inst Y] $port [expr {$depth - 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc is_standard_cell {master} {
  return [expr {![$master isBlock] && ![$master isFiller] && ![$master isEndCap] && [$master getType] ne "CORE_WELLTAP"}]
}

set placed_path [expr {[info exists env(CHECK_ODB)] ? $env(CHECK_ODB) : "build/qru_slice/results/3_place.odb"}]
set start_path [expr {[info exists env(CHECK_START)] ? $env(CHECK_START) : [file join [file dirname $placed_path] 2_1_floorplan.odb]}]
set config_path [expr {[info exists env(CHECK_CONFIG)] ? $env(CHECK_CONFIG) : "flow/qru_slice/config.mk"}]

# inputs
if {[catch {
  set settings {}
  set handle [open $config_path]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $handle

  if {![file exists $placed_path]} {
    error "no database at $placed_path"
  }
  read_db $placed_path
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  if {![file exists $start_path]} {
    error "no database at $start_path"
  }
  set start_block [[[odb::read_db [odb::dbDatabase_create] $start_path] getChip] getBlock]
} message]} {
  puts "inputs         FAIL  $message"
  exit 1
}

# rules; a rule that cannot be evaluated fails the check
if {[catch {
  set core [$block getCoreArea]
  set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
  lassign $core_box core_left core_bottom core_right core_top
  set die [$block getDieArea]

  set rams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend rams [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $inst]
    }
  }
  set rams [lsort -real -index 0 $rams]
  if {[llength $rams] != 3} {
    error "expected three SRAMs, found [llength $rams]"
  }

  # starting utilization over the core less macros and their row halos
  set halo_x [setting MACRO_ROWS_HALO_X]
  set halo_y [setting MACRO_ROWS_HALO_Y]
  set blocked {}
  foreach ram $rams {
    lassign $ram x0 y0 x1 y1
    lappend blocked [list [expr {max($x0 - $halo_x, $core_left)}] [expr {max($y0 - $halo_y, $core_bottom)}] \
      [expr {min($x1 + $halo_x, $core_right)}] [expr {min($y1 + $halo_y, $core_top)}]]
  }
  set free [expr {($core_right - $core_left) * ($core_top - $core_bottom) - [union_area $blocked]}]
  set start_area 0.0
  foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    if {[is_standard_cell $master]} {
      set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set utilization [expr {100.0 * $start_area / $free}]
  report utilization [expr {abs($utilization - 46.0) <= 1.5}] \
    [format "%.1f%% (%.0f um2 of cells over %.0f um2 free), target 46 +- 1.5" $utilization $start_area $free]

  # channels along x: flush, a plain channel of at most 12 um, or a region of 14 um or more whose rows get taps
  set channel_ok 1
  set channel_notes {}
  set neighbours [concat [list [list {} {} $core_left {} core]] $rams [list [list $core_right {} {} {} core]]]
  for {set i 0} {$i < [llength $neighbours] - 1} {incr i} {
    set west [lindex $neighbours $i]
    set east [lindex $neighbours $i+1]
    set gap [expr {[lindex $east 0] - [lindex $west 2]}]
    set name_west [expr {[lindex $west 4] eq "core" ? "core" : [[lindex $west 4] getName]}]
    set name_east [expr {[lindex $east 4] eq "core" ? "core" : [[lindex $east 4] getName]}]
    if {$gap < -0.01} {
      lappend channel_notes [format "%s|%s overlap %.2f um" $name_west $name_east [expr {-$gap}]]
      set channel_ok 0
    } elseif {$gap < 0.01} {
      lappend channel_notes "$name_west|$name_east flush"
    } elseif {$gap <= 12.0} {
      set x0 [expr {round([lindex $west 2] * $dbu)}]
      set x1 [expr {round([lindex $east 0] * $dbu)}]
      set spans [lsearch -all -inline -not [list [lindex $west 1] [lindex $east 1]] {}]
      set y0 [expr {round([tcl::mathfunc::max {*}$spans] * $dbu)}]
      set spans [lsearch -all -inline -not [list [lindex $west 3] [lindex $east 3]] {}]
      set y1 [expr {round([tcl::mathfunc::min {*}$spans] * $dbu)}]
      set inside 0
      foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {![[$inst getMaster] isBlock] && [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
          incr inside
        }
      }
      lappend channel_notes [format "%s|%s %.2f um, %d cells" $name_west $name_east $gap $inside]
      if {$inside} {
        set channel_ok 0
      }
    } elseif {$gap < 14.0} {
      lappend channel_notes [format "%s|%s %.2f um, neither plain nor tapped" $name_west $name_east $gap]
      set channel_ok 0
    } else {
      lappend channel_notes [format "%s|%s %.2f um region" $name_west $name_east $gap]
    }
  }
  foreach ram $rams {
    lassign $ram x0 y0 x1 y1 inst
    foreach gap [list [expr {$y0 - $core_bottom}] [expr {$core_top - $y1}]] side {bottom top} {
      if {$gap > 12.0} {
        set channel_ok 0
        lappend channel_notes [format "%s %s %.2f um" [$inst getName] $side $gap]
      }
    }
  }
  report channels $channel_ok [join $channel_notes "; "]

  # SRAMs upright, A and C with pins east, B with pins west
  set orient_ok 1
  set orient_notes {}
  foreach ram $rams want {east west east} letter {A B C} {
    set inst [lindex $ram 4]
    set orient [$inst getOrient]
    set center [expr {([lindex $ram 0] + [lindex $ram 2]) / 2}]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set box [$iterm getBBox]
      set sum [expr {$sum + [um [$box xMin]] + [um [$box xMax]]}]
      incr count 2
    }
    set side [expr {$sum / $count > $center ? "east" : "west"}]
    if {$orient ni {R0 MY MX R180} || $side ne $want} {
      set orient_ok 0
    }
    lappend orient_notes "$letter [$inst getName] $orient pins $side"
  }
  report orientation $orient_ok [join $orient_notes "; "]

  # signal pins on the east die edge; clk may stand anywhere
  set pin_ok 1
  set pin_count 0
  set pin_notes {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [$bterm getBBox]
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$box xMax] == 0 && [$box yMax] == 0} {
      set pin_ok 0
      lappend pin_notes "$name unplaced"
      continue
    }
    incr pin_count
    if {$name ne "clk" && [$box xMax] != [$die xMax]} {
      set pin_ok 0
      lappend pin_notes "$name off the east edge"
    }
  }
  report pins $pin_ok "$pin_count signal pins placed [join [lrange $pin_notes 0 4] {, }]"

  # signals and supplies on M1 to M5
  set tech [ord::get_db_tech]
  set top_level [[$tech findLayer M5] getRoutingLevel]
  set layer_ok 1
  set layer_notes {}
  foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
    set value [setting $name]
    set layer [$tech findLayer $value]
    if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_level} {
      set layer_ok 0
    }
    lappend layer_notes "$name=$value"
  }
  set high_pins 0
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
          incr high_pins
        }
      }
    }
  }
  set high_wires 0
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getRoutingLevel] > $top_level} {
        incr high_wires
      }
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
          incr high_wires
        }
      }
    }
  }
  if {$high_pins || $high_wires} {
    set layer_ok 0
  }
  report layers $layer_ok "[join $layer_notes { }], $high_pins pin shapes, $high_wires route guides or supply wires above M5"

  # every flop a scan flop, and DFFHQx4 (no scan twin) kept out of synthesis
  set flops 0
  set plain {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    incr flops
    if {![string match SDF* [$master getName]]} {
      lappend plain "[$inst getName] ([$master getName])"
    }
  }
  set dont_use [setting DONT_USE_CELLS]
  set scan_ok [expr {$flops > 0 && ![llength $plain] && [string match *DFFHQx4* $dont_use]}]
  report scan $scan_ok "$flops flops, [llength $plain] without scan [join [lrange $plain 0 2] {, }]"

  # chains from scan_in to scan_out through every scan flop once, across repair buffers
  set chain_ok 1
  set chain_notes {}
  set visited [dict create]
  foreach entry [setting SCAN_CHAINS] {
    lassign [split $entry :] clock first count
    for {set index $first} {$index < $first + $count} {incr index} {
      set net [[$block findBTerm "scan_in\[$index\]"] getNet]
      set length 0
      set end ""
      while {$length <= $flops} {
        set found [chain_load $net "scan_out\[$index\]" 16]
        if {$found eq "" || $found eq "port"} {
          set end $found
          break
        }
        dict incr visited [$found getName]
        incr length
        set net [output_of $found QN]
        if {$net eq ""} break
      }
      if {$end ne "port"} {
        set chain_ok 0
      }
      lappend chain_notes "$index: $length flops[expr {$end ne {port} ? { and no scan_out} : {}}]"
    }
  }
  set twice [llength [lsearch -all -inline -not [dict values $visited] 1]]
  if {[dict size $visited] != $flops || $twice} {
    set chain_ok 0
  }
  report chains $chain_ok "[dict size $visited] of $flops flops on chains, $twice twice; [join $chain_notes {, }]"
} message]} {
  puts "check          FAIL  $message"
  exit 1
}

exit [expr {$failures ? 1 : 0}]
