#!/usr/bin/env bash
# Top-level testbench runs

set -euo pipefail

cd "$(dirname "$0")/.."

# The sign-off takes at most twelve runs, so design.json leaves out reset_phases seed 2,
# bottom_1080 and late_return seeds 2 and 3, which only this script runs.
runs=(
  "+test=workload"
  "+test=stalls"
  "+test=domain_resets"
  "+test=reset_phases"
  "+test=reset_phases +seed=2"
  "+test=edges"
  "+test=bottom_1080"
  "+test=two_pictures"
  "+test=wide"
  "+test=narrow"
  "+test=directional"
  "+test=neighbour_loop"
  "+test=late_return"
  "+test=late_return +seed=2"
  "+test=late_return +seed=3"
  "+test=held_beats"
)

usage() {
  echo "usage: scripts/bench.sh [--list] [--sim verilator|iverilog] [run name ...]"
  echo "  BENCH_DESIGN  design files in place of rtl/lampanga_imd.sv"
  echo "  BENCH_PERIOD_NS  core clock period, default 0.714"
}

# read the arguments
simulator=verilator
selected=()
while [ $# -gt 0 ]; do
  case "$1" in
    --list)
      printf '%s\n' "${runs[@]}"
      exit 0
      ;;
    --sim)
      simulator=$2
      shift 2
      ;;
    -h | --help)
      usage
      exit 0
      ;;
    *)
      selected+=("$1")
      shift
      ;;
  esac
done

period=${BENCH_PERIOD_NS:-0.714}
read -r -a design <<< "${BENCH_DESIGN:-rtl/lampanga_imd.sv}"
sources=(rtl/imd_pkg.sv tb/lampanga_imd_tb_pkg.sv "${design[@]}" tb/lampanga_imd_tb.sv)

# look inside the design only when it is the RTL
defines=()
if [ -z "${BENCH_DESIGN:-}" ]; then
  defines=(-DWHITE_BOX)
fi

# find sub-modules, SRAM models and views by file name
libraries=()
for folder in rtl models views; do
  if [ -d "$folder" ]; then
    libraries+=(-y "$folder")
  fi
done

build=build/tb/$simulator
mkdir -p "$build/logs"

# build the bench
echo "bench: building with $simulator from ${design[*]}"
start=$SECONDS
case "$simulator" in
  verilator)
    if ! verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        --top-module lampanga_imd_tb -Mdir "$build/obj" -o bench "${defines[@]}" "${libraries[@]}" "${sources[@]}" \
        > "$build/build.log" 2>&1; then
      tail -n 30 "$build/build.log"
      echo "bench: build failed, see $build/build.log"
      exit 1
    fi
    command=("$build/obj/bench")
    ;;
  iverilog)
    if ! iverilog -g2012 -Y .sv -Y .v -s lampanga_imd_tb -o "$build/bench.vvp" "${defines[@]}" "${libraries[@]}" "${sources[@]}" \
        > "$build/build.log" 2>&1; then
      tail -n 30 "$build/build.log"
      echo "bench: build failed, see $build/build.log"
      exit 1
    fi
    command=(vvp -n "$build/bench.vvp")
    ;;
  *)
    usage
    exit 2
    ;;
esac
echo "bench: built in $((SECONDS - start)) s"

# pick the runs by test name
chosen=()
for run in "${runs[@]}"; do
  name=${run%% *}
  name=${name#+test=}
  if [ ${#selected[@]} -eq 0 ] || [[ " ${selected[*]} " == *" $name "* ]]; then
    chosen+=("$run")
  fi
done
if [ ${#chosen[@]} -eq 0 ]; then
  echo "bench: no run matches ${selected[*]}"
  exit 2
fi

# run each one from the project root
failed=0
total_start=$(date +%s.%N)
index=0
for run in "${chosen[@]}"; do
  index=$((index + 1))
  label=$(echo "${run//+/}" | tr ' =' ',=')
  log=$build/logs/$label.log
  read -r -a plusargs <<< "$run"
  run_start=$(date +%s.%N)
  "${command[@]}" "${plusargs[@]}" "+period_ns=$period" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)

  # judge the run by its last line before the simulator's own trailer
  last=$(grep -v -E '^- |\$finish called at|^WARNING: .*readmem' "$log" | tail -n 1 || true)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|\$error' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf 'bench: %2d/%d %-32s %s %6.2f s\n' "$index" "${#chosen[@]}" "$run" "$verdict" "$seconds"
  grep -E '^FIGURE ' "$log" | sed 's/^/bench:        /' || true
  if [ "$verdict" = FAIL ]; then
    grep -m 5 -E 'ERROR|%Error' "$log" | sed 's/^/bench:        /' || true
  fi
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'bench: %d of %d runs passed in %.1f s, logs in %s/logs\n' "$(( ${#chosen[@]} - failed ))" "${#chosen[@]}" "$total" "$build"
[ "$failed" -eq 0 ]
