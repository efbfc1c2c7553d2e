#!/usr/bin/env bash
# Prediction lane unit bench
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
work="$root/build/lane/unit"
mkdir -p "$work"

lane_files=$(ls "$root"/rtl/imd_pred_lane*.sv)

# lint the lane at four, two and one rows
for rows in 4 2 1; do
  echo "unit_lane: lint, $rows rows"
  verilator --lint-only -Wall --top-module imd_pred_lane -GROWS=$rows "$root/rtl/imd_pkg.sv" $lane_files \
    > "$work/lint_$rows.log" 2>&1 || true
  grep -E '^%(Warning|Error)' "$work/lint_$rows.log" | grep -v -E "imd_pkg.sv|Exiting due" | sed 's/^/  /' || true
done

# three passes over every block size, mode and tile position, each with new references
echo "unit_lane: writing vectors"
python3 "$root/model/vectors.py" lane 12012 7 "$work/vectors" | sed 's/^/  /'

# build the full lane and the narrow ones
for rows in 4 2 1; do
  echo "unit_lane: building $rows rows in $work/obj_$rows"
  verilator --binary --timing --assert -j 2 -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
    --top-module imd_pred_lane_tb -GROWS=$rows -Mdir "$work/obj_$rows" \
    "$root/rtl/imd_pkg.sv" $lane_files \
    "$root/tb/unit/imd_pred_lane_tb.sv" > "$work/build_$rows.log" 2>&1 || {
    tail -n 40 "$work/build_$rows.log"
    exit 1
  }
done

# run back to back and with idle cycles, a narrow lane with a tile every 4 / ROWS cycles at most
failed=0
run() {
  local name="$1"
  local rows="$2"
  shift 2
  echo "unit_lane: $name, $rows rows $*"
  if "$work/obj_$rows/Vimd_pred_lane_tb" "+vectors=$work/vectors/lane.hex" "$@" > "$work/$name.log" 2>&1 \
     && grep -q '^PASS' "$work/$name.log"; then
    grep -E 'tiles checked, [0-9]+ mode' "$work/$name.log" | sed 's/^/  /'
  else
    grep -E '^(ERROR|FAIL|%)|^  row' "$work/$name.log" | head -n 30 | sed 's/^/  /'
    echo "  see $work/$name.log"
    failed=1
  fi
}

run back_to_back 4 +gap=0
run idle_cycles 4 +gap=30 +seed=3
run half_back_to_back 2 +gap=0
run half_idle_cycles 2 +gap=30 +seed=3
run row_back_to_back 1 +gap=0
run row_idle_cycles 1 +gap=30 +seed=3

if [ "$failed" -ne 0 ]; then
  echo "unit_lane: FAIL"
  exit 1
fi
echo "unit_lane: PASS"
