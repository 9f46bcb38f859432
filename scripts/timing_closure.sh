#!/usr/bin/env bash
# a timing pass with the sign-off parasitics, and the repair stage on the routed database where it finds a miss in
# setup, hold, slew, capacitance or port-register skew, then a hold round where the pass after it still finds a
# hold miss
set -u
cd "$(dirname "$0")/.."
level=$1

signoff run signoff/$level.toml --only parasitics,slack,electrical,clocks --out build/signoff/timing/$level > /dev/null
found=$(scripts/report_miss.py build/signoff/timing/$level/report.json 'slack:*setup/*' 'slack:*hold/*' \
  'clocks:port_skew/*' 'clocks:slew/*' 'electrical:slew/*' 'electrical:capacitance/*') || exit 1
echo "timing-closure: $level setup, hold, slew, capacitance and port skew: $found in the timing pass"
[ "$found" = miss ] || exit 0

scripts/routed_repair.sh $level || exit 1
repaired=build/signoff/timing/$level/repaired
signoff run signoff/$level.toml --only parasitics,slack --out $repaired > /dev/null
found=$(scripts/report_miss.py $repaired/report.json 'slack:*hold/*') || exit 1
echo "timing-closure: $level hold: $found after the repair stage"
[ "$found" = miss ] || exit 0

HOLD_SPEF_DIR=$repaired/parasitics ROUTED_REPAIR_HOLD_ONLY=1 scripts/routed_repair.sh $level || exit 1

# the hold round's buffers load some nets anew (T22: 19 loads of a BUFx2 at 322 ps at SS), so the split round runs
# again where a pass on the result finds a slew miss
ROUTED_REPAIR_SPLIT_ONLY=1 scripts/routed_repair.sh $level
