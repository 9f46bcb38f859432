# slew and capacitance repair, or hold repair in one mode with the sign-off parasitics of both corners, on the
# routed database
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HOLD_INPUT)
set block [ord::get_db_block]
remove_fillers

# repair_design judges slew from its own wire estimates and ignores a read SPEF, so its session estimates from the
# placement; the hold sessions read the sign-off parasitics
if {$::env(ROUTED_REPAIR_DESIGN)} {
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
set_dont_use $::env(DONT_USE_CELLS)
# the estimates miss the routed wire's resistance on a long net, so nets past ROUTED_MAX_WIRE_LENGTH get repeaters
if {$::env(ROUTED_REPAIR_DESIGN)} {
  set length_limit {}
  if {[info exists ::env(ROUTED_MAX_WIRE_LENGTH)]} {
    set length_limit [list -max_wire_length $::env(ROUTED_MAX_WIRE_LENGTH)]
  }
  repair_design -slew_margin 20 -cap_margin 20 {*}$length_limit -verbose
} else {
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
