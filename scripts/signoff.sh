#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
run_name=signoff
source scripts/steps.sh

# a timing pass with the sign-off parasitics, and the repair stage on the routed database where it finds a miss in
# setup, hold, slew, capacitance or port-register skew
timing_closure() {
  local level=$1
  local found
  signoff run signoff/$level.toml --only parasitics,slack,electrical,clocks --out build/signoff/timing/$level > /dev/null
  found=$(scripts/report_miss.py build/signoff/timing/$level/report.json 'slack:*setup/*' 'slack:*hold/*' \
    'clocks:port_skew/*' 'clocks:slew/*' 'electrical:slew/*' 'electrical:capacitance/*') || return 1
  echo "$run_name: $level setup, hold, slew, capacitance and port skew: $found in the timing pass"
  if [ "$found" = miss ]; then
    scripts/routed_repair.sh $level || return 1
    repaired=build/signoff/timing/$level/repaired
    signoff run signoff/$level.toml --only parasitics,slack --out $repaired > /dev/null
    found=$(scripts/report_miss.py $repaired/report.json 'slack:*hold/*') || return 1
    echo "$run_name: $level hold: $found after the repair stage"
    if [ "$found" = miss ]; then
      HOLD_SPEF_DIR=$repaired/parasitics ROUTED_REPAIR_HOLD_ONLY=1 scripts/routed_repair.sh $level
    fi
  fi
}

# the four-state check needs only the RTL
background reset-check make -s reset-check

# qru_slice to GDS, its repair on the routed database and its views
step slice make -s slice
step slice-repair timing_closure qru_slice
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

# qru_top on the routed slice
step top make -s top
step top-repair timing_closure qru_top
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
background eco-scan-flush make -s eco-scan-flush ECO_LEVEL=qru_top
background_after eco-scan-flush eco-tap-check make -s tap-check TAP_CHECK_GDS=build/qru_top_eco/results/6_final.gds
background_after eco-tap-check eco-slvt-share make -s slvt-share SLVT_SLICE_DB=build/qru_slice_eco/results/6_final.odb \
  SLVT_TOP_DB=build/qru_top_eco/results/6_final.odb
step signoff-qru_top_eco signoff run signoff/qru_top_eco.toml
collect
step handoff make -s handoff-copy

summary
signed_off
