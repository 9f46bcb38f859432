set label $::env(POWER_LABEL)
set activity $::env(POWER_ACTIVITY)
set scope $::env(POWER_SCOPE)
set slice_spef $::env(POWER_SLICE_SPEF)
set top_spef $::env(POWER_TOP_SPEF)

proc fail {message} {
  puts "idle-power: FAIL $message"
  exit 1
}

proc require {path what} {
  if {![file readable $path]} {
    fail "cannot read the $what $path"
  }
}

foreach lib [concat $::env(POWER_LIB_FILES) $::env(POWER_MACRO_LIBS)] {
  require $lib "Liberty file"
  read_liberty $lib
}

# the slice's netlist stands in for the four slice macros of the top
require $::env(POWER_SLICE_NETLIST) "slice netlist"
require $::env(POWER_TOP_NETLIST) "top netlist"
read_verilog $::env(POWER_SLICE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design qru_top
require $::env(POWER_SDC) "SDC"
read_sdc $::env(POWER_SDC)

set slices {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "qru_slice"} {
    if {![get_property $cell is_hierarchical]} {
      fail "[get_full_name $cell] is not linked to the slice netlist"
    }
    lappend slices [get_full_name $cell]
  }
}
if {[llength $slices] != 4} {
  fail "[llength $slices] slice instances found, not 4"
}

# parasitics, or none while the final layout is missing
if {$slice_spef eq "" && $top_spef eq ""} {
  puts "idle-power: $label: no parasitics read, so wire loads are left out"
} else {
  require $slice_spef "slice SPEF"
  require $top_spef "top SPEF"
  read_spef $top_spef
  foreach slice $slices {
    read_spef -path $slice $slice_spef
  }
}

require $activity "activity file"
read_saif -scope $scope $activity
report_activity_annotation

# leaf pins whose activity came from the file, or that the case analysis holds constant
set counted 0
set annotated 0
set origins {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical] || [get_property $pin direction] eq "internal"} {
    continue
  }
  set origin [lindex [get_property $pin activity] 2]
  dict incr origins $origin
  incr counted
  if {$origin in {saif vcd constant}} {
    incr annotated
  }
}
set annotated_pct [expr {$counted == 0 ? 0.0 : 100.0 * $annotated / $counted}]
puts [format "idle-power: %s: %d of %d leaf pins annotated (%.2f%%), by origin %s" \
  $label $annotated $counted $annotated_pct $origins]
if {$annotated_pct < $::env(POWER_MIN_ANNOTATED_PCT)} {
  fail "$label: only [format %.2f $annotated_pct]% of the pins are annotated from $activity, at least $::env(POWER_MIN_ANNOTATED_PCT)% needed"
}

report_power

# standard cells by level, srams left out
set scene [sta::cmd_scene]
set slice_mw 0.0
set top_mw 0.0
set sram_mw 0.0
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} {
    continue
  }
  set cell [get_property $inst ref_name]
  set total_mw [expr {1e3 * [lindex [sta::instance_power $inst $scene] 3]}]
  if {[string match "fakeram*" $cell]} {
    set sram_mw [expr {$sram_mw + $total_mw}]
  } elseif {![string match "*_ASAP7_75t_*" $cell]} {
    fail "[get_full_name $inst] is a $cell, neither a standard cell nor an SRAM"
  } elseif {[lsearch -exact $slices [lindex [split [get_full_name $inst] /] 0]] >= 0} {
    set slice_mw [expr {$slice_mw + $total_mw}]
  } else {
    set top_mw [expr {$top_mw + $total_mw}]
  }
}
puts [format "idle-power: %s: standard cells %.4f mW in the four slices, %.4f mW in the top, SRAMs %.4f mW left out" \
  $label $slice_mw $top_mw $sram_mw]

set result [open $::env(POWER_RESULT) w]
puts $result "label $label"
puts $result "activity $activity"
puts $result "annotated_pct $annotated_pct"
puts $result "parasitics [expr {$top_spef ne {}}]"
puts $result "slice_mw $slice_mw"
puts $result "top_mw $top_mw"
puts $result "sram_mw $sram_mw"
close $result
