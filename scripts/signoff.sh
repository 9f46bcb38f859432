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
    scripts/routed_repair.sh $level
  fi
}

# qru_slice to GDS, its repair on the routed database, its views, and its own sign-off
step slice make -s slice
step slice-repair timing_closure qru_slice
step slice-views make -s slice-views
step signoff-qru_slice signoff run signoff/qru_slice.toml

# the slice's late change needs only the routed slice, so it runs beside the top (4 threads beside the top's 8)
slice_eco() {
  make -s eco-src && make -s eco ECO_LEVEL=qru_slice && signoff run signoff/qru_slice_eco.toml
}
background eco-qru_slice slice_eco

# qru_top on the routed slice
step top make -s top
step top-repair timing_closure qru_top
step top-views make -s top-views
step signoff-qru_top signoff run signoff/qru_top.toml

# the top's late change on the routed top, with the slice's ECO revision from the background step
collect
step eco-qru_top make -s eco ECO_LEVEL=qru_top
step signoff-qru_top_eco signoff run signoff/qru_top_eco.toml

# the project's own checks
step floorplan-qru_slice make -s check-floorplan CHECK_ODB=build/qru_slice/results/6_final.odb
step reset-check make -s reset-check
step scan-flush make -s scan-flush
step flat-timing make -s flat-timing
step slvt-share make -s slvt-share
step idle-power make -s idle-power
step ir-split make -s ir-split
step tap-check make -s tap-check

summary
signed_off
