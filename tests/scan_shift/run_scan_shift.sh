#!/usr/bin/env bash
set -uo pipefail

if [ $# -ne 4 ] && [ $# -ne 6 ]; then
    echo "usage: $0 LEVEL WORK_DIR NETLIST REPORT [SLICE_NETLIST SLICE_REPORT]"
    exit 2
fi
level=$1
work=$2
netlist=$3
report=$4
block_netlist=${5:-}
block_report=${6:-}
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
jobs=${SIM_JOBS:-4}
view=${SCAN_SHIFT_VIEW:-chain}
only=${SCAN_CHAINS:-}
kit=${STDCELL_MODELS:-$FLOW_HOME/platforms/asap7/verilog/stdcell}
export TMPDIR=/tmp
export PYTHONDONTWRITEBYTECODE=1

fail() {
    echo "FAIL scan shift $level: $*"
    exit 1
}

# INPUTS
for tool in python3 iverilog vvp timeout; do
    command -v "$tool" >/dev/null || fail "missing tool $tool"
done
for file in "$netlist" "$report" ${block_netlist:+"$block_netlist" "$block_report"}; do
    [ -s "$file" ] || fail "missing file $file"
done
[ -d "$kit" ] || fail "missing cell models in $kit"
case $level in
    slice) define= ;;
    top) define=-DTOP_LEVEL; [ -n "$block_netlist" ] || fail "the top needs the slice netlist" ;;
    *) fail "unknown level $level" ;;
esac
case $view in
    chain) limit=${SIM_TIMEOUT:-1800} ;;
    full) limit=${SIM_TIMEOUT:-5400} ;;
    *) fail "SCAN_SHIFT_VIEW is chain or full, not $view" ;;
esac
models=("$repo"/tb/models/*.sv)

rm -rf "$work"
mkdir -p "$work/views"

# TRACE
echo "scan shift $level: $netlist"
trace=(python3 "$here/trace_chains.py" --kit "$kit" --models "${models[@]}"
       --netlist "$netlist" --report "$report" --plusargs "$work/chains.plusargs")
[ -n "$block_netlist" ] && trace+=(--block-netlist "$block_netlist" --block-report "$block_report")
[ "$view" = chain ] && trace+=(--views "$work/views")
"${trace[@]}" > "$work/trace.log" 2>&1
status=$?
cat "$work/trace.log"
[ $status -eq 0 ] || fail "chain trace"
mapfile -t plusargs < "$work/chains.plusargs"

# SIMULATION
# One run for each chain on its own view, up to $jobs at a time, or one run
# of the whole netlists.
simulate() {
    local name=$1 chain=$2
    shift 2
    python3 "$here/cell_models.py" --kit "$kit" --models "${models[@]}" \
        --out "$work/$name.cells.v" "$@" > "$work/$name.log" 2>&1 &&
    iverilog -g2012 $define -s scan_shift_tb -o "$work/$name.vvp" "$here/scan_shift_tb.sv" \
        "$work/$name.cells.v" "${models[@]}" "$@" >> "$work/$name.log" 2>&1 &&
    timeout "$limit" vvp -n "$work/$name.vvp" ${chain:+"+chain=$chain"} "${plusargs[@]}" >> "$work/$name.log" 2>&1
    echo $? > "$work/$name.status"
}

start=$SECONDS
names=()
if [ "$view" = chain ]; then
    for file in "$work"/views/chain*.v; do
        [ -e "$file" ] || fail "no chain views were written"
        chain=${file##*/chain}
        chain=${chain%.v}
        if [ -n "$only" ] && [[ " $only " != *" $chain "* ]]; then
            continue
        fi
        while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
            wait -n
        done
        simulate "chain$chain" "$chain" "$file" &
        names+=("chain$chain")
    done
else
    simulate whole "" ${block_netlist:+"$block_netlist"} "$netlist" &
    names+=(whole)
fi
wait

failed=0
for name in "${names[@]}"; do
    grep -E '^(chain [0-9]+:|FAIL|PASS)' "$work/$name.log"
    status=$(cat "$work/$name.status" 2>/dev/null || echo missing)
    if [ "$status" != 0 ] || ! grep -q '^PASS scan shift' "$work/$name.log" || grep -q '^FAIL' "$work/$name.log"; then
        echo "$name: run ended with status $status (124 is the time-out of $limit s), see $work/$name.log"
        grep -q '^\(PASS\|FAIL\)' "$work/$name.log" || tail -n 5 "$work/$name.log"
        failed=$((failed + 1))
    fi
done
[ ${#names[@]} -gt 0 ] || fail "no chain was simulated"
[ $failed -eq 0 ] || fail "$failed of ${#names[@]} runs"
echo "PASS scan shift $level: ${#names[@]} runs in $((SECONDS - start)) s"
