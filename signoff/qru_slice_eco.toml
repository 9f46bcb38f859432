include = "signoff/qru_slice.limits.toml"
design = "designs/qru_slice_eco.json"

[files]
synth = "build/qru_slice_eco/results/1_2_yosys.v"
odb = "build/qru_slice_eco/results/6_final.odb"
gds = "build/qru_slice_eco/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/qru_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qru_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice holds no asynchronous reset or test logic of its own; test_mode is kept so that every level has the same scan interface"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# the slice on its own pins, where the top's bench cannot see the clock edge or the ring credits
[[extra_bench]]
top = "qru_slice_tb"
files = ["build/eco/src/tb/qru_slice_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=ring"]

[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

# rst_n holds the root gate open during reset, so it is timed as clk_en is, with the default 40% outside

[[timing.port]]
name = "slice_id*"
input_pct = [0, 50]

[[timing.port]]
name = "ring_*"
input_pct = [0, 50]

[[timing.port]]
name = "rd_req_*"
input_pct = [0, 50]

[[timing.port]]
name = "scan_*"
input_pct = [0, 50]

[[timing.port]]
name = "test_mode"
input_pct = [0, 50]

# The routed base is the start. The change routes below M5, and the ECO route holds every clock wire and every net
# wired on V4 or M5, so the grid's M5 straps and the V4 cuts under them stay as they are.
[frozen]
start = "build/qru_slice/results/6_final.odb"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V4", "M5"]
except = ["*half_rate.total_2[17]*", "*half_rate.round_sticky_2*", "*half_rate.sum_1*", "net77", "lane.net5486", "lane.net5489", "lane._0289_", "lane._0784_", "lane._0807_", "lane.net9743", "lane.half_rate.products.net5127", "net9832"]
reason = "new lane flops on an existing clock leaf: the guard bit (round_guard_2, merged by synthesis into total_2[17]), the sticky bit, and sum_1[3:0], which the base drops because only the sticky bit reads them. On V4 and M5, which hold the slice's power straps and are kept so that the grid stays as built, nine signal nets differ: four base nets whose loads the change rewires (net77, lane.net5486, lane.net5489, lane._0289_) and three that it sweeps with their gates (lane._0784_, lane._0807_, lane.net9743), whose pins change so that no route keeps their wires, and two base nets whose M2 wiring crosses a new lane flop and is routed round it (lane.half_rate.products.net5127, net9832)"

# at most 1% of the base's placed cells may move, the base counted as the final cells less the change's own
[[goal]]
figure = "moved_cells_pct"
value = "100 * cells_moved / (placed_cells - cells_added + cells_removed)"
max = 1.0

# rounding is estimated at 120 gates, with half as much again for repair buffers
[[goal]]
figure = "cells_added"
max = 180
