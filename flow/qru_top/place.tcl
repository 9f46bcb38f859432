# setup repair on the placed cells, since hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement

# buffers of placement and repair come without supplies
global_connect

estimate_parasitics -placement
report_worst_slack -max
