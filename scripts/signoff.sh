#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
run_name=signoff
source scripts/steps.sh

# qru_slice to GDS, its views, and its own sign-off
step slice make -s slice
step slice-views make -s slice-views
step signoff-qru_slice signoff run signoff/qru_slice.toml

# qru_top on the routed slice
step top make -s top
step top-views make -s top-views
step signoff-qru_top signoff run signoff/qru_top.toml

# the project's own checks
step floorplan-qru_slice make -s check-floorplan CHECK_ODB=build/qru_slice/results/6_final.odb
step reset-check make -s reset-check
step scan-flush make -s scan-flush
step flat-timing make -s flat-timing
step slvt-share make -s slvt-share
step idle-power make -s idle-power
step ir-split make -s ir-split

summary
