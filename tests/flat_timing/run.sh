#!/bin/bash
# Usage: tests/flat_timing/run.sh, with the inputs in FLAT_* (see mk/targets.mk)
set -u

work=${FLAT_DIR:-build/flat_timing}
modes=${FLAT_MODES:-func shift}
corners=${FLAT_CORNERS:-slow fast}
jobs=${FLAT_JOBS:-2}
time_limit=${FLAT_TIME_LIMIT:-3600}
sta=${STA:-sta}
failed=0
mkdir -p "$work"

if ! command -v "$sta" > /dev/null; then
  echo "FAIL flat_timing not measured (no $sta on PATH)"
  exit 1
fi

# SESSIONS
# One corner and one mode each, FLAT_JOBS at a time
for mode in $modes; do
  for corner in $corners; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    FLAT_MODE=$mode FLAT_CORNER=$corner REPORT_DIR="$work" \
      TOP_NETLIST="$FLAT_TOP_NETLIST" SLICE_NETLIST="$FLAT_SLICE_NETLIST" \
      TOP_SPEF="$FLAT_TOP_SPEF" SLICE_SPEF="$FLAT_SLICE_SPEF" \
      FLAT_CLOCKS="${FLAT_CLOCKS:-propagated}" FLAT_SDC="${FLAT_SDC:-flow/sdc/cge_top.sdc}" \
      timeout "$time_limit" "$sta" -no_init -exit tests/flat_timing/flat.tcl \
      > "$work/${mode}_$corner.log" 2>&1 &
  done
done
wait

# RESULTS
for mode in $modes; do
  for corner in $corners; do
    log=$work/${mode}_$corner.log
    grep -E '^(PASS|FAIL) ' "$log"
    if ! grep -q '^checked [0-9]* targets, 0 failed' "$log"; then
      failed=1
    fi
    if ! grep -q '^checked [0-9]* targets' "$log"; then
      echo "FAIL flat_timing_${mode}_$corner ended early (see $log)"
    fi
  done
done
exit $failed
