# the scan enable is constant under the functional case analysis, which hides its load from repair_design, so it is freed for this step only
unset_case_analysis [get_ports scan_en]
