name,figure,value
qru_slice,bench_backsub_cycles,4300
qru_slice,bench_update_cycles,25534
qru_slice,cell_area_um2,6046.5
qru_slice,core_area_um2,16968.6
qru_slice,die_area_um2,17926.1
qru_slice,excepted_endpoints,0
qru_slice,exceptions,4
qru_slice,hold_slack_ns,0.00936
qru_slice,period_ns,1.176
qru_slice,power_mw,27.755
qru_slice,setup_slack_ns,0.02775
qru_slice,synth_cells,40847
qru_slice,timed_endpoints,20360
qru_slice,wire_length_um,231769
qru_slice_eco,bench_backsub_cycles,4300
qru_slice_eco,bench_update_cycles,25534
qru_slice_eco,cell_area_um2,6062.15
qru_slice_eco,core_area_um2,16968.6
qru_slice_eco,die_area_um2,17926.1
qru_slice_eco,excepted_endpoints,0
qru_slice_eco,exceptions,4
qru_slice_eco,hold_slack_ns,0.006314
qru_slice_eco,moved_cells_pct,0
qru_slice_eco,period_ns,1.176
qru_slice_eco,power_mw,27.7969
qru_slice_eco,setup_slack_ns,0.028509
qru_slice_eco,synth_cells,40958
qru_slice_eco,timed_endpoints,20384
qru_slice_eco,wire_length_um,233792
qru_top,bench_backsub_cycles,4300
qru_top,bench_update_cycles,25534
qru_top,cell_area_um2,6584.75
qru_top,core_area_um2,89030.9
qru_top,die_area_um2,90433.3
qru_top,excepted_endpoints,351
qru_top,exceptions,20
qru_top,hold_slack_ns,0.002184
qru_top,max_delays_ns,1.176
qru_top,period_ns,1.176
qru_top,power_mw,127.54
qru_top,setup_slack_ns,0.04441
qru_top,synth_cells,41859
qru_top,timed_endpoints,24608
qru_top,wire_length_um,435280
qru_top_eco,bench_backsub_cycles,4300
qru_top_eco,bench_update_cycles,25534
qru_top_eco,cell_area_um2,6587.46
qru_top_eco,core_area_um2,89030.9
qru_top_eco,die_area_um2,90433.3
qru_top_eco,excepted_endpoints,351
qru_top_eco,exceptions,20
qru_top_eco,hold_slack_ns,0.00269
qru_top_eco,max_delays_ns,1.176
qru_top_eco,moved_cells_pct,0
qru_top_eco,period_ns,1.176
qru_top_eco,power_mw,127.706
qru_top_eco,setup_slack_ns,0.043881
qru_top_eco,synth_cells,42013
qru_top_eco,timed_endpoints,24616
qru_top_eco,wire_length_um,435772
