# one corner a session, so that each view keeps its own delays
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb

# functional constraints with scan free, so the view holds the scan arcs as well
set ::clock_tree_built [expr {$stage ne "3_place"}]
set ::ideal_clock_port 1
foreach sdc $::env(FLOW_SDC_FILES) {
  source $sdc
}
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(VIEWS_DIR)
set view $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $view

# the model keeps the late arrival at each output, which the level above derates early for hold: in the view of the
# corner where hold is judged, each clock-to-output arc is moved to the early arrival, measured as the model measures
# (no derate, no port load)
if {[lsearch -exact $::env(VIEW_EARLY_CORNERS) $corner] >= 0} {
  unset_timing_derate
  set_load 0 [all_outputs]
  set gaps_path $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_${corner}_early.tsv
  set gaps [open $gaps_path w]
  foreach port [get_ports -quiet * -filter "direction == output"] {
    set arrivals {}
    set clock_ports {}
    foreach edge {rise fall} {
      foreach delay {max min} {
        set path [find_timing_paths -path_delay $delay -${edge}_to $port -group_path_count 1]
        if {$path eq {}} {
          lappend arrivals -
          continue
        }
        set start [get_property $path startpoint]
        if {[get_ports -quiet [get_full_name $start]] ne {}} {
          error "the $delay path to [get_full_name $port] starts at the port [get_full_name $start]"
        }
        # the view's arcs name the clock's port as their related pin
        foreach source [get_property [get_property $path startpoint_clock] sources] {
          if {[lsearch -exact $clock_ports [get_full_name $source]] < 0} {
            lappend clock_ports [get_full_name $source]
          }
        }
        lappend arrivals [get_property [lindex [get_property $path points] end] arrival]
      }
    }
    if {$clock_ports ne {}} {
      if {[lsearch -exact $arrivals -] >= 0 || [llength $clock_ports] != 1} {
        error "[get_full_name $port] has clocked paths for one edge or one delay only, or from several clocks:\
          $arrivals from $clock_ports"
      }
      puts $gaps [join [concat [get_full_name $port] $clock_ports $arrivals] "\t"]
    }
  }
  close $gaps
  exec python3 [file dirname [info script]]/early_view.py $view $gaps_path >@ stdout
}
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
}
