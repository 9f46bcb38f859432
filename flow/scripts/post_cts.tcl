source [file join [file dirname [info script]] sram_clock_attach.tcl]
if {$::env(CLOCK_BRANCH_SPLIT)} {
  source [file join [file dirname [info script]] clock_branch_split.tcl]
}
if {[env_var_equals CLOCK_LATENCY_TRIM 1]} {
  source [file join [file dirname [info script]] clock_latency_trim.tcl]
}

# port budgets count from the built tree, so the SDC is read again
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC_FILES) {
  source $sdc
}
foreach sdc $::env(FLOW_MARGIN_SDC_FILES) {
  source $sdc
}
estimate_parasitics -placement

repair_timing_helper

# hold repair can crowd thousands of buffers into the top's west seam, which the default window of about 27 um
# could not legalise (DPL-0036, run T12)
source [file join [file dirname [info script]] wide_legalisation.tcl]
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
