# ports held constant by the case analysis hide their load from repair_design, so they are freed for this step only
# (REPAIR_FREE_PORTS, the scan enable when unset)
set free_ports scan_en
if {[info exists ::env(REPAIR_FREE_PORTS)]} {
  set free_ports $::env(REPAIR_FREE_PORTS)
}
unset_case_analysis [get_ports $free_ports]
