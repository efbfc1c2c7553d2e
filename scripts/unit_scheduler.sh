#!/usr/bin/env bash
# Scheduler unit testbench runs
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
work="$root/build/scheduler"
mkdir -p "$work"

# lint the RTL
echo "unit_scheduler: lint"
verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module imd_scheduler \
  "$root/rtl/imd_pkg.sv" \
  "$root/rtl/imd_scheduler_shape.sv" \
  "$root/rtl/imd_scheduler.sv" 2>&1 | grep -E '^%(Warning|Error)' | grep -v -E "ctu_cfg|Exiting due" | sed 's/^/  /' || true

# build the testbench
echo "unit_scheduler: building in $work"
verilator --binary --timing --assert -j 2 -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
  --top-module imd_scheduler_tb -Mdir "$work/obj" \
  "$root/rtl/imd_pkg.sv" \
  "$root/rtl/imd_scheduler_shape.sv" \
  "$root/rtl/imd_scheduler.sv" \
  "$root/tb/unit/imd_scheduler_tb.sv" > "$work/build.log" 2>&1 || {
  tail -n 40 "$work/build.log"
  exit 1
}

# run the cases, each with its own log
failed=0
run() {
  local name="$1"
  shift
  echo "unit_scheduler: $name $*"
  if "$work/obj/Vimd_scheduler_tb" "$@" > "$work/$name.log" 2>&1 && grep -q '^PASS' "$work/$name.log"; then
    grep -E '^(PASS|steady|reset|gathers)' "$work/$name.log" | sed 's/^/  /'
  else
    grep -m 20 -E '^(ERROR|FAIL|%)' "$work/$name.log" | sed 's/^/  /' || true
    echo "  see $work/$name.log"
    failed=1
  fi
}

for seed in 1 2 3 4 5; do
  run "random_$seed" "+seed=$seed"
done
run reset_early +seed=7 +reset_at=900
run reset_late +seed=8 +reset_at=6000
run paced +paced=1 +lanes=2 +seed=1

if [ "$failed" -ne 0 ]; then
  echo "unit_scheduler: FAIL"
  exit 1
fi
echo "unit_scheduler: PASS"
