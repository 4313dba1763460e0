#!/bin/bash
# Usage: tests/layer_compare/negative.sh GDS DEF WORK_DIR [SPARE], on one level's GDS and DEF
# The comparison must pass the GDS against itself and fail on a copy with one
# spare moved by a site, on a copy with a layer in no list, and on a top cell
# that is not in the files.
set -u

gds=$1
def_file=$2
work=$3
spare=${4:-}
klayout=${KLAYOUT:-klayout}
threads=${LAYER_COMPARE_THREADS:-2}
top=$(sed -n 's/^DESIGN \([^ ]*\) ;/\1/p' "$def_file" | head -1)
wrong=0
mkdir -p "$work"

if [ -z "$top" ]; then
  echo "layer-compare-negative: no DESIGN line in $def_file"
  exit 1
fi

compare() {
  "$klayout" -b -r tests/layer_compare/compare_layers.py -rd a="$gds" -rd b="$1" -rd top="$2" \
    -rd threads="$threads" > "$work/$3.log" 2>&1
}

# $1 log, $2 line pattern, $3 what was expected
expect() {
  if grep -Eq "$2" "$1"; then
    grep -E "$2" "$1" | head -1
  else
    echo "layer-compare-negative: $3 (see $1)"
    wrong=1
  fi
}

# BASE
if compare "$gds" "$top" same; then
  tail -n 2 "$work/same.log"
else
  echo "layer-compare-negative: $gds differs from itself (see $work/same.log)"
  wrong=1
fi

# MOVED SPARE
if ! "$klayout" -b -r tests/layer_compare/move_spare.py -rd gds="$gds" -rd def_file="$def_file" \
  -rd out="$work/moved.gds" ${spare:+-rd spare="$spare"} > "$work/move_spare.log" 2>&1; then
  cat "$work/move_spare.log"
  echo "layer-compare-negative: no moved copy was written"
  exit 1
fi
head -1 "$work/move_spare.log"
drawn=$(sed -n 's/^layers //p' "$work/move_spare.log")

if compare "$work/moved.gds" "$top" moved; then
  echo "layer-compare-negative: the moved spare passed"
  wrong=1
fi
failed=$(awk '$NF == "FAIL" {print $2}' "$work/moved.log")
if [ -z "$failed" ]; then
  echo "layer-compare-negative: no layer of the moved spare has an XOR (see $work/moved.log)"
  wrong=1
fi
for layer in $failed; do
  case " $drawn " in
    *" $layer "*) ;;
    *) echo "layer-compare-negative: $layer differs but the moved master does not draw it"; wrong=1 ;;
  esac
done
echo "moved spare: XOR on $(echo $failed | wc -w) of the master's $(echo $drawn | wc -w) layers:" $failed
expect "$work/moved.log" '^FAIL layer compare' "no FAIL verdict for the moved spare"

# UNLISTED LAYER
# A box on 6/0, which the kit's map does not define
cat > "$work/extra_layer.py" <<'EOF'
import klayout.db as db

layout = db.Layout()
layout.read(gds)
layout.cell(top).shapes(layout.layer(6, 0)).insert(db.Box(0, 0, 400, 400))
layout.write(out)
EOF
"$klayout" -b -r "$work/extra_layer.py" -rd gds="$gds" -rd top="$top" -rd out="$work/extra_layer.gds"
if compare "$work/extra_layer.gds" "$top" extra_layer; then
  echo "layer-compare-negative: a layer in no list passed"
  wrong=1
fi
expect "$work/extra_layer.log" '^FAIL layer 6/0 .* is in no list' "no FAIL for layer 6/0"

# MISSING TOP CELL
if compare "$gds" "${top}_missing" missing_top; then
  echo "layer-compare-negative: a missing top cell passed"
  wrong=1
fi
expect "$work/missing_top.log" "^FAIL top cell ${top}_missing missing" "no FAIL for the missing top cell"

if [ $wrong -ne 0 ]; then
  echo "FAIL layer-compare-negative"
  exit 1
fi
echo "layer-compare-negative: every bad input was rejected, as it should be"
