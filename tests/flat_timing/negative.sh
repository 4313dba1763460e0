#!/bin/bash
# Usage: tests/flat_timing/negative.sh VIEW_DIR, where VIEW_DIR holds
# cge_top.v, cge_slice.v and their SPEF files from one placed database each.
# The script must refuse a missing SPEF, an unlinked slice or cell, a net
# without parasitics and negative slack, and pass the views' links and
# annotation.
set -u

views=$1
work=${FLAT_DIR:-build/flat_timing}/negative
sta=${STA:-sta}
wrong=0
mkdir -p "$work"

# $1 case, then VARIABLE=value overrides of the placed views
session() {
  local name=$1
  shift
  env FLAT_MODE=func FLAT_CORNER=slow REPORT_DIR="$work" FLAT_CLOCKS=ideal \
    TOP_NETLIST="$views/cge_top.v" SLICE_NETLIST="$views/cge_slice.v" \
    TOP_SPEF="$views/cge_top.spef" SLICE_SPEF="$views/cge_slice.spef" \
    FLAT_SDC=flow/sdc/cge_top.sdc "$@" \
    "$sta" -no_init -exit tests/flat_timing/flat.tcl > "$work/$name.log" 2>&1
}

expect() {
  if grep -Eq "$2" "$1"; then
    grep -E "$2" "$1" | head -1
  else
    echo "flat-timing-negative: $3 (see $1)"
    wrong=1
  fi
}

# BAD INPUTS
sed 's/^module cge_slice\b/module cge_slice_renamed/' "$views/cge_slice.v" > "$work/renamed_slice.v"
sed 's/888\.8/400.0/' flow/sdc/cge_top.sdc > "$work/fast_clock.sdc"
awk '!done && /^ BUFx2_ASAP7_75t_L / {sub("BUFx2_ASAP7_75t_L", "BUFx2_NO_SUCH_CELL"); done = 1} {print}' \
  "$views/cge_top.v" > "$work/unknown_cell.v"

# The first net with a driver and a load loses its parasitics
python3 - "$views/cge_slice.spef" "$work/cut.spef" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
head, *nets = re.split(r"(?m)^(?=\*D_NET )", text)
for index, net in enumerate(nets):
    connections = re.findall(r"(?m)^\*I \S+ ([IO])\b", net)
    if "O" in connections and "I" in connections:
        print("cut", net.split()[1])
        del nets[index]
        break
else:
    sys.exit("no net with a driver and a load")
open(sys.argv[2], "w").write(head + "".join(nets))
EOF

session missing_spef TOP_SPEF="$work/no_such.spef" &
session renamed_slice SLICE_NETLIST="$work/renamed_slice.v" &
session unknown_cell TOP_NETLIST="$work/unknown_cell.v" TOP_SPEF=none SLICE_SPEF=none &
wait
session cut_spef SLICE_SPEF="$work/cut.spef" &
session fast_clock FLAT_SDC="$work/fast_clock.sdc" &
wait

expect "$work/missing_spef.log" '^FAIL annotated_func_slow refused \(no SPEF' "a missing SPEF was not refused"
expect "$work/renamed_slice.log" '^FAIL linked_func_slow .*not linked to the slice netlist' \
  "slices without their module passed"
expect "$work/unknown_cell.log" '^FAIL linked_func_slow .*1 without a cell: .*BUFx2_NO_SUCH_CELL' \
  "an instance of an unknown cell passed"
expect "$work/cut_spef.log" '^FAIL annotated_func_slow [1-9]' "a net without parasitics passed"
expect "$work/fast_clock.log" '^PASS linked_func_slow ' "the placed views did not link"
expect "$work/fast_clock.log" '^PASS annotated_func_slow ' "the placed views were not fully annotated"
expect "$work/fast_clock.log" '^FAIL setup_func_slow WNS -' "a 400 ps core clock passed setup"

if [ $wrong -ne 0 ]; then
  exit 1
fi
echo "flat-timing-negative: every bad input was refused"
