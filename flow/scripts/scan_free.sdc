# the flow repairs functional and shift paths in one pass, so scan is left free here and held only in the sign-off modes
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
