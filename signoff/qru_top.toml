include = "signoff/qru_top.limits.toml"
design = "designs/qru_top.json"
patience = 4

[files]
synth = "build/qru_top/results/1_2_yosys.v"
odb = "build/qru_top/results/6_final.odb"
gds = "build/qru_top/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/qru_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qru_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "qru_slice"
lef = "build/qru_slice/views/qru_slice.lef"
gds = "build/qru_slice/results/6_final.gds"
lib = { slow = "build/qru_slice/views/qru_slice_slow.lib", fast = "build/qru_slice/views/qru_slice_fast.lib", typical = "build/qru_slice/views/qru_slice_typical.lib" }
report = "build/signoff/qru_slice/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "preset_n"]
modes = ["func"]
reason = "asynchronous resets, each released through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_core_registers.acknowledge", "u_core_registers.irq_level", "u_reset_stretch.reset_n"]
reason = "four-phase request and acknowledge, the interrupt level and the core's running state, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.request_index", "u_apb_bridge.request_write", "u_apb_bridge.request_data", "u_core_registers.response_data"]
reason = "held stable while the request or acknowledge is up, read only behind its synchronized edge"
