{
  "top": "qru_slice",
  "files": ["rtl/clock_gate.sv", "rtl/qru_slice.sv", "rtl/factor_unit.sv", "rtl/update_lane.sv", "rtl/word_select.sv",
            "rtl/word_merge.sv", "rtl/ring_port_in.sv", "rtl/ring_port_out.sv", "rtl/slice_ram.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.176, "target_ns": 1.176}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "qru_tb",
    "files": ["rtl/*.sv", "tb/qru_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": "model/qru_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/qru_slice/config.mk", "sdc": ["constraints/qru_slice.func.sdc"]},
  "goal": {"figure": "bench_update_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
