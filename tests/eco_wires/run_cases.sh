#!/bin/bash
# Runs compare_def.py on each hand-written case against base.def and
# compares its exit status with the expected one (0 pass, 1 fail, 2 unreadable).
python=${1:-python3}
here=$(cd "$(dirname "$0")" && pwd)
cases=$here/../cases/eco_wires
lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef/asap7_tech_1x_201209.lef
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# after DEF, nets allowed to differ (- for none), frozen layers (- for none), expected status
failed=0
while read -r after nets frozen expected; do
  : > "$work/nets"
  [ "$nets" != - ] && tr , '\n' <<< "$nets" > "$work/nets"
  options=(--lef "$lef" --nets "$work/nets")
  [ "$frozen" != - ] && options+=(--frozen-layers "$frozen")
  "$python" "$here/compare_def.py" "${options[@]}" "$cases/base.def" "$cases/$after" > "$work/log" 2>&1
  status=$?
  if [ "$status" -eq "$expected" ]; then
    echo "ok   $after (nets $nets, frozen $frozen): status $status"
  else
    echo "FAIL $after (nets $nets, frozen $frozen): status $status, expected $expected"
    sed 's/^/     /' "$work/log"
    failed=1
  fi
done <<'CASES'
base.def        -     -  0
reordered.def   -     -  0
split.def       -     -  0
moved.def       -     -  1
moved.def       b     -  0
moved.def       a[0]  -  1
supply.def      -     -  1
supply.def      VDD   -  1
pin.def         -     -  1
pin.def         c     -  0
patch.def       -     -  1
patch.def       a[0]  -  0
via12.def       a[0]  -  0
via12.def       a[0]  M1 1
moved.def       b     M1 0
truncated.def   -     -  2
unknown_via.def b     -  2
CASES
exit $failed
