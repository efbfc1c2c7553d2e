// Candidate search

module imd_search
  import imd_pkg::SAMPLE_BITS, imd_pkg::TILE_BITS, imd_pkg::REF_LEN, imd_pkg::NUM_CANDS;
  import imd_pkg::ORIG_LATENCY, imd_pkg::block_id_t;
#(
  parameter int LANES = imd_pkg::LANES,
  parameter int PRED_LATENCY = 11,
  parameter int REF_DELAY = 3
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             port_rst,

  input  logic                             blk_valid,
  output logic                             blk_ready,
  input  logic [1:0]                       blk_slot,
  input  block_id_t                        blk_id,
  input  logic [15:0]                      blk_lambda,
  input  logic                             blk_last,

  input  logic [REF_LEN*SAMPLE_BITS-1:0]   slot_ref [4],
  input  logic [SAMPLE_BITS-1:0]           slot_dc [4],
  input  logic [6:0]                       slot_mode_left [4],
  input  logic [6:0]                       slot_mode_above [4],

  output logic                             orig_rd_en,
  output logic [7:0]                       orig_rd_addr,
  input  logic [TILE_BITS-1:0]             orig_rd_data,

  output logic                             rank_valid,
  input  logic                             rank_ready,
  output logic [95:0]                      rank_data,
  output logic                             rank_last,
  output logic [17:0]                      rank_info,

  output logic                             res_valid,
  input  logic                             res_ready,
  output logic [1:0]                       res_slot,
  output block_id_t                        res_id,
  output logic [4:0]                       res_cand [3]
);

  localparam int ROUNDS = (NUM_CANDS + LANES - 1) / LANES;

  // Two blocks in flight keep two lanes nearly busy. More lanes finish small blocks faster
  // than their results drain, so they get four.
  localparam int RESULT_DEPTH = (LANES <= 2) ? 2 : 4;

  // A tile's SATD is at most 64 * 1023 / 2 = 32736, so a block of at most 32 tiles with its
  // mode-bit term (at most 28672) stays below 2^21 and never reaches the saturation at 2^25 - 1.
  localparam int COST_WIDTH = 21;

  // lane tag: slot, round, first and last tile of the round
  localparam int TAG_WIDTH = 9;

  logic accept;
  logic result_free;

  assign accept = blk_valid && blk_ready;

  // block table, one entry for each slot
  logic [15:0]  slot_lambda [4];
  block_id_t    slot_id [4];
  logic         slot_last [4];
  logic [24:0]  slot_list [4];

  logic         list_valid;
  logic [1:0]   list_slot;
  logic [24:0]  list;

  // Read the neighbour modes with the block's first array, REF_DELAY + 1 cycles
  // after the descriptor, because the slot is written only then.
  logic         modes_due [REF_DELAY+1];
  logic [1:0]   modes_slot [REF_DELAY+1];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s <= REF_DELAY; s++) begin
        modes_due[s] <= 1'b0;
      end
    end else begin
      modes_due[0] <= accept;
      for (int s = 1; s <= REF_DELAY; s++) begin
        modes_due[s] <= modes_due[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    modes_slot[0] <= blk_slot;
    for (int s = 1; s <= REF_DELAY; s++) begin
      modes_slot[s] <= modes_slot[s-1];
    end
  end

  imd_search_mode_bits u_mode_bits (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (modes_due[REF_DELAY]),
    .in_slot   (modes_slot[REF_DELAY]),
    .in_left   (slot_mode_left[modes_slot[REF_DELAY]]),
    .in_above  (slot_mode_above[modes_slot[REF_DELAY]]),
    .out_valid (list_valid),
    .out_slot  (list_slot),
    .out_list  (list)
  );

  always_ff @(posedge clk) begin
    if (accept) begin
      slot_lambda[blk_slot] <= blk_lambda;
      slot_id[blk_slot] <= blk_id;
      slot_last[blk_slot] <= blk_last;
    end
    if (list_valid) begin
      slot_list[list_slot] <= list;
    end
  end

  // rounds and tiles
  logic [LANES-1:0]                 lane_valid;
  logic [6:0]                       lane_mode [LANES];
  logic [REF_LEN*SAMPLE_BITS-1:0]   lane_ref;
  logic [SAMPLE_BITS-1:0]           lane_dc;
  logic [2:0]                       lane_log2w;
  logic [2:0]                       lane_log2h;
  logic [2:0]                       lane_tx;
  logic [2:0]                       lane_ty;
  logic [1:0]                       lane_slot;
  logic [4:0]                       lane_round;
  logic                             lane_first;
  logic                             lane_last;

  // One lane keeps a block on the lanes for all of its rounds. More lanes change blocks between
  // rounds, and the one-lane issue then stays idle.
  logic                             issue_blk_ready;
  logic                             issue_orig_rd_en;
  logic [7:0]                       issue_orig_rd_addr;

  imd_search_issue #(
    .LANES        (LANES),
    .ROUNDS       (ROUNDS),
    .PRED_LATENCY (PRED_LATENCY),
    .REF_DELAY    (REF_DELAY),
    .RESULT_DEPTH (RESULT_DEPTH)
  ) u_issue (
    .clk          (clk),
    .rst          (rst),
    .blk_valid    ((LANES == 1) && blk_valid),
    .blk_ready    (issue_blk_ready),
    .blk_slot     (blk_slot),
    .blk_shape    (blk_id.shape),
    .blk_bx       (blk_id.bx),
    .blk_by       (blk_id.by),
    .result_free  (result_free),
    .slot_ref     (slot_ref),
    .slot_dc      (slot_dc),
    .lane_valid   (lane_valid),
    .lane_mode    (lane_mode),
    .lane_ref     (lane_ref),
    .lane_dc      (lane_dc),
    .lane_log2w   (lane_log2w),
    .lane_log2h   (lane_log2h),
    .lane_tx      (lane_tx),
    .lane_ty      (lane_ty),
    .lane_slot    (lane_slot),
    .lane_round   (lane_round),
    .lane_first   (lane_first),
    .lane_last    (lane_last),
    .orig_rd_en   (issue_orig_rd_en),
    .orig_rd_addr (issue_orig_rd_addr)
  );

  logic                             rounds_blk_ready;
  logic [LANES-1:0]                 rounds_valid;
  logic [6:0]                       rounds_mode [LANES];
  logic [REF_LEN*SAMPLE_BITS-1:0]   rounds_ref;
  logic [SAMPLE_BITS-1:0]           rounds_dc;
  logic [2:0]                       rounds_log2w;
  logic [2:0]                       rounds_log2h;
  logic [2:0]                       rounds_tx;
  logic [2:0]                       rounds_ty;
  logic [1:0]                       rounds_slot;
  logic [4:0]                       rounds_round;
  logic                             rounds_first;
  logic                             rounds_last;
  logic                             rounds_orig_rd_en;
  logic [7:0]                       rounds_orig_rd_addr;

  if (LANES > 1) begin : g_rounds
    imd_search_rounds #(
      .LANES        (LANES),
      .ROUNDS       (ROUNDS),
      .PRED_LATENCY (PRED_LATENCY),
      .REF_DELAY    (REF_DELAY),
      .RESULT_DEPTH (RESULT_DEPTH)
    ) u_rounds (
      .clk          (clk),
      .rst          (rst),
      .blk_valid    (blk_valid),
      .blk_ready    (rounds_blk_ready),
      .blk_slot     (blk_slot),
      .blk_shape    (blk_id.shape),
      .blk_bx       (blk_id.bx),
      .blk_by       (blk_id.by),
      .blk_last     (blk_last),
      .result_free  (result_free),
      .slot_ref     (slot_ref),
      .slot_dc      (slot_dc),
      .lane_valid   (rounds_valid),
      .lane_mode    (rounds_mode),
      .lane_ref     (rounds_ref),
      .lane_dc      (rounds_dc),
      .lane_log2w   (rounds_log2w),
      .lane_log2h   (rounds_log2h),
      .lane_tx      (rounds_tx),
      .lane_ty      (rounds_ty),
      .lane_slot    (rounds_slot),
      .lane_round   (rounds_round),
      .lane_first   (rounds_first),
      .lane_last    (rounds_last),
      .orig_rd_en   (rounds_orig_rd_en),
      .orig_rd_addr (rounds_orig_rd_addr)
    );
  end else begin : g_no_rounds
    assign rounds_blk_ready = 1'b0;
    assign rounds_valid = '0;
    assign rounds_mode = '{default: '0};
    assign rounds_ref = '0;
    assign rounds_dc = '0;
    assign rounds_log2w = '0;
    assign rounds_log2h = '0;
    assign rounds_tx = '0;
    assign rounds_ty = '0;
    assign rounds_slot = '0;
    assign rounds_round = '0;
    assign rounds_first = 1'b0;
    assign rounds_last = 1'b0;
    assign rounds_orig_rd_en = 1'b0;
    assign rounds_orig_rd_addr = '0;
  end

  assign blk_ready = (LANES == 1) ? issue_blk_ready : rounds_blk_ready;
  assign orig_rd_en = (LANES == 1) ? issue_orig_rd_en : rounds_orig_rd_en;
  assign orig_rd_addr = (LANES == 1) ? issue_orig_rd_addr : rounds_orig_rd_addr;

  // prediction lanes, lane 0 carrying the tag for all
  logic [LANES-1:0]      pred_valid;
  logic [TILE_BITS-1:0]  pred_tile [LANES];
  logic [TAG_WIDTH-1:0]  pred_tag;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    localparam int WIDTH = (i == 0) ? TAG_WIDTH : 1;

    logic [WIDTH-1:0] tag_in;
    logic [WIDTH-1:0] tag_out;

    if (i == 0) begin : g_tag
      assign tag_in = (LANES == 1) ? {lane_slot, lane_round, lane_first, lane_last}
                                    : {rounds_slot, rounds_round, rounds_first, rounds_last};
      assign pred_tag = tag_out;
    end else begin : g_no_tag
      assign tag_in = '0;
    end

    imd_pred_lane #(
      .TAG_WIDTH    (WIDTH),
      .PRED_LATENCY (PRED_LATENCY),
      .REF_DELAY    (REF_DELAY)
    ) u_lane (
      .clk         (clk),
      .rst         (rst),
      .in_valid    ((LANES == 1) ? lane_valid[i] : rounds_valid[i]),
      .in_log2w    ((LANES == 1) ? lane_log2w : rounds_log2w),
      .in_log2h    ((LANES == 1) ? lane_log2h : rounds_log2h),
      .in_chroma   (1'b0),
      .in_mode     ((LANES == 1) ? lane_mode[i] : rounds_mode[i]),
      .in_tx       ((LANES == 1) ? lane_tx : rounds_tx),
      .in_ty       ((LANES == 1) ? lane_ty : rounds_ty),
      .in_tag      (tag_in),
      .in_ref      ((LANES == 1) ? lane_ref : rounds_ref),
      .in_dc       ((LANES == 1) ? lane_dc : rounds_dc),
      .out_valid   (pred_valid[i]),
      .out_pred    (pred_tile[i]),
      .out_tag     (tag_out)
    );
  end

  // register the original tile for all cost lanes
  logic [TILE_BITS-1:0]  orig_tile;
  logic [ORIG_LATENCY:0] orig_due;

  always_ff @(posedge clk) begin
    orig_tile <= orig_rd_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      orig_due <= '0;
    end else begin
      orig_due <= {orig_due[ORIG_LATENCY-1:0], orig_rd_en};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (orig_due[ORIG_LATENCY] == pred_valid[0])
        else $error("imd_search: lane latency differs from PRED_LATENCY %0d", PRED_LATENCY);
    end
  end

  // cost lanes
  logic [1:0]            cost_slot;
  logic [4:0]            cost_round;
  logic                  cost_first;
  logic                  cost_last;

  assign {cost_slot, cost_round, cost_first, cost_last} = pred_tag;

  logic [LANES-1:0]       cost_valid;
  logic [COST_WIDTH-1:0]  cost [LANES];
  logic [6:0]             cost_tag;

  // mode bits of a candidate, from the candidate indices of its block's MPM list
  function automatic logic [2:0] cand_bits(input logic [24:0] indices, input logic [4:0] cand);
    if (cand == 5'd0) begin
      return 3'd2;
    end else if (cand == indices[4:0]) begin
      return 3'd3;
    end else if (cand == indices[9:5]) begin
      return 3'd4;
    end else if (cand == indices[14:10]) begin
      return 3'd5;
    end else if (cand == indices[19:15] || cand == indices[24:20]) begin
      return 3'd6;
    end else if (cand <= 5'd3) begin
      // Outside the list only DC, 2 and 3 can have a remainder below 3.
      return 3'd6;
    end else begin
      return 3'd7;
    end
  endfunction

  // look up lambda and the mode bits over the two cycles before the cost lanes take them
  logic [1:0]   term_slot;
  logic [4:0]   term_round;
  logic [15:0]  term_lambda;
  logic [2:0]   term_bits [LANES];

  always_ff @(posedge clk) begin
    term_slot <= cost_slot;
    term_round <= cost_round;
    term_lambda <= slot_lambda[term_slot];
    for (int i = 0; i < LANES; i++) begin
      term_bits[i] <= cand_bits(slot_list[term_slot], 5'(int'(term_round) * LANES + i));
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_cost
    localparam int WIDTH = (i == 0) ? 7 : 1;

    logic [WIDTH-1:0] tag_in;
    logic [WIDTH-1:0] tag_out;

    if (i == 0) begin : g_tag
      assign tag_in = {cost_slot, cost_round};
      assign cost_tag = tag_out;
    end else begin : g_no_tag
      assign tag_in = '0;
    end

    imd_cost_lane #(
      .TAG_WIDTH  (WIDTH),
      .COST_WIDTH (COST_WIDTH)
    ) u_cost (
      .clk       (clk),
      .rst       (rst),
      .in_valid  (pred_valid[i]),
      .in_first  (cost_first),
      .in_last   (cost_last),
      .in_orig   (orig_tile),
      .in_pred   (pred_tile[i]),
      .in_tag    (tag_in),
      .in_lambda (term_lambda),
      .in_bits   (term_bits[i]),
      .out_valid (cost_valid[i]),
      .out_cost  (cost[i]),
      .out_tag   (tag_out)
    );
  end

  // best three of each block
  logic                   best_valid;
  logic [1:0]             best_slot;
  logic [4:0]             best_cand [3];
  logic [COST_WIDTH-1:0]  best_cost [3];

  imd_search_rank #(
    .LANES      (LANES),
    .ROUNDS     (ROUNDS),
    .COST_WIDTH (COST_WIDTH)
  ) u_rank (
    .clk           (clk),
    .rst           (rst),
    .in_valid      (cost_valid[0]),
    .in_slot       (cost_tag[6:5]),
    .in_round      (cost_tag[4:0]),
    .in_lane_valid (cost_valid),
    .in_cost       (cost),
    .out_valid     (best_valid),
    .out_slot      (best_slot),
    .out_cand      (best_cand),
    .out_cost      (best_cost)
  );

  // queue results for the rank port and the finalist unit
  imd_search_output #(
    .DEPTH      (RESULT_DEPTH),
    .COST_WIDTH (COST_WIDTH)
  ) u_output (
    .clk         (clk),
    .rst         (rst),
    .port_rst    (port_rst),
    .push_valid  (best_valid),
    .push_slot   (best_slot),
    .push_id     (slot_id[best_slot]),
    .push_last   (slot_last[best_slot]),
    .push_cand   (best_cand),
    .push_cost   (best_cost),
    .result_free (result_free),
    .rank_valid  (rank_valid),
    .rank_ready  (rank_ready),
    .rank_data   (rank_data),
    .rank_last   (rank_last),
    .rank_info   (rank_info),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_slot    (res_slot),
    .res_id      (res_id),
    .res_cand    (res_cand)
  );

endmodule
