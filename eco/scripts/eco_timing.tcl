# one corner a session, as sign-off reads it
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_DATABASE)
set results [file dirname $::env(ECO_DATABASE)]
read_sdc $results/6_final.sdc
read_spef $results/6_final.spef
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# data pins of the changed and new registers that this database holds
set pins {}
set links {}
set listing [open $::env(ECO_LIST)]
foreach line [split [string trim [read $listing]] \n] {
  lassign $line kind name
  set inst [$block findInst $name]
  if {$kind eq "removed" || $inst eq "NULL"} continue
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$mterm getName] ni {SI SE}} {
      lappend pins [get_pins -quiet "$name/[$mterm getName]"]
    }
  }

  # scan links into and out of a new register, stitched without hold buffers of their own
  if {$kind ne "new" || [$inst findITerm SI] eq "NULL"} continue
  lappend links [get_pins -quiet "$name/SI"]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} continue
  foreach load [$output getITerms] {
    if {[[$load getMTerm] getName] eq "SI"} {
      lappend links [get_pins -quiet "[[$load getInst] getName]/SI"]
    }
  }
}
close $listing

proc worst {pins property} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack eq "" || abs($slack) > 1e20} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}

set tag [expr {[file normalize $results] eq [file normalize $::env(RESULTS_DIR)] ? "eco" : "base"}]
set line [format "%-4s %-7s %3d pins  changed setup %8s hold %8s  %2d links setup %8s hold %8s  design setup %8.1f hold %8.1f" \
  $tag $corner [llength $pins] [worst $pins slack_max] [worst $pins slack_min] [llength $links] [worst $links slack_max] \
  [worst $links slack_min] [sta::worst_slack -max] [sta::worst_slack -min]]
puts "eco_timing: $line"
set summary [open $::env(REPORTS_DIR)/eco_timing.txt a]
puts $summary $line
close $summary

if {[llength $pins]} {
  report_checks -to $pins -path_delay max -format full_clock_expanded
  report_checks -to $pins -path_delay min -format full_clock_expanded
}
if {[llength $links]} {
  report_checks -to $links -path_delay min -format full_clock_expanded
}
