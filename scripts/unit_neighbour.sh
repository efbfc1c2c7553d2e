#!/usr/bin/env bash
# Neighbour path unit testbench runs
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
work="$root/build/neighbour"
mkdir -p "$work"

rtl=(
  "$root/rtl/imd_pkg.sv"
  "$root/rtl/imd_neighbour_address.sv"
  "$root/rtl/imd_neighbour_avail.sv"
  "$root/rtl/imd_neighbour_buffer.sv"
  "$root/rtl/imd_neighbour_dc.sv"
  "$root/rtl/imd_neighbour_chroma_dc.sv"
  "$root/rtl/imd_neighbour_edges.sv"
  "$root/rtl/imd_neighbour_gather.sv"
  "$root/rtl/imd_neighbour_intake.sv"
  "$root/rtl/imd_neighbour_port.sv"
  "$root/rtl/imd_neighbour_ref.sv"
  "$root/rtl/imd_neighbour_slots.sv"
  "$root/rtl/imd_neighbour.sv"
  "$root/rtl/imd_sram_256x32.sv"
  "$root/rtl/imd_sram_128x64.sv"
  "$root/rtl/imd_icg.sv"
)

# The kit's 256x32 model ORs each write into the old word, so the bench
# simulates its own plain model unless the project carries one.
models=("$root/models/ICGx1_ASAP7_75t_R.v" "$root/models/fakeram7_128x64.v")
if [ -f "$root/models/fakeram7_256x32.v" ]; then
  models+=("$root/models/fakeram7_256x32.v")
else
  cat > "$work/fakeram7_256x32.v" <<'EOF'
// 256x32 single-port SRAM for the unit testbench

module fakeram7_256x32 (
  output reg [31:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [31:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [31:0] memory [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
  end

endmodule
EOF
  models+=("$work/fakeram7_256x32.v")
fi

# Lint the RTL
echo "unit_neighbour: lint"
verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-LATCH --top-module imd_neighbour \
  "${rtl[@]}" "${models[@]}" 2>&1 | grep -E '^%(Warning|Error)' | grep -v "Exiting due" | sed 's/^/  /' || true

# Write the cases from the reference model
for case in single edges pictures reset chase builder; do
  echo "unit_neighbour: writing case $case"
  python3 "$root/tb/unit/imd_neighbour_cases.py" "$case" "$work/cases/$case" --seed 1 | sed 's/^/  /'
done

# Build the testbench
echo "unit_neighbour: building in $work"
verilator --binary --timing --assert -j 2 -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-LATCH \
  --top-module imd_neighbour_tb -Mdir "$work/obj" \
  "${rtl[@]}" "${models[@]}" "$root/tb/unit/imd_neighbour_tb.sv" > "$work/build.log" 2>&1 || {
  tail -n 40 "$work/build.log"
  exit 1
}

failed=0
echo "unit_neighbour: building the reference builder bench"
verilator --binary --timing --assert -j 2 -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
  --top-module imd_neighbour_ref_tb -Mdir "$work/ref_obj" \
  "$root/rtl/imd_pkg.sv" "$root/rtl/imd_neighbour_ref.sv" "$root/rtl/imd_neighbour_dc.sv" \
  "$root/tb/unit/imd_neighbour_ref_tb.sv" > "$work/ref_build.log" 2>&1 || {
  tail -n 40 "$work/ref_build.log"
  exit 1
}

# Run each case, with and without stalls
run() {
  local name="$1"
  shift
  echo "unit_neighbour: $name $*"
  if (cd "$root" && "$work/obj/Vimd_neighbour_tb" "$@") > "$work/$name.log" 2>&1 && grep -q '^PASS' "$work/$name.log"; then
    grep -E '^(PASS|recon_done|blk_valid|reset at|frontier|[0-9]+ reads)' "$work/$name.log" | sed 's/^/  /'
  else
    grep -m 20 -E '^(ERROR|FAIL|%)' "$work/$name.log" | sed 's/^/  /' || true
    echo "  see $work/$name.log"
    failed=1
  fi
}

echo "unit_neighbour: builder vectors"
if (cd "$root" && "$work/ref_obj/Vimd_neighbour_ref_tb" "+case=$work/cases/builder") > "$work/builder.log" 2>&1 \
   && grep -q '^PASS' "$work/builder.log"; then
  grep '^PASS' "$work/builder.log" | sed 's/^/  /'
else
  grep -m 20 -E '^(ERROR|FAIL|%)' "$work/builder.log" | sed 's/^/  /' || true
  failed=1
fi

run single "+case=$work/cases/single"
run edges "+case=$work/cases/edges"
run pictures "+case=$work/cases/pictures"
for seed in 1 2 3; do
  run "edges_stall_$seed" "+case=$work/cases/edges" +stall=1 "+seed=$seed"
done
run pictures_stall "+case=$work/cases/pictures" +stall=1 +seed=4
run reset "+case=$work/cases/reset"
run chase "+case=$work/cases/chase"
run chase_stall "+case=$work/cases/chase" +stall=1 +seed=6
run reset_stall "+case=$work/cases/reset" +stall=1 +seed=5

if [ "$failed" -ne 0 ]; then
  echo "unit_neighbour: FAIL"
  exit 1
fi
echo "unit_neighbour: PASS"
