# the scan enable and the test mode are constant under the functional case analysis, which hides their load from
# repair_design, so they are freed for this step only (test_mode reached two cells 218 um from its port unbuffered in
# run T16)
unset_case_analysis [get_ports {scan_en test_mode}]
