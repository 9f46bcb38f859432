source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_place"}]
load_design $stage.odb 2_floorplan.sdc

set failures 0
set block [ord::get_db_block]

proc verdict {rule count detail} {
  global failures
  if {$count != 0} {
    incr failures
  }
  puts [format "%-22s %s  %s" $rule [expr {$count == 0 ? "PASS" : "FAIL"}] $detail]
}

proc tool_lines {path pattern} {
  set lines {}
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    if {[regexp $pattern $line]} {
      lappend lines $line
    }
  }
  close $channel
  return $lines
}

# constraints of every mode that match nothing
set mode_files [list $::env(SDC_FILE) [string map {.func.sdc .shift.sdc} $::env(SDC_FILE)]]
foreach sdc $mode_files {
  set capture [file join $::env(LOG_DIR) check_placed_[file rootname [file tail $sdc]].log]
  if {![file exists $sdc]} {
    verdict sdc_read 1 "[file tail $sdc] is missing"
    continue
  }
  tee -quiet -file $capture [list read_sdc $sdc]
  set warnings [tool_lines $capture {(WARNING|ERROR) STA-}]
  verdict sdc_matches [llength $warnings] "[file tail $sdc]: [llength $warnings] warnings [lrange $warnings 0 2]"
}

# unconstrained endpoints in the functional mode
read_sdc $::env(SDC_FILE)
set capture [file join $::env(LOG_DIR) check_placed_setup.log]
tee -quiet -file $capture {check_setup -verbose -unconstrained_endpoints}
set unconstrained [tool_lines $capture {unconstrained}]
verdict unconstrained [llength $unconstrained] "[lrange $unconstrained 0 2]"

# macros placed, inside the core, apart from each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend illegal "[$inst getName] unplaced"
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "[$inst getName] outside the core"
  }
  foreach other $macros {
    if {$other ne $inst && [string compare [$inst getName] [$other getName]] < 0} {
      set o [$other getBBox]
      if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
        lappend illegal "[$inst getName] overlaps [$other getName]"
      }
    }
  }
}
verdict macros [llength $illegal] "[llength $macros] macros [lrange $illegal 0 2]"

# every supply pin on a supply net
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && ([$iterm getNet] eq "NULL" || ![[$iterm getNet] isSpecial])} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply_pins [llength $loose] "[lrange $loose 0 2]"

foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} {
    set capture [file join $::env(LOG_DIR) check_placed_grid_[$net getName].log]
    set status [catch {tee -quiet -file $capture [list check_power_grid -net [$net getName]]} message]
    set faults [tool_lines $capture {(WARNING|ERROR) PSM-}]
    verdict grid_[$net getName] [expr {$status + [llength $faults]}] "[lrange $faults 0 1] $message"
  }
}

exit [expr {$failures ? 1 : 0}]
