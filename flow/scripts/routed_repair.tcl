# slew and capacitance repair on estimates, loads split off slow nets or hold repair in one mode with the sign-off
# parasitics of both corners, on the routed database
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] net_ends.tcl]
read_db $::env(HOLD_INPUT)
set block [ord::get_db_block]
remove_fillers

# repair_design judges slew from its own wire estimates and repairs nothing on a read SPEF, so its session estimates
# from the placement; the hold and split sessions read the sign-off parasitics
if {$::env(ROUTED_REPAIR_DESIGN) == 1} {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
} else {
  read_spef -corner slow $::env(HOLD_SPEF_DIR)/SS.spef
  read_spef -corner fast $::env(HOLD_SPEF_DIR)/FF.spef
}
set ::clock_tree_built 1
if {[string match *shift* [file tail $::env(HOLD_SDC)]]} {
  source [file join [file dirname [info script]] shift_enable_case.tcl]
}
source $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -min -digits 2
report_tns -min -digits 2

# only new and resized cells may move, so every other placed cell is locked around the legalisation
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
# a load that the sign-off parasitics put over the slew limit is driven through a buffer halfway along its wire,
# because the routed wire's resistance, not the driver, sets its slew (upsizing the reset's port buffer of run S10 to
# BUFx24 took 227.6 ps to 219.7)
proc split_slow_loads {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set index 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    set load [sta::sta_to_db_pin [sta::find_pin $name]]
    if {$load eq "NULL" || ![$load isInputSignal]} continue
    set net [$load getNet]
    # the driver is a cell or an input port
    set driver ""
    set iterm [net_driver $net]
    set bterm [input_port $net]
    if {$iterm ne ""} {
      set driver [[$iterm getInst] getName]
      lassign [[$iterm getInst] getLocation] driver_x driver_y
    } elseif {$bterm ne ""} {
      set driver [$bterm getName]
      set box [$bterm getBBox]
      set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {$driver eq ""} continue
    lassign [[$load getInst] getLocation] load_x load_y
    while {[$block findInst "slew_split_$index"] ne "NULL" || [$block findNet "slew_split_${index}_net"] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block $master "slew_split_$index"]
    set buffered [odb::dbNet_create $block "slew_split_${index}_net"]
    $load disconnect
    $load connect $buffered
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    $buffer setLocation [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]
    $buffer setPlacementStatus PLACED
    puts "routed_repair: $name split from [$net getName] halfway from $driver"
  }
}

set_dont_use $::env(DONT_USE_CELLS)
# the estimates miss the routed wire's resistance on a long net, so nets past ROUTED_MAX_WIRE_LENGTH get repeaters
if {$::env(ROUTED_REPAIR_DESIGN) == 1} {
  set length_limit {}
  if {[info exists ::env(ROUTED_MAX_WIRE_LENGTH)]} {
    set length_limit [list -max_wire_length $::env(ROUTED_MAX_WIRE_LENGTH)]
  }
  # the level's own placement margin, since the estimates read the same wires short here (20% when unset)
  set slew_margin [expr {[info exists ::env(SLEW_MARGIN)] ? $::env(SLEW_MARGIN) : 20}]
  repair_design -slew_margin $slew_margin -cap_margin 20 {*}$length_limit -verbose
} elseif {$::env(ROUTED_REPAIR_DESIGN) == 2} {
  split_slow_loads
} else {
  # setup by sizing alone, because a moved pin or a new net would be timed without its routed wire; pin swaps keep
  # the master and would escape the list of changed cells below
  if {[env_var_equals ROUTED_SETUP_REPAIR 1] && ![string match *shift* [file tail $::env(HOLD_SDC)]]} {
    # the repair checks the wire estimates before it starts, though the read parasitics time every routed net
    source $::env(LAYER_PARASITICS_FILE)

    # a swapped master marks its nets for the global router, which crashes unless it has been started (signal 11 in
    # grt::GlobalRouter::addDirtyNet); once started, it takes the wires off every net that a change touches
    source $::env(FASTROUTE_TCL)
    global_route -start_incremental
    report_worst_slack -max -digits 2
    repair_timing -setup -setup_margin $::env(ROUTED_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffering \
      -skip_buffer_removal -verbose
    report_worst_slack -max -digits 2
  }
  repair_timing -hold -hold_margin $::env(HOLD_ECO_MARGIN) -max_buffer_percent 2 -verbose
}

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# nets whose pins changed lose their wires, so the incremental router takes them up
set touched 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
puts "routed_repair: [llength $changed] cells added or resized, $touched nets cleared"

report_worst_slack -min -digits 2
global_connect
if {$::env(ROUTED_REPAIR_GUIDES)} {
  source [file join [file dirname [info script]] unrouted_guides.tcl]
  guide_unrouted_nets $::env(REPORTS_DIR)/repair_congestion.rpt
}
write_db $::env(HOLD_OUTPUT)
