#!/bin/bash
# Usage: tests/targets/run.sh slice|top|ir|all
set -u

work=${TARGETS_DIR:-build/targets}
stage=${TARGETS_STAGE:-final}
flow=${TARGETS_FLOW:-build/flow}
slice_db=${TARGETS_SLICE_DB:-$flow/cge_slice/$stage.odb}
top_db=${TARGETS_TOP_DB:-$flow/cge_top/$stage.odb}
floorplan_db=${TARGETS_FLOORPLAN_DB:-$flow/cge_slice/floorplan.odb}
corners=${TARGETS_CORNERS:-slow typical fast}
reports=${TARGETS_REPORTS:-build/signoff}
openroad=${OPENROAD:-openroad}
threads=${TARGETS_THREADS:-4}
time_limit=${TARGETS_TIME_LIMIT:-1800}
failed=0
mkdir -p "$work"

# One OpenROAD session, its result lines, and a failure if it ended before
# its closing line. A quiet session only feeds another and prints nothing.
session() {
  local name=$1 script=$2
  shift 2
  local log=$work/$name.log
  env "$@" NUM_CORES="$threads" SLICE_DIR="$(realpath -m "$flow/cge_slice")" WORK_DIR="$work" \
    timeout "$time_limit" "$openroad" -exit -no_init -threads "$threads" "$script" > "$log" 2>&1
  local status=$?
  if [ "${quiet:-0}" = 0 ]; then
    grep -E '^(PASS|FAIL|ARRIVALS) ' "$log"
  fi
  if ! grep -q '^checked [0-9]* targets' "$log"; then
    echo "FAIL $name ended early with status $status (see $log)"
    failed=1
  elif [ $status -ne 0 ] && [ "${quiet:-0}" = 0 ]; then
    failed=1
  fi
}

have_db() {
  if [ ! -f "$2" ]; then
    echo "FAIL $1 not measured (no database $2)"
    failed=1
    return 1
  fi
}

slice() {
  have_db targets_slice "$slice_db" || return
  session layout_slice tests/targets/layout.tcl TARGET_LEVEL=slice TARGET_DB="$slice_db" \
    FLOORPLAN_DB="$floorplan_db"
  for corner in $corners; do
    session clock_slice_$corner tests/targets/clock.tcl TARGET_LEVEL=slice TARGET_DB="$slice_db" \
      CORNER=$corner PORTS_FILE="$work/slice_ports_$corner.txt"
  done
}

# The slice's port registers are measured again when the slice database or
# the script is newer than the last measurement, or when that measurement
# was taken on another slice database.
top() {
  have_db targets_top "$top_db" || return
  session layout_top tests/targets/layout.tcl TARGET_LEVEL=top TARGET_DB="$top_db"
  local slice_found=1
  have_db targets_top "$slice_db" || slice_found=0
  for corner in $corners; do
    ports=$work/slice_ports_$corner.txt
    if [ $slice_found = 1 ] && ! { [ "$ports" -nt "$slice_db" ] && [ "$ports" -nt tests/targets/clock.tcl ] &&
        grep -qF "database $(realpath -m "$slice_db") " "$ports"; }; then
      rm -f "$ports"
      quiet=1 session clock_slice_$corner tests/targets/clock.tcl TARGET_LEVEL=slice \
        TARGET_DB="$slice_db" CORNER=$corner PORTS_FILE="$ports"
    fi
    session clock_top_$corner tests/targets/clock.tcl TARGET_LEVEL=top TARGET_DB="$top_db" \
      CORNER=$corner PORTS_FILE="$ports" SLICE_DB="$slice_db"
  done
}

ir() {
  python3 tests/targets/ir_split.py "$reports/cge_slice/report.json" "$reports/cge_top/report.json" || failed=1
}

case ${1:-} in
  slice) slice ;;
  top) top ;;
  ir) ir ;;
  all) slice; top; ir ;;
  *) echo "usage: $0 slice|top|ir|all" >&2; exit 2 ;;
esac
exit $failed
