source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] hold_clock_wires.tcl]
load_design 5_eco_place.odb 5_eco_place.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# every clock net keeps its wires but those whose pins changed against the base (HOLD_CLOCK_WIRES=0 lets the router
# move them as before)
set hold_clocks [expr {![env_var_exists_and_non_empty HOLD_CLOCK_WIRES] || $::env(HOLD_CLOCK_WIRES)}]
if {$hold_clocks} {
  set base_path [expr {[env_var_exists_and_non_empty ECO_BASE] ? $::env(ECO_BASE) : ""}]
  # ECO_KEEP_LAYERS: the signal nets wired on those layers keep their wires too, so the layers stay as in the base
  set keep_layers [expr {[env_var_exists_and_non_empty ECO_KEEP_LAYERS] ? $::env(ECO_KEEP_LAYERS) : {}}]
  hold_clock_wires $block $base_path $keep_layers
}

proc routable {net} {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    return 0
  }
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1}]
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
foreach {variable option} {OR_SEED -or_seed OR_K -or_k DETAILED_ROUTE_END_ITERATION -droute_end_iter
    VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  if {[env_var_exists_and_non_empty $variable]} {
    lappend route_args $option $::env($variable)
  }
}
if {[env_var_exists_and_non_empty ECO_ROUTE_ARGS]} {
  lappend route_args {*}$::env(ECO_ROUTE_ARGS)
}

# after a stop on DRT-1231 the nets of the pins named in ECO_REROUTE_LIST lose their wires too, and "all" clears
# every signal wire but keeps the guides. held clock nets are special by now, so they keep theirs. the file holds a
# name a line, because names carry backslashes and dollars
if {[env_var_exists_and_non_empty ECO_REROUTE_LIST] && [file exists $::env(ECO_REROUTE_LIST)]} {
  set listing [open $::env(ECO_REROUTE_LIST)]
  set names [lsort -unique [lsearch -all -inline -not -exact [lmap line [split [read $listing] \n] {string trim $line}] ""]]
  close $listing
  set cleared {}
  foreach name $names {
    if {$name eq "all"} {
      set cleared [$block getNets]
      break
    }
    set net [$block findNet $name]
    if {$net eq "NULL" && [regexp {^(.*)/([^/]+)$} $name -> inst_name pin]} {
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} {
        set net [[$inst findITerm $pin] getNet]
      }
    }
    if {$net eq "NULL" && [$block findBTerm $name] ne "NULL"} {
      set net [[$block findBTerm $name] getNet]
    }
    if {$net eq "NULL"} {
      utl::warn FLW 730 "$name names no net, pin or port"
      continue
    }
    if {[$net getName] in $::held_clock_nets} {
      utl::warn FLW 731 "$name is on the held clock net [$net getName], which keeps its wires"
      continue
    }
    lappend cleared $net
  }
  set count 0
  foreach net $cleared {
    if {![routable $net] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr count
  }
  puts "eco_route: [llength $names] names listed, $count more wires cleared"
}

set unrouted 0
set kept 0
foreach net [$block getNets] {
  if {![routable $net]} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  } else {
    incr kept
  }
}
puts "eco_route: $unrouted signal nets to route, $kept keep their wires"

# a kept metal layer is closed to the router: its held nets are special by now, and any other net's guides on it or
# above go two layers down, to the next layer of the same direction, since the router stops on a guide outside its
# layers (DRT-0155)
if {$hold_clocks && [llength $keep_layers]} {
  set tech [$block getTech]
  set top_level 0
  foreach name $keep_layers {
    set layer [$tech findLayer $name]
    if {[$layer getType] eq "ROUTING" && ($top_level == 0 || [$layer getRoutingLevel] <= $top_level)} {
      set top_level [expr {[$layer getRoutingLevel] - 1}]
    }
  }
  if {$top_level > 0} {
    set moved 0
    foreach net [$block getNets] {
      if {[$net isSpecial]} continue
      set guides {}
      set above 0
      foreach guide [$net getGuides] {
        set levels {}
        foreach layer [list [$guide getLayer] [$guide getViaLayer]] {
          set level [$layer getRoutingLevel]
          while {$level > $top_level} {
            incr level -2
            set above 1
          }
          lappend levels $level
        }
        set box [$guide getBox]
        lappend guides [list {*}$levels [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] \
          [$guide isJumper] [$guide isConnectedToTerm]]
      }
      if {!$above} continue
      $net clearGuides
      foreach guide $guides {
        lassign $guide level via_level x0 y0 x1 y1 congested jumper terminal
        set box [odb::Rect]
        $box init $x0 $y0 $x1 $y1
        set copy [odb::dbGuide_create $net [$tech findRoutingLayer $level] [$tech findRoutingLayer $via_level] $box \
          $congested]
        $copy setIsJumper $jumper
        $copy setIsConnectedToTerm $terminal
      }
      incr moved
    }
    set top [[$tech findRoutingLayer $top_level] getName]
    set clock_bottom [expr {[env_var_exists_and_non_empty MIN_CLK_ROUTING_LAYER] ? $::env(MIN_CLK_ROUTING_LAYER) : \
      $::env(MIN_ROUTING_LAYER)}]
    # a range of one layer is refused (ODB-0137)
    if {[[$tech findLayer $clock_bottom] getRoutingLevel] >= $top_level} {
      set clock_bottom [[$tech findRoutingLayer [expr {$top_level - 1}]] getName]
    }
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top -clock $clock_bottom-$top
    puts "eco_route: routed up to $top, guides of $moved nets moved below the kept layers"
  }
}

detailed_route {*}$route_args

if {[repair_antennas]} {
  detailed_route {*}$route_args
}
if {$hold_clocks} {
  release_clock_wires $block
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 711 "the ECO left nets unrouted"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_eco_place.sdc $::env(RESULTS_DIR)/5_route.sdc
