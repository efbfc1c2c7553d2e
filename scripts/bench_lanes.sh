#!/usr/bin/env bash
# Throughput at other lane counts

set -euo pipefail

cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/bench_lanes.sh [--jobs N] [--pending FILE] [lanes ...]"
  echo "  builds the top-level bench at each lane count (default 2 to 6), runs every run of"
  echo "  scripts/bench.sh --list and holds the workload's ctu_cycles to 103936 / lanes + 2080;"
  echo "  a miss passes only where FILE (default signoff/pending) lists ctu_cycles_lanes_N;"
  echo "  the workload built through the top's LANES parameter must give the package build's figure"
}

jobs=2
pending=signoff/pending
lanes=()
while [ $# -gt 0 ]; do
  case "$1" in
    --jobs)
      jobs=$2
      shift 2
      ;;
    --pending)
      pending=$2
      shift 2
      ;;
    -h | --help)
      usage
      exit 0
      ;;
    *)
      lanes+=("$1")
      shift
      ;;
  esac
done
if [ ${#lanes[@]} -eq 0 ]; then
  lanes=(2 3 4 5 6)
fi
if [ ! -f "$pending" ]; then
  echo "bench-lanes: no open-items file $pending"
  exit 1
fi

# build and run one lane count
one() {
  local count=$1
  local build=build/tb/lanes-$count
  mkdir -p "$build"
  rm -rf "$build"/*.log "$build/runs" "$build/list" "$build/param"

  # Change LANES in a copy of the package, and stop if the line is not found.
  sed "s/^\(  localparam int LANES = \)[0-9]*;/\1$count;/" rtl/imd_pkg.sv > "$build/imd_pkg.sv"
  if ! grep -q "^  localparam int LANES = $count;" "$build/imd_pkg.sv"; then
    echo "bench-lanes: $count lanes: LANES not found in rtl/imd_pkg.sv" > "$build/result"
    return
  fi

  local start=$SECONDS
  if ! bash scripts/bench.sh --list > "$build/list" || ! grep -q "^+test=workload$" "$build/list"; then
    echo "bench-lanes: $count lanes: no run list from scripts/bench.sh --list" > "$build/result"
    return
  fi
  if ! verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module lampanga_imd_tb -Mdir "$build/obj" -o bench -DWHITE_BOX -y rtl -y models -y views \
      "$build/imd_pkg.sv" tb/lampanga_imd_tb_pkg.sv rtl/lampanga_imd.sv tb/lampanga_imd_tb.sv \
      > "$build/build.log" 2>&1; then
    echo "bench-lanes: $count lanes: build failed, see $build/build.log" > "$build/result"
    return
  fi
  # Run the workload for the figure, then every other run of the bench.
  "$build/obj/bench" +test=workload +period_ns=0.714 > "$build/workload.log" 2>&1 || true
  : > "$build/runs"
  while read -r line; do
    if [ "$line" = "+test=workload" ]; then
      continue
    fi
    local name
    name=$(echo "$line" | tr -d '+' | tr ' =' '_-')
    # shellcheck disable=SC2086
    timeout 600 "$build/obj/bench" $line +period_ns=0.714 > "$build/$name.log" 2>&1 || true
    echo "$name $line" >> "$build/runs"
  done < "$build/list"

  # Build the workload again through the top's parameter, with the package unchanged.
  mkdir -p "$build/param"
  sed -e "s/^\(  import lampanga_imd_tb_pkg::\*;\)$/\1\n  localparam int LANES = $count;/" \
      -e "s/^  lampanga_imd dut ($/  lampanga_imd #(.LANES(LANES)) dut (/" \
      tb/lampanga_imd_tb.sv > "$build/param/lampanga_imd_tb.sv"
  if ! grep -q "^  localparam int LANES = $count;" "$build/param/lampanga_imd_tb.sv" \
      || ! grep -q "^  lampanga_imd #(.LANES(LANES)) dut ($" "$build/param/lampanga_imd_tb.sv"; then
    echo "bench-lanes: $count lanes: no dut instance or package import in tb/lampanga_imd_tb.sv" > "$build/result"
    return
  fi
  if ! verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module lampanga_imd_tb -Mdir "$build/param/obj" -o bench -DWHITE_BOX -y rtl -y models -y views \
      rtl/imd_pkg.sv tb/lampanga_imd_tb_pkg.sv rtl/lampanga_imd.sv "$build/param/lampanga_imd_tb.sv" \
      > "$build/param/build.log" 2>&1; then
    echo "bench-lanes: $count lanes: parameter build failed, see $build/param/build.log" > "$build/result"
    return
  fi
  "$build/param/obj/bench" +test=workload +period_ns=0.714 > "$build/param/workload.log" 2>&1 || true
  echo "bench-lanes: $count lanes: built and ran $(($(wc -l < "$build/runs") + 1)) runs in $((SECONDS - start)) s" \
    > "$build/result"
}

# run the lane counts side by side
echo "bench-lanes: lanes ${lanes[*]}, $jobs at a time"
running=0
for count in "${lanes[@]}"; do
  rm -f "build/tb/lanes-$count/result"
  one "$count" &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait -n || true
    running=$((running - 1))
  fi
done
wait

# judge each count
failed=0
for count in "${lanes[@]}"; do
  build=build/tb/lanes-$count
  goal=$((103936 / count + 2080))
  if [ ! -f "$build/result" ]; then
    echo "bench-lanes: $count lanes: no result"
    failed=1
    continue
  fi
  cat "$build/result"
  if [ ! -f "$build/workload.log" ]; then
    failed=1
    continue
  fi
  # every run but the workload must pass
  if [ ! -f "$build/runs" ]; then
    echo "bench-lanes: $count lanes: no runs besides the workload"
    failed=1
    continue
  fi
  while read -r name line; do
    log="$build/$name.log"
    tail_line=$(grep -v -E '^- |\$finish called at|^WARNING: .*readmem' "$log" 2>/dev/null | tail -n 1 || true)
    if [ "$tail_line" != "BENCH PASS" ] || grep -q -E 'BENCH FAIL|%Error|\$error' "$log"; then
      echo "bench-lanes: $count lanes: $line FAIL, see $log"
      failed=1
    fi
  done < "$build/runs"
  last=$(grep -v -E '^- |\$finish called at|^WARNING: .*readmem' "$build/workload.log" | tail -n 1 || true)
  figure=$(sed -n 's/^FIGURE ctu_cycles \([0-9]*\)$/\1/p' "$build/workload.log")
  seen=$(sed -n 's/^FIGURE lanes \([0-9]*\)$/\1/p' "$build/workload.log")
  param_log=$build/param/workload.log
  param_last=$(grep -v -E '^- |\$finish called at|^WARNING: .*readmem' "$param_log" 2>/dev/null | tail -n 1 || true)
  param_figure=$(sed -n 's/^FIGURE ctu_cycles \([0-9]*\)$/\1/p' "$param_log" 2>/dev/null || true)
  param_seen=$(sed -n 's/^FIGURE lanes \([0-9]*\)$/\1/p' "$param_log" 2>/dev/null || true)
  if [ "$param_last" != "BENCH PASS" ] || grep -q -E 'BENCH FAIL|%Error|\$error' "$param_log"; then
    echo "bench-lanes: $count lanes: workload through the top's parameter FAIL, see $param_log"
    failed=1
  elif [ -z "$param_figure" ] || [ "$param_seen" != "$count" ] || [ "$param_figure" != "$figure" ]; then
    echo "bench-lanes: $count lanes: ctu_cycles ${param_figure:-none} through the top's parameter," \
      "${figure:-none} through the package, see $param_log"
    failed=1
  else
    echo "bench-lanes: $count lanes: ctu_cycles $param_figure through the top's parameter, as through the package"
  fi
  if [ "$last" != "BENCH PASS" ] || grep -q -E 'BENCH FAIL|%Error|\$error' "$build/workload.log"; then
    echo "bench-lanes: $count lanes: workload FAIL, see $build/workload.log"
    failed=1
  elif [ -z "$figure" ] || [ "$seen" != "$count" ]; then
    echo "bench-lanes: $count lanes: no ctu_cycles figure at $count lanes in $build/workload.log"
    failed=1
  elif [ "$figure" -le "$goal" ]; then
    echo "bench-lanes: $count lanes: ctu_cycles $figure, goal $goal, met"
  elif grep -q -E "^ctu_cycles_lanes_$count[[:space:]]" "$pending"; then
    echo "bench-lanes: $count lanes: ctu_cycles $figure, goal $goal, missed and listed in $pending"
  else
    echo "bench-lanes: $count lanes: ctu_cycles $figure, goal $goal, missed and not listed in $pending"
    failed=1
  fi
done
[ "$failed" -eq 0 ]
