// Round issue with blocks interleaved

module imd_search_rounds
  import imd_pkg::SAMPLE_BITS, imd_pkg::REF_LEN, imd_pkg::NUM_CANDS, imd_pkg::ORIG_LATENCY;
  import imd_pkg::cand_mode, imd_pkg::shape_log2w, imd_pkg::shape_log2h;
#(
  parameter int LANES = imd_pkg::LANES,
  parameter int ROUNDS = (NUM_CANDS + LANES - 1) / LANES,
  parameter int PRED_LATENCY = 8,
  parameter int REF_DELAY = 3,
  parameter int RESULT_DEPTH = 4
) (
  input  logic                             clk,
  input  logic                             rst,

  input  logic                             blk_valid,
  output logic                             blk_ready,
  input  logic [1:0]                       blk_slot,
  input  logic [3:0]                       blk_shape,
  input  logic [3:0]                       blk_bx,
  input  logic [3:0]                       blk_by,
  input  logic                             blk_last,
  input  logic                             result_free,

  input  logic [REF_LEN*SAMPLE_BITS-1:0]   slot_ref [4],
  input  logic [SAMPLE_BITS-1:0]           slot_dc [4],

  output logic [LANES-1:0]                 lane_valid,
  output logic [6:0]                       lane_mode [LANES],
  output logic [REF_LEN*SAMPLE_BITS-1:0]   lane_ref,
  output logic [SAMPLE_BITS-1:0]           lane_dc,
  output logic [2:0]                       lane_log2w,
  output logic [2:0]                       lane_log2h,
  output logic [2:0]                       lane_tx,
  output logic [2:0]                       lane_ty,
  output logic [1:0]                       lane_slot,
  output logic [4:0]                       lane_round,
  output logic                             lane_first,
  output logic                             lane_last,

  output logic                             orig_rd_en,
  output logic [7:0]                       orig_rd_addr
);

  localparam int READ_DELAY = PRED_LATENCY - ORIG_LATENCY - 1;

  if (READ_DELAY < 0) begin : g_latency_check
    $error("imd_search_rounds: PRED_LATENCY below %0d", ORIG_LATENCY + 1);
  end

  function automatic logic [2:0] last_tile(input logic [2:0] log2_size);
    return 3'((4'd1 << (log2_size - 3'd2)) - 4'd1);
  endfunction

  function automatic logic [7:0] morton(input logic [3:0] x, input logic [3:0] y);
    return {y[3], x[3], y[2], x[2], y[1], x[1], y[0], x[0]};
  endfunction

  // waiting blocks, one entry for each reference slot
  logic [3:0]  held;
  logic [3:0]  held_shape [4];
  logic [3:0]  held_bx [4];
  logic [3:0]  held_by [4];
  logic [4:0]  held_round [4];
  logic [3:0]  held_last;
  logic [3:0]  older [4];

  // round on the lanes and its next tile
  logic        run_valid;
  logic [1:0]  run_slot;
  logic [3:0]  run_shape;
  logic [3:0]  run_bx;
  logic [3:0]  run_by;
  logic [4:0]  run_round;
  logic [2:0]  run_x;
  logic [2:0]  run_y;
  logic [2:0]  run_x_last;
  logic [2:0]  run_y_last;

  logic [2:0]  in_flight;
  logic        accept;

  assign accept = blk_valid && blk_ready;

  // Candidates for the next round: the four entries and the incoming descriptor (4). The smallest
  // shape goes first and the older block on equal shapes, so blocks of one shape keep their order.
  // The CTU's last block goes after every other, so that its result stays the CTU's last.
  logic [4:0]  candidate;
  logic [3:0]  cand_shape [5];
  logic        cand_last [5];
  logic [4:0]  wins;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      candidate[c] = held[c];
      cand_shape[c] = held_shape[c];
      cand_last[c] = held_last[c];
    end
    candidate[4] = accept;
    cand_shape[4] = blk_shape;
    cand_last[4] = blk_last;
  end

  function automatic logic goes_first(input int c, input int d);
    if (cand_last[c] != cand_last[d]) begin
      return !cand_last[c];
    end else if (cand_shape[c] != cand_shape[d]) begin
      return cand_shape[c] > cand_shape[d];
    end else if (c == 4 || d == 4) begin
      return d == 4;
    end else begin
      return older[d][c];
    end
  endfunction

  always_comb begin
    for (int c = 0; c < 5; c++) begin
      wins[c] = candidate[c];
      for (int d = 0; d < 5; d++) begin
        if (d != c && candidate[d] && !goes_first(c, d)) begin
          wins[c] = 1'b0;
        end
      end
    end
  end

  // pick the next round when no round is running
  logic        start;
  logic [1:0]  pick_slot;
  logic [3:0]  pick_shape;
  logic [3:0]  pick_bx;
  logic [3:0]  pick_by;
  logic [4:0]  pick_round;

  assign start = !run_valid && (candidate != '0);

  always_comb begin
    pick_slot = blk_slot;
    pick_shape = blk_shape;
    pick_bx = blk_bx;
    pick_by = blk_by;
    pick_round = 5'd0;
    for (int c = 0; c < 4; c++) begin
      if (wins[c]) begin
        pick_slot = 2'(c);
        pick_shape = held_shape[c];
        pick_bx = held_bx[c];
        pick_by = held_by[c];
        pick_round = held_round[c];
      end
    end
  end

  // tile issued this cycle
  logic        issue;
  logic [1:0]  slot;
  logic [3:0]  shape;
  logic [3:0]  bx;
  logic [3:0]  by;
  logic [4:0]  round;
  logic [2:0]  tile_x;
  logic [2:0]  tile_y;
  logic [2:0]  tile_x_last;
  logic [2:0]  tile_y_last;

  assign issue = run_valid || start;
  assign slot = run_valid ? run_slot : pick_slot;
  assign shape = run_valid ? run_shape : pick_shape;
  assign bx = run_valid ? run_bx : pick_bx;
  assign by = run_valid ? run_by : pick_by;
  assign round = run_valid ? run_round : pick_round;
  assign tile_x = run_valid ? run_x : 3'd0;
  assign tile_y = run_valid ? run_y : 3'd0;
  assign tile_x_last = run_valid ? run_x_last : last_tile(shape_log2w(pick_shape));
  assign tile_y_last = run_valid ? run_y_last : last_tile(shape_log2h(pick_shape));

  logic        round_first_tile;
  logic        round_last_tile;
  logic        round_end;

  assign round_first_tile = (tile_x == 3'd0) && (tile_y == 3'd0);
  assign round_last_tile = (tile_x == tile_x_last) && (tile_y == tile_y_last);
  assign round_end = issue && round_last_tile;

  // step through the tiles of the round
  always_ff @(posedge clk) begin
    if (rst) begin
      run_valid <= 1'b0;
    end else begin
      run_valid <= issue && !round_last_tile;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      run_slot <= slot;
      run_shape <= shape;
      run_bx <= bx;
      run_by <= by;
      run_round <= round;
      run_x_last <= tile_x_last;
      run_y_last <= tile_y_last;
      if (tile_x != tile_x_last) begin
        run_x <= tile_x + 3'd1;
        run_y <= tile_y;
      end else begin
        run_x <= 3'd0;
        run_y <= tile_y + 3'd1;
      end
    end
  end

  // enter new blocks, count their rounds and drop them after the last
  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
    end else begin
      if (accept) begin
        held[blk_slot] <= 1'b1;
      end
      if (round_end && round == 5'(ROUNDS - 1)) begin
        held[slot] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      held_shape[blk_slot] <= blk_shape;
      held_bx[blk_slot] <= blk_bx;
      held_by[blk_slot] <= blk_by;
      held_round[blk_slot] <= 5'd0;
      held_last[blk_slot] <= blk_last;
    end
    if (round_end) begin
      held_round[slot] <= round + 5'd1;
    end
  end

  // A new block is younger than every block held.
  always_ff @(posedge clk) begin
    if (accept) begin
      for (int c = 0; c < 4; c++) begin
        older[c][blk_slot] <= 1'b0;
      end
      older[blk_slot] <= held;
    end
  end

  // count result credits
  logic [2:0]  in_flight_next;

  assign in_flight_next = in_flight + 3'(accept) - 3'(result_free);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= 3'd0;
      blk_ready <= 1'b0;
    end else begin
      in_flight <= in_flight_next;
      blk_ready <= in_flight_next < 3'(RESULT_DEPTH);
    end
  end

  // The scheduler gives out a slot only after its block has left the search.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(accept && held[blk_slot])) else $error("imd_search_rounds: slot %0d taken twice", blk_slot);
    end
  end

  // register the lane inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        lane_valid[i] <= issue && (int'(round) * LANES + i < NUM_CANDS);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      lane_mode[i] <= cand_mode(5'(int'(round) * LANES + i));
    end
    lane_log2w <= shape_log2w(shape);
    lane_log2h <= shape_log2h(shape);
    lane_tx <= tile_x;
    lane_ty <= tile_y;
    lane_slot <= slot;
    lane_round <= round;
    lane_first <= round_first_tile;
    lane_last <= round_last_tile;
  end

  // select the slot's arrays REF_DELAY cycles after the tile
  logic [3:0] ref_select [REF_DELAY+1];

  always_ff @(posedge clk) begin
    ref_select[0] <= 4'd1 << slot;
    for (int s = 1; s <= REF_DELAY; s++) begin
      ref_select[s] <= ref_select[s-1];
    end
  end

  always_comb begin
    lane_ref = '0;
    lane_dc = '0;
    for (int i = 0; i < 4; i++) begin
      lane_ref |= slot_ref[i] & {REF_LEN*SAMPLE_BITS{ref_select[REF_DELAY][i]}};
      lane_dc |= slot_dc[i] & {SAMPLE_BITS{ref_select[REF_DELAY][i]}};
    end
  end

  // delay the original read to the lane latency
  logic        read_valid [READ_DELAY+1];
  logic [7:0]  read_addr [READ_DELAY+1];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s <= READ_DELAY; s++) begin
        read_valid[s] <= 1'b0;
      end
    end else begin
      read_valid[0] <= issue;
      for (int s = 1; s <= READ_DELAY; s++) begin
        read_valid[s] <= read_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    read_addr[0] <= morton(bx + 4'(tile_x), by + 4'(tile_y));
    for (int s = 1; s <= READ_DELAY; s++) begin
      read_addr[s] <= read_addr[s-1];
    end
  end

  assign orig_rd_en = read_valid[READ_DELAY];
  assign orig_rd_addr = read_addr[READ_DELAY];

endmodule
