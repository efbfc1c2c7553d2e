// Ranker bench

module imd_search_rank_tb #(
  parameter int LANES = imd_pkg::LANES
);

  import imd_pkg::*;
  import imd_unit_ref_pkg::*;

  localparam int ROUNDS = (NUM_CANDS + LANES - 1) / LANES;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = !clk;

  logic                   in_valid;
  logic [1:0]             in_slot;
  logic [4:0]             in_round;
  logic [LANES-1:0]       in_lane_valid;
  logic [COST_BITS-1:0]   in_cost [LANES];
  logic                   out_valid;
  logic [1:0]             out_slot;
  logic [4:0]             out_cand [3];
  logic [COST_BITS-1:0]   out_cost [3];

  imd_search_rank #(
    .LANES (LANES)
  ) dut (
    .clk           (clk),
    .rst           (rst),
    .in_valid      (in_valid),
    .in_slot       (in_slot),
    .in_round      (in_round),
    .in_lane_valid (in_lane_valid),
    .in_cost       (in_cost),
    .out_valid     (out_valid),
    .out_slot      (out_slot),
    .out_cand      (out_cand),
    .out_cost      (out_cost)
  );

  typedef struct {
    int          cand [3];
    int          cost [3];
    logic [1:0]  slot;
  } expect_t;

  expect_t expected [$];
  int      errors = 0;
  int      checked = 0;

  always @(posedge clk) begin
    if (!rst && out_valid) begin
      expect_t entry;
      entry = expected.pop_front();
      for (int k = 0; k < 3; k++) begin
        if (int'(out_cand[k]) != entry.cand[k] || int'(out_cost[k]) != entry.cost[k]) begin
          $error("block %0d rank %0d: candidate %0d cost %0d, expected %0d cost %0d", checked, k, out_cand[k],
                 out_cost[k], entry.cand[k], entry.cost[k]);
          errors++;
        end
      end
      if (out_slot != entry.slot) begin
        $error("block %0d: slot %0d, expected %0d", checked, out_slot, entry.slot);
        errors++;
      end
      checked++;
    end
  end

  // costs drawn from a small range, so that ties are common
  function automatic void draw_costs(input int range, output int cost [NUM_CANDS]);
    for (int c = 0; c < NUM_CANDS; c++) begin
      if (range == 0) begin
        cost[c] = 33554431 - ($urandom % 2);
      end else begin
        cost[c] = $urandom % range;
      end
    end
  endfunction

  function automatic int pick_range(input int n);
    case (n % 5)
      0: return 2;
      1: return 4;
      2: return 30;
      3: return 1 << 25;
      default: return 0;
    endcase
  endfunction

  task automatic drive_round(input logic [1:0] slot, input int r, input int cost [NUM_CANDS]);
    in_valid <= 1'b1;
    in_slot <= slot;
    in_round <= 5'(r);
    for (int i = 0; i < LANES; i++) begin
      int cand;
      cand = r * LANES + i;
      in_lane_valid[i] <= cand < NUM_CANDS;
      in_cost[i] <= (cand < NUM_CANDS) ? COST_BITS'(cost[cand]) : COST_BITS'($urandom);
    end
    @(posedge clk);
  endtask

  // one block with all of its rounds in a row
  task automatic send_block(input int range, input int gap_percent);
    int      cost [NUM_CANDS];
    expect_t entry;
    draw_costs(range, cost);
    best_three(cost, entry.cand);
    for (int k = 0; k < 3; k++) begin
      entry.cost[k] = cost[entry.cand[k]];
    end
    entry.slot = 2'($urandom);
    expected.push_back(entry);
    for (int r = 0; r < ROUNDS; r++) begin
      while (($urandom % 100) < gap_percent) begin
        in_valid <= 1'b0;
        @(posedge clk);
      end
      drive_round(entry.slot, r, cost);
    end
    in_valid <= 1'b0;
  endtask

  // Blocks in up to four slots, a round of a random slot at a time. A block's result is due in
  // the order that its last round goes in.
  task automatic send_interleaved(input int count, input int gap_percent);
    int cost [4][NUM_CANDS];
    int round [4];
    bit active [4];
    int started;
    int slots [$];
    started = 0;
    for (int s = 0; s < 4; s++) begin
      active[s] = 1'b0;
    end

    while (1) begin
      int s;

      // fill free slots now and then
      for (int f = 0; f < 4; f++) begin
        if (!active[f] && started < count && ($urandom % 3) != 0) begin
          draw_costs(pick_range(started), cost[f]);
          round[f] = 0;
          active[f] = 1'b1;
          started++;
        end
      end

      slots.delete();
      for (int f = 0; f < 4; f++) begin
        if (active[f]) begin
          slots.push_back(f);
        end
      end
      if (slots.size() == 0) begin
        if (started == count) begin
          break;
        end
        continue;
      end

      while (($urandom % 100) < gap_percent) begin
        in_valid <= 1'b0;
        @(posedge clk);
      end

      // send one round of a random slot
      s = slots[$urandom % slots.size()];
      if (round[s] == ROUNDS - 1) begin
        expect_t entry;
        best_three(cost[s], entry.cand);
        for (int k = 0; k < 3; k++) begin
          entry.cost[k] = cost[s][entry.cand[k]];
        end
        entry.slot = 2'(s);
        expected.push_back(entry);
        active[s] = 1'b0;
      end
      drive_round(2'(s), round[s], cost[s]);
      round[s]++;
    end
    in_valid <= 1'b0;
  endtask

  initial begin
    in_valid = 1'b0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);

    $display("imd_search_rank_tb: %0d lanes, %0d rounds a block", LANES, ROUNDS);
    for (int n = 0; n < 4000; n++) begin
      send_block(pick_range(n), (n % 2) ? 25 : 0);
    end
    repeat (4) @(posedge clk);
    $display("imd_search_rank_tb: %0d blocks one at a time", checked);

    // interleave slots from two lanes up
    if (LANES > 1) begin
      send_interleaved(2000, 0);
      send_interleaved(2000, 30);
      repeat (10) @(posedge clk);
      $display("imd_search_rank_tb: %0d blocks after interleaved rounds", checked);
    end

    repeat (10) @(posedge clk);
    if (expected.size() != 0) begin
      $error("%0d blocks without a result", expected.size());
      errors++;
    end
    if (errors == 0) begin
      $display("imd_search_rank_tb: PASS, %0d blocks", checked);
    end else begin
      $display("imd_search_rank_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
