#!/bin/bash
# Usage: tests/targets/negative.sh, with the bases in TARGETS_FAULT_* (see mk/targets.mk)
# Each target must pass on the base database and fail on a copy with one fault.
set -u

work=${TARGETS_DIR:-build/targets}/negative
slice_db=$TARGETS_FAULT_SLICE_DB
top_db=$TARGETS_FAULT_TOP_DB
floorplan_db=$TARGETS_FLOORPLAN_DB
openroad=${OPENROAD:-openroad}
wrong=0
mkdir -p "$work"

for db in "$slice_db" "$top_db" "$floorplan_db"; do
  if [ ! -f "$db" ]; then
    echo "targets-negative: no database $db"
    exit 1
  fi
done

# $1 log, $2 line pattern, $3 what was expected
expect() {
  if grep -Eq "$2" "$1"; then
    grep -E "$2" "$1" | head -1
  else
    echo "targets-negative: $3 (see $1)"
    wrong=1
  fi
}

layout() {
  local level=$1 db=$2 log=$3
  TARGET_LEVEL=$level TARGET_DB=$db FLOORPLAN_DB=$floorplan_db \
    "$openroad" -exit -no_init tests/targets/layout.tcl > "$log" 2>&1
}

fault() {
  local name=$1 base=$2
  FAULT=$name CHECK_DB=$base FAULT_DB=$work/$name.odb \
    "$openroad" -exit -no_init tests/targets/faults.tcl > "$work/fault_$name.log" 2>&1 ||
    { echo "targets-negative: the $name fault was not made (see $work/fault_$name.log)"; wrong=1; }
}

# BASES
layout slice "$slice_db" "$work/base_slice.log"
layout top "$top_db" "$work/base_top.log"
expect "$work/base_slice.log" '^PASS slvt_share_slice ' "slvt_share_slice does not pass on the base"
expect "$work/base_slice.log" '^PASS spare_distance_slice ' "spare_distance_slice does not pass on the base"
expect "$work/base_top.log" '^PASS channel_width_top ' "channel_width_top does not pass on the base"

# FAULTS
fault slvt "$slice_db"
fault spares "$slice_db"
fault M5 "$slice_db"
fault M6 "$slice_db"
fault channel "$top_db"
layout slice "$work/slvt.odb" "$work/slvt.log"
layout slice "$work/spares.odb" "$work/spares.log"
layout slice "$work/M5.odb" "$work/M5.log"
layout slice "$work/M6.odb" "$work/M6.log"
layout top "$work/channel.odb" "$work/channel.log"
expect "$work/slvt.log" '^FAIL slvt_share_slice ' "slvt_share_slice passed every cell swapped to SLVT"
expect "$work/spares.log" '^FAIL spare_distance_slice ' "spare_distance_slice passed a quarter without spares"
expect "$work/M5.log" '^PASS routing_layers_slice M5 ' "routing_layers_slice failed a wire on M5"
expect "$work/M6.log" '^FAIL routing_layers_slice M6 ' "routing_layers_slice passed a wire on M6"
expect "$work/channel.log" '^FAIL channel_width_top 11\.10 ' "channel_width_top passed an 11.1 um channel"

# CLOCK TREE
# A placed database has no tree, so its clock figures must not pass
TARGET_LEVEL=slice TARGET_DB=$slice_db CORNER=slow PORTS_FILE=$work/slice_ports_slow.txt \
  NUM_CORES=4 WORK_DIR=$work SLICE_DIR="$(realpath -m "$(dirname "$slice_db")")" \
  "$openroad" -exit -no_init -threads 4 tests/targets/clock.tcl > "$work/clock.log" 2>&1
expect "$work/clock.log" '^FAIL insertion_delay_slice_slow .*no clock tree' \
  "insertion_delay_slice_slow passed a database without a clock tree"

# IR-DROP SPLIT
python3 tests/targets/ir_split.py tests/cases/targets_ir_slice.json tests/cases/targets_ir_top.json > "$work/ir.log"
python3 tests/targets/ir_split.py tests/cases/targets_ir_slice.json tests/cases/targets_ir_top_over.json > "$work/ir_over.log"
python3 tests/targets/ir_split.py tests/cases/targets_ir_slice.json "$work/no_report.json" > "$work/ir_missing.log"
expect "$work/ir.log" '^PASS ir_drop_split_VDD ' "ir_drop_split_VDD failed a split within its shares"
expect "$work/ir_over.log" '^FAIL ir_drop_split_VDD ' "ir_drop_split_VDD passed 2.34% at the top"
expect "$work/ir_missing.log" '^FAIL ir_drop_split_top not measured' "ir_drop_split passed without the top's report"

if [ $wrong -ne 0 ]; then
  exit 1
fi
echo "targets-negative: every fault was rejected and every base passed"
