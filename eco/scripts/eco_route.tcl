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
