#!/usr/bin/env bash
set -uo pipefail

if [ $# -lt 4 ]; then
    echo "usage: $0 rtl LEVEL WORK_DIR RTL_COPY_DIR | netlist LEVEL WORK_DIR NETLIST..."
    exit 2
fi
form=$1
level=$2
work=$3
shift 3
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
limit=${SIM_TIMEOUT:-1800}
kit=${STDCELL_MODELS:-$FLOW_HOME/platforms/asap7/verilog/stdcell}
export TMPDIR=/tmp
export PYTHONDONTWRITEBYTECODE=1

fail() {
    echo "FAIL four-state $form $level: $*"
    exit 1
}

for tool in python3 iverilog vvp timeout; do
    command -v "$tool" >/dev/null || fail "missing tool $tool"
done
case $level in
    slice) define= ;;
    top) define=-DTOP_LEVEL ;;
    *) fail "unknown level $level" ;;
esac
models=("$repo"/tb/models/*.sv)
mkdir -p "$work"

# SOURCES
case $form in
    rtl)
        sources=("$1"/*.sv)
        [ -s "${sources[0]}" ] || fail "no RTL in $1"
        ;;
    netlist)
        sources=("$@")
        [ ${#sources[@]} -gt 0 ] || fail "no netlist given"
        for file in "${sources[@]}"; do
            [ -s "$file" ] || fail "missing file $file"
        done
        [ -d "$kit" ] || fail "missing cell models in $kit"
        python3 "$repo/tests/scan_shift/cell_models.py" --kit "$kit" --models "${models[@]}" \
            --out "$work/cells.v" "${sources[@]}" || fail "cell models"
        sources=("$work/cells.v" "${sources[@]}")
        ;;
    *) fail "unknown form $form" ;;
esac

# SIMULATION
start=$SECONDS
iverilog -g2012 $define -s four_state_tb -o "$work/sim.vvp" "$here/four_state_tb.sv" \
    "${sources[@]}" "${models[@]}" > "$work/compile.log" 2>&1
status=$?
grep -v 'sorry: constant selects in always_\* processes' "$work/compile.log" | sort -u | head -n 20
[ $status -eq 0 ] || fail "compilation"

timeout "$limit" vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1
status=$?
cat "$work/sim.log"
[ $status -eq 0 ] || fail "simulation ended with status $status (124 is the time-out of $limit s)"
grep -q '^FAIL' "$work/sim.log" && fail "unknown or wrong control outputs"
grep -q '^PASS four-state' "$work/sim.log" || fail "no result from the simulation"
echo "PASS four-state $form $level in $((SECONDS - start)) s"
