#!/usr/bin/env bash
set -u

out=${FLAT_OUT:?}
sessions=${FLAT_SESSIONS:-func_slow func_fast shift_slow shift_fast}
here=$(cd "$(dirname "$0")" && pwd)

rm -rf "$out"
mkdir -p "$out"

# inputs
missing=0
for file in "$FLAT_TOP_NETLIST" "$FLAT_SLICE_NETLIST" "$FLAT_TOP_SPEF" "$FLAT_SLICE_SPEF" \
    "$FLAT_FUNC_SDC" "$FLAT_SHIFT_SDC" $FLAT_SLOW_LIBERTY $FLAT_FAST_LIBERTY; do
  if [ ! -s "$file" ]; then
    echo "missing input $file" >> "$out/missing.txt"
    missing=1
  fi
done
for tool in sta timeout /usr/bin/time python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "missing tool $tool" >> "$out/missing.txt"
    missing=1
  fi
done

# one corner a session, because with both loaded the clock latency mixes corners
if [ $missing -eq 0 ]; then
  for session in $sessions; do
    mode=${session%_*}
    corner=${session#*_}
    sdc_variable=FLAT_${mode^^}_SDC
    liberty_variable=FLAT_${corner^^}_LIBERTY
    mkdir -p "$out/$session"
    echo "flat timing $mode $corner"
    FLAT_SESSION_DIR=$out/$session FLAT_SDC=${!sdc_variable} FLAT_LIBERTY=${!liberty_variable} \
      /usr/bin/time -f "%e %M" -o "$out/$session/time.txt" \
      timeout "${FLAT_TIMEOUT:-3600}" sta -no_init -no_splash -threads "${FLAT_THREADS:-2}" -exit \
      "$here/flat_timing.tcl" > "$out/$session/session.log" 2>&1
    echo $? > "$out/$session/exit_code.txt"
  done
fi

python3 "$here/summary.py" "$out" $sessions
