#!/usr/bin/env bash
# Lampanga-IMD continuous integration steps

set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
passed=0
failed=0
failures=()

# Run one step and count it
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "ci: $name"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -n 25 "$log" | sed 's/^/ci:   /'
  fi
}

mkdir -p build/ci

# Reference model
step model python3 model/test_model.py

# Approved cells, and the check failing on a bad netlist
step cells make cells
step cells-bad make check-cells-bad

# Sign-off of the sources: lock, design, bench, coverage and mutants
step function signoff run signoff/lampanga_imd.toml --only lock,design,bench,coverage,mutants -j "$threads" --out build/signoff/function

# All runs of the bench, four more than the sign-off's twelve
step bench make bench

# Throughput at two to six lanes
step lanes make bench-lanes THREADS="$threads"

# Synthesis and placement at full size
step synth make synth THREADS="$threads"
step place make place THREADS="$threads"
step check-cells make check-cells
step check-floorplan make check-floorplan
step placed-slack make check-placed-slack
step picture make picture

# Constraints and taps of the placed layout
step early make early

# Clock tree, routing, fill and GDS at full size
step route make final THREADS="$threads"
step routed-slack make check-routed-slack
step routed-slack-bad make check-routed-slack-bad
step clock make clock-check
step clock-bad make clock-check-bad
step cells-final make check-cells-final

# Hand-off views of the routed block and their check, with its failing case
step views make views THREADS="$threads"
step check-views make check-views
step check-views-bad make check-views-bad

# Equivalence of the routed netlist with the RTL
step equivalence make equivalence THREADS="$threads"

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
