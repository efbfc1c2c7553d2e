#!/bin/bash
# Search and finalist unit benches

set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build/search/unit}
mkdir -p "$build"

# LANES_LIST gives the lane counts of the search and ranker benches
lanes_list=${LANES_LIST:-"1 2 6"}

# LANE_FILES can point at another prediction lane model
lane_files=${LANE_FILES:-$(ls rtl/imd_pred_lane*.sv 2>/dev/null)}

if [ -z "$lane_files" ]; then
  echo "unit_search: no prediction lane sources; set LANE_FILES"
  exit 1
fi

search_files="rtl/imd_cost_lane.sv rtl/imd_search_mode_bits.sv rtl/imd_search_rank.sv rtl/imd_search_issue.sv rtl/imd_search_rounds.sv
              rtl/imd_search_output.sv rtl/imd_search.sv"
finalist_files="rtl/imd_finalist_walk.sv rtl/imd_finalist_buffer.sv rtl/imd_finalist_issue.sv rtl/imd_finalist.sv"

failures=0
passes=0

# lint the two units
for unit in imd_search imd_finalist; do
  verilator --lint-only -Wall --top-module $unit rtl/imd_pkg.sv $lane_files $search_files $finalist_files \
    > "$build/lint_$unit.log" 2>&1
  count=$(grep -c "^%Warning" "$build/lint_$unit.log")
  echo "lint $unit: $count warnings (see $build/lint_$unit.log)"
done

# write the model's cost vectors
vectors=""
if python3 model/vectors.py cost 2000 11 "$build/vectors" > "$build/vectors.log" 2>&1; then
  vectors="+vectors=$build/vectors"
  sed 's/^/model vectors: /' "$build/vectors.log"
else
  echo "model vectors: not written, see $build/vectors.log"
fi

# write whole blocks ranked by the model
cases=""
if python3 tb/unit/imd_search_cases.py 400 13 "$build/cases" > "$build/cases.log" 2>&1; then
  cases="+cases=$build/cases"
  sed 's/^/model blocks: /' "$build/cases.log"
else
  echo "model blocks: not written, see $build/cases.log"
fi

# write finalist blocks with the model's beat signatures
finalist_cases=""
if python3 tb/unit/imd_finalist_cases.py 200 17 "$build/finalist_cases" > "$build/finalist_cases.log" 2>&1; then
  finalist_cases="+cases=$build/finalist_cases"
  sed 's/^/model finalists: /' "$build/finalist_cases.log"
else
  echo "model finalists: not written, see $build/finalist_cases.log"
fi

# build one bench
compile() {
  local top=$1 name=$2 flags=$3
  shift 3
  echo "build $name"
  if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style $flags --top-module $top \
       -Mdir "$build/$name" rtl/imd_pkg.sv tb/unit/imd_unit_ref_pkg.sv "$@" tb/unit/$top.sv \
       > "$build/$name.build.log" 2>&1; then
    echo "  FAIL: build, see $build/$name.build.log"
    failures=$((failures + 1))
    return 1
  fi
}

# run one bench and look for its pass line
run() {
  local name=$1 top=$2 label=$3
  shift 3
  local log="$build/$name.$label.log"
  "$build/$name/V$top" "$@" > "$log" 2>&1
  if grep -q "$top: PASS" "$log"; then
    echo "  pass $label: $(grep "$top: PASS" "$log" | sed "s/^$top: PASS,* *//")"
    passes=$((passes + 1))
  else
    echo "  FAIL $label, see $log"
    grep -m 3 -E "Error|FAIL" "$log" | sed 's/^/    /'
    failures=$((failures + 1))
  fi
}

if compile imd_cost_lane_tb cost_lane "" rtl/imd_cost_lane.sv; then
  run cost_lane imd_cost_lane_tb tiles $vectors
fi

if compile imd_search_mode_bits_tb mode_bits "" rtl/imd_search_mode_bits.sv; then
  run mode_bits imd_search_mode_bits_tb pairs $vectors
fi

for lanes in $lanes_list; do
  if compile imd_search_rank_tb rank_$lanes "-GLANES=$lanes" rtl/imd_search_rank.sv; then
    run rank_$lanes imd_search_rank_tb ties
  fi
done

for lanes in $lanes_list; do
  if compile imd_search_tb search_$lanes "-GLANES=$lanes" $lane_files $search_files; then
    run search_$lanes imd_search_tb mixed +blocks=300 +seed=1
    if [ -n "$cases" ]; then
      run search_$lanes imd_search_tb model $cases +rank_ready=70 +seed=6
    fi
    run search_$lanes imd_search_tb stalls +blocks=300 +rank_ready=30 +res_ready=50 +release_delay=20 +seed=2
    run search_$lanes imd_search_tb long +blocks=150 +long=100 +seed=3
    run search_$lanes imd_search_tb short +blocks=400 +long=0 +release_delay=0 +seed=4
    run search_$lanes imd_search_tb crowd +blocks=400 +long=10 +release_delay=0 +seed=7
    run search_$lanes imd_search_tb slow_res +blocks=300 +long=0 +res_ready=10 +seed=2
    run search_$lanes imd_search_tb slow_rank +blocks=300 +long=0 +rank_ready=10 +seed=2
    run search_$lanes imd_search_tb reset +blocks=300 +reset_at=4000 +rank_ready=60 +seed=5
  fi
done

if compile imd_finalist_tb finalist "" $lane_files $finalist_files; then
  run finalist imd_finalist_tb mixed +blocks=300 +seed=1
  if [ -n "$finalist_cases" ]; then
    run finalist imd_finalist_tb model $finalist_cases +pred_ready=80 +seed=7
  fi
  run finalist imd_finalist_tb stalls +blocks=300 +pred_ready=40 +seed=2
  run finalist imd_finalist_tb gaps +blocks=300 +pred_ready=90 +res_gap=60 +seed=3
  run finalist imd_finalist_tb long +blocks=200 +long=100 +seed=4
  run finalist imd_finalist_tb short +blocks=400 +long=0 +seed=5
  run finalist imd_finalist_tb reset +blocks=300 +reset_at=3000 +pred_ready=70 +seed=6
fi

echo "unit_search: $passes passed, $failures failed"
[ $failures -eq 0 ]
