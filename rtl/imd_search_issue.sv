// Round issue to the search lanes

module imd_search_issue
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

  // The original read is issued so that its registered data meets the lane output.
  localparam int READ_DELAY = PRED_LATENCY - ORIG_LATENCY - 1;

  if (READ_DELAY < 0) begin : g_latency_check
    $error("imd_search_issue: PRED_LATENCY below %0d", ORIG_LATENCY + 1);
  end

  function automatic logic [2:0] last_tile(input logic [2:0] log2_size);
    return 3'((4'd1 << (log2_size - 3'd2)) - 4'd1);
  endfunction

  function automatic logic [7:0] morton(input logic [3:0] x, input logic [3:0] y);
    return {y[3], x[3], y[2], x[2], y[1], x[1], y[0], x[0]};
  endfunction

  // next block, waiting for the lanes
  logic        next_valid;
  logic [1:0]  next_slot;
  logic [3:0]  next_shape;
  logic [3:0]  next_bx;
  logic [3:0]  next_by;

  // block on the lanes and its next tile
  logic        current_valid;
  logic [1:0]  current_slot;
  logic [3:0]  current_shape;
  logic [3:0]  current_bx;
  logic [3:0]  current_by;
  logic [4:0]  current_round;
  logic [2:0]  current_x;
  logic [2:0]  current_y;
  logic [2:0]  current_x_last;
  logic [2:0]  current_y_last;

  // blocks accepted and not yet out of the result queue
  logic [2:0]  in_flight;

  logic        accept;
  logic        direct;

  assign accept = blk_valid && blk_ready;

  // Idle lanes take the first tile straight from the descriptor to shorten the neighbour loop.
  assign direct = accept && !current_valid;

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

  assign issue = current_valid || direct;
  assign slot = current_valid ? current_slot : blk_slot;
  assign shape = current_valid ? current_shape : blk_shape;
  assign bx = current_valid ? current_bx : blk_bx;
  assign by = current_valid ? current_by : blk_by;
  assign round = current_valid ? current_round : 5'd0;
  assign tile_x = current_valid ? current_x : 3'd0;
  assign tile_y = current_valid ? current_y : 3'd0;
  assign tile_x_last = current_valid ? current_x_last : last_tile(shape_log2w(blk_shape));
  assign tile_y_last = current_valid ? current_y_last : last_tile(shape_log2h(blk_shape));

  logic        round_first_tile;
  logic        round_last_tile;
  logic        last_round;
  logic        block_done;
  logic        load_next;
  logic        load_input;
  logic        hold_input;

  assign round_first_tile = (tile_x == 3'd0) && (tile_y == 3'd0);
  assign round_last_tile = (tile_x == tile_x_last) && (tile_y == tile_y_last);
  assign last_round = round == 5'(ROUNDS - 1);
  assign block_done = issue && round_last_tile && last_round;
  assign load_next = block_done && next_valid;
  assign load_input = block_done && !next_valid && accept;
  assign hold_input = accept && current_valid && !block_done;

  // step through tiles, rounds and blocks
  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
    end else if (block_done) begin
      current_valid <= load_next || load_input;
    end else if (issue) begin
      current_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (load_next || load_input) begin
      current_slot <= load_next ? next_slot : blk_slot;
      current_shape <= load_next ? next_shape : blk_shape;
      current_bx <= load_next ? next_bx : blk_bx;
      current_by <= load_next ? next_by : blk_by;
      current_round <= 5'd0;
      current_x <= 3'd0;
      current_y <= 3'd0;
      current_x_last <= last_tile(shape_log2w(load_next ? next_shape : blk_shape));
      current_y_last <= last_tile(shape_log2h(load_next ? next_shape : blk_shape));
    end else if (issue) begin
      current_slot <= slot;
      current_shape <= shape;
      current_bx <= bx;
      current_by <= by;
      current_x_last <= tile_x_last;
      current_y_last <= tile_y_last;
      if (tile_x != tile_x_last) begin
        current_round <= round;
        current_x <= tile_x + 3'd1;
        current_y <= tile_y;
      end else if (tile_y != tile_y_last) begin
        current_round <= round;
        current_x <= 3'd0;
        current_y <= tile_y + 3'd1;
      end else begin
        current_round <= round + 5'd1;
        current_x <= 3'd0;
        current_y <= 3'd0;
      end
    end
  end

  // hold a descriptor that arrives while the lanes are busy
  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
    end else if (hold_input) begin
      next_valid <= 1'b1;
    end else if (load_next) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_input) begin
      next_slot <= blk_slot;
      next_shape <= blk_shape;
      next_bx <= blk_bx;
      next_by <= blk_by;
    end
  end

  // count result credits and offer the next slot
  logic [2:0]  in_flight_next;
  logic        next_valid_next;

  assign in_flight_next = in_flight + 3'(accept) - 3'(result_free);
  assign next_valid_next = hold_input || (next_valid && !load_next);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= 3'd0;
      blk_ready <= 1'b0;
    end else begin
      in_flight <= in_flight_next;
      blk_ready <= !next_valid_next && (in_flight_next < 3'(RESULT_DEPTH));
    end
  end

  // A descriptor is offered only when the next-block register is empty.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(accept && next_valid)) else $error("imd_search_issue: descriptor taken over a waiting one");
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

  // The lane takes a tile's array REF_DELAY cycles after the tile. Delay the slot as a one-hot
  // select and pick the neighbour's stable array with it, so no copy of the array is registered.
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
