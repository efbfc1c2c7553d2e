// Best three candidates of a block

module imd_search_rank
  import imd_pkg::NUM_CANDS, imd_pkg::COST_BITS;
#(
  parameter int LANES = imd_pkg::LANES,
  parameter int ROUNDS = (NUM_CANDS + LANES - 1) / LANES,
  parameter int COST_WIDTH = COST_BITS
) (
  input  logic                         clk,
  input  logic                         rst,

  input  logic                         in_valid,
  input  logic [1:0]                   in_slot,
  input  logic [4:0]                   in_round,
  input  logic [LANES-1:0]             in_lane_valid,
  input  logic [COST_WIDTH-1:0]        in_cost [LANES],

  output logic                         out_valid,
  output logic [1:0]                   out_slot,
  output logic [4:0]                   out_cand [3],
  output logic [COST_WIDTH-1:0]        out_cost [3]
);

  // A key orders by cost, and an empty lane sorts after every cost.
  localparam int KEY_BITS = COST_WIDTH + 1;

  typedef struct packed {
    logic [KEY_BITS-1:0] key;
    logic [4:0]          cand;
  } entry_t;

  // compare every pair of lanes
  logic                 compare_valid;
  logic [1:0]           compare_slot;
  logic [4:0]           compare_round;
  logic [KEY_BITS-1:0]  compare_key [LANES];
  logic [LANES-1:0]     beats [LANES];

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= in_valid;
    end
  end

  // Lane i beats lane j on equal cost when i < j, because its candidate index is smaller.
  always_ff @(posedge clk) begin
    compare_slot <= in_slot;
    compare_round <= in_round;
    for (int i = 0; i < LANES; i++) begin
      compare_key[i] <= {!in_lane_valid[i], in_cost[i]};
      for (int j = 0; j < LANES; j++) begin
        if (i < j) begin
          beats[i][j] <= {!in_lane_valid[i], in_cost[i]} <= {!in_lane_valid[j], in_cost[j]};
        end else if (i > j) begin
          beats[i][j] <= {!in_lane_valid[i], in_cost[i]} < {!in_lane_valid[j], in_cost[j]};
        end else begin
          beats[i][j] <= 1'b0;
        end
      end
    end
  end

  // pick the round's best three by the number of lanes that beat each
  logic          round_valid;
  logic [1:0]    round_slot;
  logic          round_first;
  logic          round_last;
  entry_t        round_best [3];

  entry_t        pick [3];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      pick[k] = '{key: {KEY_BITS{1'b1}}, cand: 5'd31};
      for (int i = 0; i < LANES; i++) begin
        int losses;
        losses = 0;
        for (int j = 0; j < LANES; j++) begin
          losses += int'(beats[j][i]);
        end
        if (losses == k) begin
          pick[k] = '{key: compare_key[i], cand: 5'(int'(compare_round) * LANES + i)};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    round_slot <= compare_slot;
    round_first <= compare_round == 5'd0;
    round_last <= compare_round == 5'(ROUNDS - 1);
    round_best <= pick;
  end

  // merge into the block's running three, earlier rounds winning ties
  entry_t        best [3];
  entry_t        merged [3];
  logic          take_best [3][3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        take_best[i][j] = !round_first && (best[i].key <= round_best[j].key);
      end
    end

    merged[0] = take_best[0][0] ? best[0] : round_best[0];

    if (take_best[0][0]) begin
      merged[1] = take_best[1][0] ? best[1] : round_best[0];
    end else begin
      merged[1] = take_best[0][1] ? best[0] : round_best[1];
    end

    if (take_best[0][0] && take_best[1][0]) begin
      merged[2] = take_best[2][0] ? best[2] : round_best[0];
    end else if (take_best[0][0] || take_best[0][1]) begin
      merged[2] = take_best[1][1] ? best[1] : round_best[1];
    end else begin
      merged[2] = take_best[0][2] ? best[0] : round_best[2];
    end
  end

  // With blocks interleaved between rounds, keep each slot's three and load the slot of the
  // round behind into best, so that the merge always sees its own block.
  if (LANES > 1) begin : g_slots
    entry_t saved [4][3];

    always_ff @(posedge clk) begin
      if (round_valid) begin
        saved[round_slot] <= merged;
      end
    end

    always_ff @(posedge clk) begin
      if (round_valid && round_slot == compare_slot) begin
        best <= merged;
      end else begin
        best <= saved[compare_slot];
      end
    end
  end else begin : g_one_slot
    always_ff @(posedge clk) begin
      if (round_valid) begin
        best <= merged;
      end
    end
  end

  // register the block result
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= round_valid && round_last;
    end
  end

  always_ff @(posedge clk) begin
    out_slot <= round_slot;
    for (int k = 0; k < 3; k++) begin
      out_cand[k] <= merged[k].cand;
      out_cost[k] <= merged[k].key[COST_WIDTH-1:0];
    end
  end

endmodule
