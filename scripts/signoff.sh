#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
run_name=signoff
source scripts/steps.sh

# the four-state check needs only the RTL
background reset-check make -s reset-check

# qru_slice to GDS, its repair on the routed database and its views
step slice make -s slice
step slice-repair make -s slice-closure
step slice-views make -s slice-views

# the slice's sign-off, floorplan check and late change need only the routed slice, so they run beside the top's
# flow, on 4 cores each beside its 8
slice_eco() {
  make -s eco-src && make -s eco ECO_LEVEL=qru_slice && signoff run signoff/qru_slice_eco.toml -j 4 &&
    make -s eco-scan-flush ECO_LEVEL=qru_slice
}
background signoff-qru_slice signoff run signoff/qru_slice.toml -j 4
background floorplan-qru_slice make -s check-floorplan CHECK_ODB=build/qru_slice/results/6_final.odb
background eco-qru_slice slice_eco
background_after eco-qru_slice clock-wires-qru_slice make -s clock-wires CLOCK_WIRES_DIR=build/clock_wires/qru_slice \
  CLOCK_WIRES_BASE=build/qru_slice/results/6_final.odb CLOCK_WIRES_ECO=build/qru_slice_eco/results/6_final.odb

# qru_top on the routed slice
step top make -s top
step top-repair make -s top-closure
step top-views make -s top-views

# the top's sign-off, which reads the slice's report, and the checks on its final database run beside its late
# change, the checks one after another
await signoff-qru_slice
background signoff-qru_top signoff run signoff/qru_top.toml -j 4
background_after signoff-qru_top ir-split make -s ir-split
background scan-flush make -s scan-flush
background_after scan-flush flat-timing make -s flat-timing
background_after flat-timing slvt-share make -s slvt-share
background_after slvt-share idle-power make -s idle-power
background_after idle-power tap-check make -s tap-check

# the top's late change, with the slice's ECO revision
await eco-qru_slice
step eco-qru_top make -s eco ECO_LEVEL=qru_top
eco_top=build/qru_top_eco/results
eco_slice=build/qru_slice_eco/results
background eco-scan-flush make -s eco-scan-flush ECO_LEVEL=qru_top
background clock-wires-qru_top make -s clock-wires CLOCK_WIRES_DIR=build/clock_wires/qru_top \
  CLOCK_WIRES_BASE=build/qru_top/results/6_final.odb CLOCK_WIRES_ECO=$eco_top/6_final.odb
background_after eco-scan-flush eco-tap-check make -s tap-check TAP_CHECK_GDS=$eco_top/6_final.gds
background_after eco-tap-check eco-slvt-share make -s slvt-share SLVT_SLICE_DB=$eco_slice/6_final.odb \
  SLVT_TOP_DB=$eco_top/6_final.odb

# the own checks of the ECO revision, on both ECO databases
eco_flat_timing() {
  make -s flat-timing FLAT_OUT=build/flat_timing_eco \
    FLAT_TOP_NETLIST=$eco_top/6_final.v FLAT_SLICE_NETLIST=$eco_slice/6_final.v \
    FLAT_TOP_SPEF=$eco_top/6_final.spef FLAT_SLICE_SPEF=$eco_slice/6_final.spef
}
eco_idle_power() {
  make -s idle-power POWER_CHECKS_DIR=build/power_checks_eco POWER_BENCH=build/eco/src/tb/qru_tb.sv \
    POWER_TOP_NETLIST=$eco_top/6_final.v POWER_SLICE_NETLIST=$eco_slice/6_final.v \
    POWER_TOP_SPEF=$eco_top/6_final.spef POWER_SLICE_SPEF=$eco_slice/6_final.spef POWER_SDC=$eco_top/6_final.sdc
}
background_after eco-slvt-share eco-flat-timing eco_flat_timing
background_after eco-flat-timing eco-idle-power eco_idle_power
step signoff-qru_top_eco signoff run signoff/qru_top_eco.toml
step eco-ir-split make -s ir-split IR_SLICE_REPORT=build/signoff/qru_slice_eco/report.json \
  IR_TOP_REPORT=build/signoff/qru_top_eco/report.json
collect
step handoff make -s handoff-copy

summary
signed_off
