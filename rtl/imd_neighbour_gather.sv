// Neighbour gather and reference builder

module imd_neighbour_gather
  import imd_pkg::*;
#(
  // cycles from build_ahead to build, at most
  parameter int BUILD_AHEAD = 4
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic [5:0]           ctu_x,
  input  logic [6:0]           ctu_y,
  input  logic [12:0]          width,
  input  logic [12:0]          height,
  input  logic                 ctu_end,
  output logic                 ctu_end_done,

  input  logic                 gather_valid,
  output logic                 gather_ready,
  input  block_id_t            gather_block,
  input  logic [1:0]           gather_slot,
  input  logic                 gather_last,

  output logic                 luma_read,
  output logic [7:0]           luma_read_address,
  input  logic [TILE_BITS-1:0] luma_read_data,
  output logic                 chroma_read,
  output logic [6:0]           chroma_read_address,
  input  logic [TILE_BITS+6:0] chroma_read_data,

  output logic                 luma_above_ce,
  output logic                 luma_above_we,
  output logic [7:0]           luma_above_address,
  output logic [TILE_BITS-1:0] luma_above_wdata,
  input  logic [TILE_BITS-1:0] luma_above_rdata,
  output logic                 chroma_above_ce,
  output logic                 chroma_above_we,
  output logic [7:0]           chroma_above_address,
  output logic [TILE_BITS-1:0] chroma_above_wdata,
  input  logic [TILE_BITS-1:0] chroma_above_rdata,

  input  logic                 mode_write,
  input  logic [3:0]           mode_shape,
  input  logic [1:0]           mode_quarter_x,
  input  logic [1:0]           mode_quarter_y,
  input  logic [6:0]           mode_value,

  output logic                 build_ahead,
  output logic                 build,
  output logic                 build_chroma,
  output logic [1:0]           build_slot,
  output block_id_t            build_block,
  output logic                 build_last,
  output logic [6:0]           build_mode_left,
  output logic [6:0]           build_mode_above,
  output sample_t              build_ref [REF_LEN],
  output sample_t              build_dc,
  output logic                 build_cb,
  output sample_t              build_chroma_ref [CREF_LEN],
  output sample_t              build_cb_dc,
  output sample_t              build_cr_dc
);

  typedef enum logic [1:0] {
    IDLE,
    GATHER,
    COPY
  } state_t;

  typedef enum logic [2:0] {
    LEFT,
    ABOVE,
    ABOVE_RIGHT,
    BELOW_LEFT,
    COPY_COLUMN
  } kind_t;

  typedef struct packed {
    logic       valid;
    kind_t      kind;
    logic [2:0] index;
  } frontier_op_t;

  typedef struct packed {
    logic       valid;
    logic       corner;
    logic       cr;
    logic [1:0] index;
  } line_op_t;

  localparam int MODE_LSB = TILE_BITS - 7;
  localparam logic [3:0] COPY_LAST = 4'd14;
  localparam logic [3:0] COPY_WRITE = 4'd10;

  state_t       state;
  logic [3:0]   phase;
  logic         copy_pending;
  logic         copy_pending_next;
  logic         accept;
  logic         ready_next;
  block_id_t    block;
  logic [1:0]   slot;
  logic         last;
  logic [3:0]   build_phase;
  logic [3:0]   fill_phase;
  logic         filling;
  logic [3:0]   next_phase;
  state_t       next_state;
  logic         building;
  logic         cb_turn;
  logic         started;

  // request decode, used in the accepting cycle
  logic [2:0]   request_log2w;
  logic [2:0]   request_log2h;
  logic [3:0]   request_width_units;
  logic [3:0]   request_height_units;
  logic         request_top;
  logic [2:0]   request_left_words;
  logic [2:0]   request_above_words;
  logic [2:0]   request_right_words;
  logic [2:0]   request_below_words;
  logic         request_wide_first;
  logic [7:0]   request_luma_address [4];
  logic [6:0]   request_chroma_address [4];
  frontier_op_t request_first_op;

  // read plan of the block in flight
  logic [2:0]   plan_left_words;
  logic [2:0]   plan_above_words;
  logic [2:0]   plan_right_words;
  logic [2:0]   plan_below_words;
  logic         plan_wide_first;
  logic [7:0]   segment_luma_address [4];
  logic [6:0]   segment_chroma_address [4];

  // issue side
  frontier_op_t frontier_op;
  line_op_t     luma_line_op;
  line_op_t     chroma_line_op;
  frontier_op_t next_op;
  logic [7:0]   next_luma_address;
  logic [6:0]   next_chroma_address;
  logic         next_chroma;
  frontier_op_t issue_op;
  logic [7:0]   issue_luma_address;
  logic [6:0]   issue_chroma_address;
  logic         issue_chroma;
  logic [7:0]   copy_luma_address;
  logic [7:0]   copy_chroma_address;
  logic         copy_write;
  logic [1:0]   copy_quarter;
  logic [1:0]   copy_write_quarter;

  // block context
  logic [2:0]   log2w;
  logic [2:0]   log2h;
  logic         wide32;
  logic         tall32;
  logic         square;
  logic         wide;
  logic         tall;
  logic         chroma;
  logic [3:0]   reads;
  logic [3:0]   last_top_read;
  logic [3:0]   last_dc_read;
  logic [3:0]   last_dc_read_no_left;
  logic [3:0]   samples_end;
  logic [3:0]   samples_end_sum;
  logic [3:0]   dc_end;
  logic [3:0]   dc_end_no_left;
  logic [3:0]   fill_start;
  logic [3:0]   fill_end;
  logic [3:0]   build_floor;
  logic         fill_needed;
  logic [3:0]   build_next;
  int           width_samples;
  int           height_samples;

  // registered block context
  logic [2:0]   block_log2w;
  logic [2:0]   block_log2h;
  logic [2:0]   block_chroma_log2w;
  logic [2:0]   block_chroma_log2h;
  logic         block_chroma;
  logic         block_wide32;
  logic         block_tall32;
  logic         block_square;
  logic         block_wide;
  logic         block_tall;

  // copies that split the fan-out of the builders and DC sums
  logic [2:0]   luma_ref_log2w;
  logic [2:0]   luma_ref_log2h;
  logic [3:0]   luma_ref_ok;
  logic [2:0]   chroma_ref_log2w;
  logic [2:0]   chroma_ref_log2h;
  logic [3:0]   chroma_ref_ok;
  logic [2:0]   dc_log2w;
  logic [2:0]   dc_log2h;
  logic [2:0]   dc_chroma_log2w;
  logic [2:0]   dc_chroma_log2h;
  logic [1:0]   luma_fill_ok;
  logic [1:0]   chroma_fill_ok;

  // pipeline of reads
  frontier_op_t luma_read_op;
  frontier_op_t luma_data_op;
  frontier_op_t luma_capture_op;
  frontier_op_t chroma_read_op;
  frontier_op_t chroma_data_op;
  frontier_op_t chroma_capture_op;
  line_op_t     luma_line_read_op;
  line_op_t     luma_line_data_op;
  line_op_t     luma_line_capture_op;
  line_op_t     chroma_line_read_op;
  line_op_t     chroma_line_data_op;
  line_op_t     chroma_line_capture_op;
  logic [TILE_BITS-1:0] luma_line_data;
  logic [TILE_BITS-1:0] chroma_line_data;

  // word buffers and their registered controls
  logic [15:0]          luma_left_next [4];
  logic [1:0]           luma_left_rotate_next [4];
  logic [15:0]          luma_top_next [4];
  logic [1:0]           luma_top_rotate_next [4];
  logic [15:0]          chroma_left_next [4];
  logic [1:0]           chroma_left_rotate_next [4];
  logic [15:0]          chroma_top_next [4];
  logic [1:0]           chroma_top_rotate_next [4];
  logic [15:0]          luma_left_mask [4];
  logic [1:0]           luma_left_rotate [4];
  logic [15:0]          luma_top_mask [4];
  logic [1:0]           luma_top_rotate [4];
  logic [15:0]          chroma_left_mask [4];
  logic [1:0]           chroma_left_rotate [4];
  logic [15:0]          chroma_top_mask [4];
  logic [1:0]           chroma_top_rotate [4];
  logic [15:0]          luma_left_first;
  logic [15:0]          luma_top_first;
  logic [1:0]           luma_left_halves [1:3];
  logic [1:0]           luma_top_halves [1:3];
  logic [15:0]          chroma_left_full [2];
  logic [15:0]          chroma_top_full [2];
  logic [1:0]           chroma_left_quarters [2];
  logic [1:0]           chroma_top_quarters [2];
  logic [15:0]          luma_top_line;
  logic [15:0]          chroma_top_line;
  logic [TILE_BITS-1:0] luma_top_word;
  logic [TILE_BITS-1:0] chroma_top_word;
  logic [TILE_BITS-1:0] luma_left_data [4];
  logic [TILE_BITS-1:0] luma_top_data [4];
  logic [TILE_BITS-1:0] chroma_left_data [4];
  logic [TILE_BITS-1:0] chroma_top_data [4];
  logic                 chroma_swap;
  sample_t              luma_left [64];
  sample_t              luma_top [64];
  sample_t              chroma_left [64];
  sample_t              chroma_top [64];

  // masks of the block in flight, decoded from its registered size and position
  logic [2:0]           mask_log2w;
  logic [2:0]           mask_log2h;
  logic [2:0]           mask_bx;
  logic                 mask_top;
  int                   mask_width;
  int                   mask_height;
  logic                 mask_tall32;
  logic                 mask_wide32;
  logic [3:0]           mask_luma_offset;
  logic [3:0]           mask_chroma_offset;
  logic [15:0]          left_mask;
  logic [15:0]          below_mask;
  logic [1:0]           below_rotate;
  logic [15:0]          above_mask;
  logic [15:0]          right_mask;
  logic [1:0]           right_rotate;
  logic [15:0]          line_first_mask;
  logic [15:0]          line_second_mask;
  logic [15:0]          chroma_low_mask;
  logic [15:0]          chroma_below_mask;
  logic [1:0]           chroma_below_rotate;
  logic [15:0]          chroma_above_mask;
  logic [15:0]          chroma_right_mask;
  logic [1:0]           chroma_right_rotate;
  logic [15:0]          chroma_line_first_mask;
  logic [15:0]          chroma_line_second_mask;
  logic [15:0]          dc_left_mask;
  logic [15:0]          dc_above_mask;
  logic [15:0]          dc_cb_left_mask;
  logic [15:0]          dc_cr_left_mask;
  logic [15:0]          dc_cb_above_mask;
  logic [15:0]          dc_cr_above_mask;
  logic [15:0]          chroma_dc_top_mask;
  logic [15:0]          chroma_dc_left_mask;

  // DC inputs, decided a cycle ahead of their data
  logic                 luma_dc_top_valid;
  logic                 luma_dc_top_second;
  logic                 luma_dc_left_valid;
  logic                 luma_dc_left_second;
  logic                 cb_dc_top_valid;
  logic                 cr_dc_top_valid;
  logic                 cb_dc_left_valid;
  logic                 cr_dc_left_valid;
  logic                 luma_dc_top_valid_next;
  logic                 luma_dc_top_second_next;
  logic                 luma_dc_left_valid_next;
  logic                 luma_dc_left_second_next;
  logic                 cb_dc_top_valid_next;
  logic                 cr_dc_top_valid_next;
  logic                 cb_dc_left_valid_next;
  logic                 cr_dc_left_valid_next;

  // availability and edges
  logic                 left_ok;
  logic                 below_left_ok;
  logic                 above_ok;
  logic                 corner_ok;
  logic [5:0]           above_right_count;
  sample_t              corner_luma;
  logic                 corner_below;
  logic                 corner_below_chroma;
  logic [3:0]           corner_below_shape;
  logic [3:0]           corner_below_by;
  sample_t              corner_below_luma;
  sample_t              corner_below_cb;
  sample_t              corner_below_cr;
  sample_t              corner_cb;
  sample_t              corner_cr;
  logic [8:0]           luma_right_end;
  logic [8:0]           chroma_right_end;
  logic [15:0]          luma_right_hit;
  logic                 luma_right_found;
  logic [63:0]          luma_fill_mask;
  logic [7:0]           chroma_right_hit;
  logic                 chroma_right_found;
  logic [31:0]          chroma_fill_mask;
  sample_t              luma_fill [2];
  sample_t              chroma_fill [2];
  sample_t              chroma_side_left [32];
  sample_t              chroma_side_top [32];
  sample_t              chroma_side_corner;
  logic [6:0]           table_mode_left;
  logic [6:0]           table_mode_above;
  logic [6:0]           word_mode_left;
  logic [6:0]           word_mode_above;

  function automatic logic [15:0] span_mask(input int low, input int high);
    logic [15:0] mask;
    for (int i = 0; i < 16; i++) begin
      mask[i] = i >= low && i < high;
    end
    return mask;
  endfunction

  function automatic logic [15:0] window_mask(input logic [3:0] offset, input logic first);
    logic [15:0] mask;
    for (int i = 0; i < 16; i++) begin
      mask[i] = (i + int'(offset) < 16) == first;
    end
    return mask;
  endfunction

  function automatic sample_t last_sample(input sample_t samples [64], input int base,
                                         input logic [2:0] log2size);
    case (log2size)
      3'd2: return samples[base + 3];
      3'd3: return samples[base + 7];
      3'd4: return samples[base + 15];
      default: return samples[base + 31];
    endcase
  endfunction

  // Step the sequencer
  assign accept = gather_valid && gather_ready;

  always_comb begin
    next_state = state;
    next_phase = phase;
    case (state)
      IDLE: begin
        if (accept) begin
          next_state = GATHER;
          next_phase = 4'd1;
        end else if (copy_pending) begin
          next_state = COPY;
          next_phase = 4'd0;
        end
      end
      GATHER: begin
        if (!building) begin
          next_phase = phase + 4'd1;
        end else if (accept) begin
          next_phase = 4'd1;
        end else begin
          next_state = IDLE;
          next_phase = 4'd0;
        end
      end
      default: begin
        if (phase == COPY_LAST) begin
          next_state = IDLE;
          next_phase = 4'd0;
        end else begin
          next_phase = phase + 4'd1;
        end
      end
    endcase
  end

  assign copy_pending_next = (copy_pending || ctu_end) && !(state == IDLE && !accept && copy_pending);
  assign ready_next = !copy_pending_next
                      && (next_state == IDLE || (next_state == GATHER && !accept && next_phase == build_phase));

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      phase <= 4'd0;
      copy_pending <= 1'b0;
      gather_ready <= 1'b0;
      ctu_end_done <= 1'b0;
      building <= 1'b0;
      cb_turn <= 1'b0;
      filling <= 1'b0;
      started <= 1'b0;
    end else begin
      state <= next_state;
      phase <= next_phase;
      copy_pending <= copy_pending_next;
      gather_ready <= ready_next;
      ctu_end_done <= state == COPY && phase == COPY_LAST;
      building <= next_state == GATHER && next_phase == build_phase;
      cb_turn <= next_state == GATHER && next_phase + 4'd1 == build_phase;
      filling <= next_state == GATHER && next_phase == fill_phase;
      started <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      block <= gather_block;
      slot <= gather_slot;
      last <= gather_last;
    end
  end

  // Decode the request
  assign request_log2w = shape_log2w(gather_block.shape);
  assign request_log2h = shape_log2h(gather_block.shape);
  assign request_width_units = 4'd1 << (request_log2w - 3'd2);
  assign request_height_units = 4'd1 << (request_log2h - 3'd2);
  assign request_top = gather_block.by == 4'd0;
  assign request_wide_first = request_log2w > request_log2h && !request_top;

  // Count words of each segment
  always_comb begin
    request_left_words = request_log2h == 3'd5 ? 3'd2 : 3'd1;
    request_above_words = request_top ? 3'd0 : (request_log2w == 3'd5 ? 3'd2 : 3'd1);
    if (request_top || 5'(gather_block.bx) + 5'(request_width_units) >= 5'd16) begin
      request_right_words = 3'd0;
    end else begin
      request_right_words = request_above_words;
    end
    if (5'(gather_block.by) + 5'(request_height_units) >= 5'd16) begin
      request_below_words = 3'd0;
    end else begin
      request_below_words = request_left_words;
    end
  end

  // Address the request's first reads: left, above, below-left at the top, above-right
  for (genvar k = 0; k < 4; k++) begin : g_request
    logic [3:0] position;
    logic [7:0] chroma_address;

    always_comb begin
      case (k)
        0: position = gather_block.by;
        1: position = gather_block.bx;
        2: position = request_height_units;
        default: position = gather_block.bx + request_width_units;
      endcase
    end

    imd_neighbour_address u_luma (
      .shape    (gather_block.shape),
      .position (position),
      .row      (k == 0 || k == 2),
      .second   (1'b0),
      .chroma   (1'b0),
      .address  (request_luma_address[k])
    );

    imd_neighbour_address u_chroma (
      .shape    (gather_block.shape),
      .position (position),
      .row      (k == 0 || k == 2),
      .second   (1'b0),
      .chroma   (1'b1),
      .address  (chroma_address)
    );

    assign request_chroma_address[k] = chroma_address[6:0];
  end

  // Keep the word counts
  always_ff @(posedge clk) begin
    if (accept) begin
      plan_left_words <= request_left_words;
      plan_above_words <= request_above_words;
      plan_right_words <= request_right_words;
      plan_below_words <= request_below_words;
      plan_wide_first <= request_wide_first;
    end
  end

  // Address each segment of the block
  for (genvar k = 0; k < 4; k++) begin : g_segment
    logic [3:0] position;
    logic [7:0] chroma_address;

    always_comb begin
      case (k)
        0: position = block.by;
        1: position = block.bx;
        2: position = block.bx + (4'd1 << (log2w - 3'd2));
        default: position = block.by + (4'd1 << (log2h - 3'd2));
      endcase
    end

    imd_neighbour_address u_luma (
      .shape    (block.shape),
      .position (position),
      .row      (k == 0 || k == 3),
      .second   (1'b0),
      .chroma   (1'b0),
      .address  (segment_luma_address[k])
    );

    imd_neighbour_address u_chroma (
      .shape    (block.shape),
      .position (position),
      .row      (k == 0 || k == 3),
      .second   (1'b0),
      .chroma   (1'b1),
      .address  (chroma_address)
    );

    assign segment_chroma_address[k] = chroma_address[6:0];
  end

  // Find the segment and word of a block's read. Reads go left, above,
  // above-right, below-left, but a wide block reads above and above-right
  // first, so that its DC words and the words that the fill needs come early.
  function automatic frontier_op_t plan_step(input logic [3:0] at, input logic [2:0] left_words,
                                             input logic [2:0] above_words, input logic [2:0] right_words,
                                             input logic [2:0] below_words, input logic wide_first);
    frontier_op_t op;
    logic [3:0]   left_start;
    logic [3:0]   above_start;
    logic [3:0]   right_start;
    logic [3:0]   below_start;
    if (wide_first) begin
      above_start = 4'd0;
      right_start = 4'(above_words);
      left_start = right_start + 4'(right_words);
    end else begin
      left_start = 4'd0;
      above_start = 4'(left_words);
      right_start = above_start + 4'(above_words);
    end
    below_start = 4'(left_words) + 4'(above_words) + 4'(right_words);
    op.valid = at < below_start + 4'(below_words);
    if (at >= below_start) begin
      op.kind = BELOW_LEFT;
      op.index = {2'd0, at != below_start};
    end else if (at >= left_start && at < left_start + 4'(left_words)) begin
      op.kind = LEFT;
      op.index = {2'd0, at != left_start};
    end else if (at >= right_start) begin
      op.kind = ABOVE_RIGHT;
      op.index = {2'd0, at != right_start};
    end else begin
      op.kind = ABOVE;
      op.index = {2'd0, at != above_start};
    end
    return op;
  endfunction

  always_comb begin
    request_first_op.valid = 1'b1;
    request_first_op.kind = request_wide_first ? ABOVE : LEFT;
    request_first_op.index = '0;
  end

  // Settle each later read a cycle ahead. The second read of a request is
  // picked directly from the request, to keep its path short: the second
  // half of a 32-sample first segment, above-right or left after the above
  // word of a wide block, above after the left word, or below-left at the top.
  always_comb begin
    if (accept) begin
      next_op.valid = 1'b1;
      next_op.index = '0;
      if (request_wide_first) begin
        if (request_log2w == 3'd5) begin
          next_op.kind = ABOVE;
          next_op.index = 3'd1;
          next_luma_address = request_luma_address[1] | 8'd1;
          next_chroma_address = request_chroma_address[1] | 7'd1;
        end else if (request_right_words != 3'd0) begin
          next_op.kind = ABOVE_RIGHT;
          next_luma_address = request_luma_address[3];
          next_chroma_address = request_chroma_address[3];
        end else begin
          next_op.kind = LEFT;
          next_luma_address = request_luma_address[0];
          next_chroma_address = request_chroma_address[0];
        end
      end else if (request_log2h == 3'd5) begin
        next_op.kind = LEFT;
        next_op.index = 3'd1;
        next_luma_address = request_luma_address[0] | 8'd1;
        next_chroma_address = request_chroma_address[0] | 7'd1;
      end else if (!request_top) begin
        next_op.kind = ABOVE;
        next_luma_address = request_luma_address[1];
        next_chroma_address = request_chroma_address[1];
      end else begin
        next_op.kind = BELOW_LEFT;
        next_luma_address = request_luma_address[2];
        next_chroma_address = request_chroma_address[2];
      end
      next_chroma = shape_has_chroma(gather_block.shape);
    end else begin
      next_op = plan_step(phase + 4'd1, plan_left_words, plan_above_words, plan_right_words, plan_below_words,
                          plan_wide_first);
      next_luma_address = segment_luma_address[next_op.kind[1:0]] | {7'd0, next_op.index[0]};
      next_chroma_address = segment_chroma_address[next_op.kind[1:0]] | {6'd0, next_op.index[0]};
      next_chroma = chroma;
    end
  end

  always_ff @(posedge clk) begin
    issue_op <= next_op;
    issue_luma_address <= next_luma_address;
    issue_chroma_address <= next_chroma_address;
    issue_chroma <= next_chroma;
  end

  imd_neighbour_address u_copy_luma (
    .shape    (4'd8),
    .position ({phase[2:0], 1'b0}),
    .row      (1'b0),
    .second   (phase[0]),
    .chroma   (1'b0),
    .address  (copy_luma_address)
  );

  imd_neighbour_address u_copy_chroma (
    .shape    (4'd8),
    .position ({phase[2:0], 1'b0}),
    .row      (1'b0),
    .second   (phase[0]),
    .chroma   (1'b1),
    .address  (copy_chroma_address)
  );

  always_comb begin
    frontier_op = '0;
    luma_line_op = '0;
    chroma_line_op = '0;
    luma_read_address = issue_luma_address;
    chroma_read_address = issue_chroma_address;
    chroma_read = 1'b0;
    if (state == COPY) begin
      frontier_op.valid = phase < 4'd8;
      frontier_op.kind = COPY_COLUMN;
      frontier_op.index = phase[2:0];
      luma_line_op.valid = phase == 4'd0;
      luma_line_op.corner = 1'b1;
      chroma_line_op.valid = phase < 4'd2;
      chroma_line_op.corner = 1'b1;
      chroma_line_op.cr = phase[0];
      luma_read_address = copy_luma_address;
      chroma_read_address = copy_chroma_address[6:0];
      chroma_read = frontier_op.valid;
    end else if (accept) begin
      frontier_op = request_first_op;
      luma_line_op.valid = request_top;
      chroma_line_op.valid = request_top && shape_has_chroma(gather_block.shape);
      luma_read_address = request_wide_first ? request_luma_address[1] : request_luma_address[0];
      chroma_read_address = request_wide_first ? request_chroma_address[1] : request_chroma_address[0];
      chroma_read = shape_has_chroma(gather_block.shape);
    end else if (state == GATHER) begin
      frontier_op = issue_op;
      luma_line_op.valid = block.by == 4'd0 && phase < (wide32 ? 4'd4 : 4'd2);
      luma_line_op.index = phase[1:0];
      chroma_line_op.valid = block.by == 4'd0 && chroma && phase < 4'd4;
      chroma_line_op.cr = phase[0];
      chroma_line_op.index = {1'b0, phase[1]};
      chroma_read = issue_op.valid && issue_chroma;
    end
  end

  assign luma_read = frontier_op.valid;

  // Drive the above line from registers
  assign copy_write = state == COPY && phase >= COPY_WRITE && phase < COPY_LAST;
  assign copy_write_quarter = 2'(phase - COPY_WRITE);

  always_ff @(posedge clk) begin
    if (rst) begin
      luma_above_ce <= 1'b0;
      luma_above_we <= 1'b0;
      chroma_above_ce <= 1'b0;
      chroma_above_we <= 1'b0;
    end else begin
      luma_above_ce <= luma_line_op.valid || copy_write;
      luma_above_we <= copy_write;
      chroma_above_ce <= chroma_line_op.valid || copy_write;
      chroma_above_we <= copy_write;
    end
    copy_quarter <= copy_write_quarter;
    if (copy_write) begin
      luma_above_address <= {ctu_x, copy_write_quarter};
      chroma_above_address <= {copy_write_quarter[1], ctu_x, copy_write_quarter[0]};
    end else if (state == COPY) begin
      luma_above_address <= {ctu_x, 2'd3};
      chroma_above_address <= {chroma_line_op.cr, ctu_x, 1'b1};
    end else if (accept) begin
      luma_above_address <= {ctu_x, gather_block.bx[3:2]};
      chroma_above_address <= {1'b0, ctu_x, gather_block.bx[3]};
    end else begin
      luma_above_address <= {ctu_x, block.bx[3:2]} + {6'd0, luma_line_op.index};
      chroma_above_address <= {chroma_line_op.cr, {ctu_x, block.bx[3]} + {5'd0, chroma_line_op.index}};
    end
  end

  // Assemble the bottom row to copy
  always_comb begin
    luma_above_wdata = '0;
    chroma_above_wdata = '0;
    for (int q = 0; q < 4; q++) begin
      if (copy_quarter == 2'(q)) begin
        for (int j = 0; j < 8; j++) begin
          luma_above_wdata[10 * j +: 10] = luma_top[16 * q + j];
          luma_above_wdata[10 * (8 + j) +: 10] = luma_left[16 * q + j];
        end
        for (int m = 0; m < 4; m++) begin
          for (int i = 0; i < 4; i++) begin
            if (q % 2 == 0) begin
              chroma_above_wdata[10 * (4 * m + i) +: 10] = chroma_top[16 * m + 8 * (q / 2) + i];
            end else begin
              chroma_above_wdata[10 * (4 * m + i) +: 10] = chroma_left[16 * m + 8 * (q / 2) + i];
            end
          end
        end
      end
    end
  end

  // Carry reads to their data
  always_ff @(posedge clk) begin
    if (rst) begin
      luma_read_op <= '0;
      luma_data_op <= '0;
      luma_capture_op <= '0;
      chroma_read_op <= '0;
      chroma_data_op <= '0;
      chroma_capture_op <= '0;
      luma_line_read_op <= '0;
      luma_line_data_op <= '0;
      luma_line_capture_op <= '0;
      chroma_line_read_op <= '0;
      chroma_line_data_op <= '0;
      chroma_line_capture_op <= '0;
    end else begin
      luma_read_op <= frontier_op;
      luma_data_op <= luma_read_op;
      luma_capture_op <= luma_data_op;
      chroma_read_op <= frontier_op;
      chroma_read_op.valid <= chroma_read;
      chroma_data_op <= chroma_read_op;
      chroma_capture_op <= chroma_data_op;
      luma_line_read_op <= luma_line_op;
      luma_line_data_op <= luma_line_read_op;
      luma_line_capture_op <= luma_line_data_op;
      chroma_line_read_op <= chroma_line_op;
      chroma_line_data_op <= chroma_line_read_op;
      chroma_line_capture_op <= chroma_line_data_op;
    end
  end

  always_ff @(posedge clk) begin
    luma_line_data <= luma_above_rdata;
    chroma_line_data <= chroma_above_rdata;
  end

  // Decode the block in flight
  assign log2w = shape_log2w(block.shape);
  assign log2h = shape_log2h(block.shape);
  assign wide32 = log2w == 3'd5;
  assign tall32 = log2h == 3'd5;
  assign square = log2w == log2h;
  assign wide = log2w > log2h;
  assign tall = log2w < log2h;
  assign chroma = shape_has_chroma(block.shape);
  assign width_samples = 1 << log2w;
  assign height_samples = 1 << log2h;
  assign reads = 4'(plan_left_words) + 4'(plan_above_words) + 4'(plan_right_words) + 4'(plan_below_words);

  // Register the decode for the data path
  always_ff @(posedge clk) begin
    block_log2w <= log2w;
    block_log2h <= log2h;
    block_chroma_log2w <= log2w - 3'd1;
    block_chroma_log2h <= log2h - 3'd1;
    block_chroma <= chroma;
    block_wide32 <= wide32;
    block_tall32 <= tall32;
    block_square <= square;
    block_wide <= wide;
    block_tall <= tall;
  end

  // Copy sizes and flags for each wide consumer
  always_ff @(posedge clk) begin
    luma_ref_log2w <= block_log2w;
    luma_ref_log2h <= block_log2h;
    luma_ref_ok <= {left_ok, below_left_ok, above_ok, corner_ok};
    chroma_ref_log2w <= block_chroma_log2w;
    chroma_ref_log2h <= block_chroma_log2h;
    chroma_ref_ok <= {left_ok, below_left_ok, above_ok, corner_ok};
    dc_log2w <= log2w;
    dc_log2h <= log2h;
    dc_chroma_log2w <= log2w - 3'd1;
    dc_chroma_log2h <= log2h - 3'd1;
    luma_fill_ok <= {left_ok, above_ok};
    chroma_fill_ok <= {left_ok, above_ok};
  end

  // Space the build after the reads, the fill and the DC sums. A word is in
  // the buffers four cycles after its read, and the DC of a word six cycles
  // after its read. The fill needs the words above the block a cycle before
  // the build, or before the Cb turn.
  always_comb begin
    if (block.by == 4'd0) begin
      samples_end = ((block_wide32 || block_chroma) && reads < 4'd4) ? 4'd4
                    : (reads < 4'd2 ? 4'd2 : reads);
      last_top_read = (block_wide32 || block_chroma) ? 4'd3 : 4'd1;
      last_dc_read = (block_wide32 || block_chroma) ? 4'd1 : 4'(plan_left_words) - 4'd1;
      last_dc_read_no_left = last_dc_read;
    end else begin
      samples_end = reads;
      if (plan_wide_first) begin
        last_top_read = 4'(plan_above_words) + 4'(plan_right_words) - 4'd1;
      end else begin
        last_top_read = 4'(plan_left_words) + 4'(plan_above_words) + 4'(plan_right_words) - 4'd1;
      end
      last_dc_read_no_left = 4'(plan_left_words) + 4'(plan_above_words) - 4'd1;
      if (block_wide) begin
        last_dc_read = 4'(plan_above_words) - 4'd1;
      end else if (block_tall) begin
        last_dc_read = 4'(plan_left_words) - 4'd1;
      end else begin
        last_dc_read = last_dc_read_no_left;
      end
    end
  end

  // Settle the fill cycle, then the build cycle once availability is in. A
  // tall block without a left neighbour takes its DC from the above word.
  // The fill is empty unless above-right samples are missing. Both cycles
  // are cleared at the request, so the last block's values never match.
  always_ff @(posedge clk) begin
    samples_end_sum <= samples_end + (block_chroma ? 4'd4 : 4'd3);
    dc_end <= last_dc_read + 4'd6;
    dc_end_no_left <= last_dc_read_no_left + 4'd6;
    fill_start <= last_top_read < 4'd1 ? 4'd5 : last_top_read + 4'd4;
    build_floor <= block_chroma ? 4'd7 : 4'd6;
  end

  assign fill_needed = 7'(above_right_count) < (7'd1 << block_log2w);
  assign fill_end = fill_phase + (block_chroma ? 4'd2 : 4'd1);

  always_comb begin
    build_next = samples_end_sum;
    if (build_next < build_floor) begin
      build_next = build_floor;
    end
    if (left_ok && build_next < dc_end) begin
      build_next = dc_end;
    end
    if (!left_ok && build_next < dc_end_no_left) begin
      build_next = dc_end_no_left;
    end
    if (fill_needed && build_next < fill_end) begin
      build_next = fill_end;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || accept) begin
      build_phase <= 4'd15;
      fill_phase <= 4'd15;
    end else if (state == GATHER && phase == 4'd3) begin
      fill_phase <= fill_start;
    end else if (state == GATHER && phase == 4'd4) begin
      build_phase <= build_next;
    end
  end

  // Announce the build BUILD_AHEAD cycles ahead. The build cycle is known from
  // phase 4, so a nearer build is announced at phase 4.
  always_comb begin
    if (state != GATHER || phase < 4'd4) begin
      build_ahead = 1'b0;
    end else if (phase == 4'd4) begin
      build_ahead = build_next <= 4'd4 + 4'(BUILD_AHEAD);
    end else begin
      build_ahead = phase + 4'(BUILD_AHEAD) == build_phase;
    end
  end

  // Decode the above-right fill
  assign luma_right_end = (9'd1 << block_log2w) + 9'(above_right_count);
  assign chroma_right_end = (9'd1 << block_chroma_log2w) + 9'(above_right_count >> 1);

  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      luma_right_hit[k] <= above_right_count != 6'd0 && luma_right_end == 9'(4 * k + 4);
    end
    luma_right_found <= above_right_count != 6'd0 && luma_right_end[1:0] == 2'd0 && luma_right_end <= 9'd64;
    for (int x = 0; x < 64; x++) begin
      luma_fill_mask[x] <= 9'(x) >= (9'd1 << block_log2w) && 9'(x) < (9'd2 << block_log2w)
                           && 9'(x) >= luma_right_end;
    end
    for (int k = 0; k < 8; k++) begin
      chroma_right_hit[k] <= above_right_count[5:1] != 5'd0 && chroma_right_end == 9'(4 * k + 4);
    end
    chroma_right_found <= above_right_count[5:1] != 5'd0 && chroma_right_end[1:0] == 2'd0
                          && chroma_right_end <= 9'd32;
    for (int x = 0; x < 32; x++) begin
      chroma_fill_mask[x] <= 9'(x) >= (9'd1 << block_chroma_log2w) && 9'(x) < (9'd2 << block_chroma_log2w)
                             && 9'(x) >= chroma_right_end;
    end
  end

  // Fill the missing above-right samples of a half with the last one there, or with
  // the last sample above when there is none.
  function automatic sample_t fill_value(input sample_t top [64], input int base, input int side,
                                         input sample_t left_first,
                                         input logic [2:0] log2size, input logic [15:0] hit, input logic found,
                                         input logic has_left, input logic has_above);
    sample_t picked;
    sample_t last_above;
    picked = '0;
    for (int k = 0; k < 16; k++) begin
      if (base + 4 * k + 3 < 64) begin
        picked = picked | (hit[k] ? top[base + 4 * k + 3] : sample_t'(0));
      end
    end
    case (log2size)
      3'd2: last_above = top[base + 3];
      3'd3: last_above = top[base + 7];
      3'd4: last_above = top[base + 15];
      3'd5: last_above = top[base + 31];
      3'd6: last_above = side > 63 ? top[base + 63] : top[base];
      default: last_above = top[base];
    endcase
    if (!has_above) begin
      last_above = has_left ? left_first : sample_t'(512);
    end
    return found ? picked : last_above;
  endfunction

  always_comb begin
    luma_fill[0] = fill_value(luma_top, 0, 64, luma_left[0], block_log2w, luma_right_hit, luma_right_found,
                              luma_fill_ok[1], luma_fill_ok[0]);
    luma_fill[1] = luma_fill[0];
    chroma_fill[0] = fill_value(chroma_top, 0, 32, chroma_left[0], block_chroma_log2w, {8'd0, chroma_right_hit},
                                chroma_right_found, chroma_fill_ok[1], chroma_fill_ok[0]);
    chroma_fill[1] = fill_value(chroma_top, 32, 32, chroma_left[32], block_chroma_log2w, {8'd0, chroma_right_hit},
                                chroma_right_found, chroma_fill_ok[1], chroma_fill_ok[0]);
  end

  // Register the block's size and position, and decode the masks after these registers. Most mask bits
  // are equal or constant, and synthesis keeps every register of the RTL, so whole masks would cost a
  // register a bit.
  always_ff @(posedge clk) begin
    mask_log2w <= log2w;
    mask_log2h <= log2h;
    mask_bx <= block.bx[2:0];
    mask_top <= block.by == 4'd0;
    below_rotate <= 2'((16 - height_samples) / 4);
    right_rotate <= 2'((16 - width_samples) / 4);
    chroma_below_rotate <= 2'((16 - height_samples / 2) / 4);
    chroma_right_rotate <= 2'((16 - width_samples / 2) / 4);
  end

  assign mask_width = 1 << mask_log2w;
  assign mask_height = 1 << mask_log2h;
  assign mask_tall32 = mask_log2h == 3'd5;
  assign mask_wide32 = mask_log2w == 3'd5;
  assign mask_luma_offset = {mask_bx[1:0], 2'b00};
  assign mask_chroma_offset = {mask_bx[2:1], 2'b00};

  // Decode the block's masks
  always_comb begin
    left_mask = span_mask(0, mask_height);
    below_mask = span_mask(mask_height, 2 * mask_height);
    above_mask = span_mask(0, mask_width);
    right_mask = span_mask(mask_width, 2 * mask_width);
    line_first_mask = window_mask(mask_luma_offset, 1'b1);
    line_second_mask = window_mask(mask_luma_offset, 1'b0);
    dc_left_mask = mask_log2h >= 3'd4 ? 16'hffff : span_mask(0, mask_height);
    dc_cb_left_mask = mask_tall32 ? 16'hffff : span_mask(0, mask_height / 2);
    dc_cr_left_mask = mask_tall32 ? 16'hffff : span_mask(8, 8 + mask_height / 2);
    chroma_low_mask = span_mask(0, mask_height / 2);
    chroma_below_mask = span_mask(mask_height / 2, mask_height);
    chroma_above_mask = span_mask(0, mask_width / 2);
    chroma_right_mask = span_mask(mask_width / 2, mask_width);
    chroma_line_first_mask = window_mask(mask_chroma_offset, 1'b1);
    chroma_line_second_mask = window_mask(mask_chroma_offset, 1'b0);
  end

  // A top block takes its above samples from the above line, at the block's offset in the word.
  always_comb begin
    if (mask_log2w >= 3'd4) begin
      dc_above_mask = 16'hffff;
    end else if (mask_top) begin
      dc_above_mask = span_mask(int'(mask_luma_offset), int'(mask_luma_offset) + mask_width);
    end else begin
      dc_above_mask = span_mask(0, mask_width);
    end
    if (mask_wide32) begin
      dc_cb_above_mask = 16'hffff;
      dc_cr_above_mask = 16'hffff;
    end else if (mask_top) begin
      dc_cb_above_mask = span_mask(int'(mask_chroma_offset), int'(mask_chroma_offset) + mask_width / 2);
      dc_cr_above_mask = span_mask(int'(mask_chroma_offset), int'(mask_chroma_offset) + mask_width / 2);
    end else begin
      dc_cb_above_mask = span_mask(0, mask_width / 2);
      dc_cr_above_mask = span_mask(8, 8 + mask_width / 2);
    end
  end

  // Place words, a cycle ahead of their data
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      luma_left_next[w] = '0;
      luma_left_rotate_next[w] = '0;
      luma_top_next[w] = '0;
      luma_top_rotate_next[w] = '0;
      chroma_left_next[w] = '0;
      chroma_left_rotate_next[w] = '0;
      chroma_top_next[w] = '0;
      chroma_top_rotate_next[w] = '0;
    end

    // luma frontier
    if (luma_data_op.valid) begin
      case (luma_data_op.kind)
        LEFT: begin
          if (block_log2h >= 3'd4) begin
            luma_left_next[luma_data_op.index[1:0]] = '1;
          end else begin
            luma_left_next[0] = left_mask;
          end
        end
        BELOW_LEFT: begin
          if (block_log2h >= 3'd4) begin
            luma_left_next[(block_tall32 ? 2'd2 : 2'd1) + luma_data_op.index[1:0]] = '1;
          end else begin
            luma_left_next[0] = below_mask;
            luma_left_rotate_next[0] = below_rotate;
          end
        end
        ABOVE: begin
          if (block_log2w >= 3'd4) begin
            luma_top_next[luma_data_op.index[1:0]] = '1;
          end else begin
            luma_top_next[0] = above_mask;
          end
        end
        ABOVE_RIGHT: begin
          if (block_log2w >= 3'd4) begin
            luma_top_next[(block_wide32 ? 2'd2 : 2'd1) + luma_data_op.index[1:0]] = '1;
          end else begin
            luma_top_next[0] = right_mask;
            luma_top_rotate_next[0] = right_rotate;
          end
        end
        default: begin
          // copy: even columns on top, odd ones left
          if (luma_data_op.index[0]) begin
            luma_left_next[luma_data_op.index[2:1]] = 16'h00ff;
          end else begin
            luma_top_next[luma_data_op.index[2:1]] = 16'h00ff;
          end
        end
      endcase
    end

    // luma above line
    if (luma_line_data_op.valid && !luma_line_data_op.corner) begin
      if (block_log2w >= 3'd4) begin
        luma_top_next[luma_line_data_op.index] = '1;
      end else begin
        luma_top_next[0] = luma_line_data_op.index == 2'd0 ? line_first_mask : line_second_mask;
        luma_top_rotate_next[0] = block.bx[1:0];
      end
    end

    // chroma frontier, Cb in words 0 and 1, Cr in 2 and 3
    if (chroma_data_op.valid) begin
      case (chroma_data_op.kind)
        LEFT: begin
          if (block_tall32) begin
            chroma_left_next[{chroma_data_op.index[0], 1'b0}] = '1;
          end else begin
            chroma_left_next[0] = chroma_low_mask;
            chroma_left_next[2] = chroma_low_mask;
            chroma_left_rotate_next[2] = 2'd2;
          end
        end
        BELOW_LEFT: begin
          if (block_tall32) begin
            chroma_left_next[{chroma_data_op.index[0], 1'b1}] = '1;
          end else begin
            chroma_left_next[0] = chroma_below_mask;
            chroma_left_rotate_next[0] = chroma_below_rotate;
            chroma_left_next[2] = chroma_below_mask;
            chroma_left_rotate_next[2] = chroma_below_rotate + 2'd2;
          end
        end
        ABOVE: begin
          if (block_wide32) begin
            chroma_top_next[{chroma_data_op.index[0], 1'b0}] = '1;
          end else begin
            chroma_top_next[0] = chroma_above_mask;
            chroma_top_next[2] = chroma_above_mask;
            chroma_top_rotate_next[2] = 2'd2;
          end
        end
        ABOVE_RIGHT: begin
          if (block_wide32) begin
            chroma_top_next[{chroma_data_op.index[0], 1'b1}] = '1;
          end else begin
            chroma_top_next[0] = chroma_right_mask;
            chroma_top_rotate_next[0] = chroma_right_rotate;
            chroma_top_next[2] = chroma_right_mask;
            chroma_top_rotate_next[2] = chroma_right_rotate + 2'd2;
          end
        end
        default: begin
          // copy: columns 0 to 3 on top, 4 to 7 left
          if (chroma_data_op.index[2]) begin
            chroma_left_next[chroma_data_op.index[1:0]] = 16'h0f0f;
          end else begin
            chroma_top_next[chroma_data_op.index[1:0]] = 16'h0f0f;
          end
        end
      endcase
    end

    // chroma above line
    if (chroma_line_data_op.valid && !chroma_line_data_op.corner) begin
      if (block_wide32) begin
        chroma_top_next[{chroma_line_data_op.cr, chroma_line_data_op.index[0]}] = '1;
      end else begin
        chroma_top_next[{chroma_line_data_op.cr, 1'b0}] = chroma_line_data_op.index == 2'd0
                                                          ? chroma_line_first_mask : chroma_line_second_mask;
        chroma_top_rotate_next[{chroma_line_data_op.cr, 1'b0}] = block.bx[2:1];
      end
    end
  end

  // Register the word masks. Luma words 1 to 3 take a whole word or the copy's low half, and chroma
  // words 1 and 3 a whole word or the copy's pattern, so two bits hold each of their masks. The masks
  // need no reset of their own, since the read pipeline's reset clears them.
  always_ff @(posedge clk) begin
    luma_left_first <= luma_left_next[0];
    luma_top_first <= luma_top_next[0];
    for (int w = 1; w < 4; w++) begin
      luma_left_halves[w] <= {luma_left_next[w][8], luma_left_next[w][0]};
      luma_top_halves[w] <= {luma_top_next[w][8], luma_top_next[w][0]};
    end
    for (int h = 0; h < 2; h++) begin
      chroma_left_full[h] <= chroma_left_next[2 * h];
      chroma_top_full[h] <= chroma_top_next[2 * h];
      chroma_left_quarters[h] <= {chroma_left_next[2 * h + 1][4], chroma_left_next[2 * h + 1][0]};
      chroma_top_quarters[h] <= {chroma_top_next[2 * h + 1][4], chroma_top_next[2 * h + 1][0]};
    end
    luma_left_rotate <= luma_left_rotate_next;
    luma_top_rotate <= luma_top_rotate_next;
    chroma_left_rotate <= chroma_left_rotate_next;
    chroma_top_rotate <= chroma_top_rotate_next;
    luma_top_line <= {16{luma_line_data_op.valid && !luma_line_data_op.corner}};
    chroma_top_line <= {16{chroma_line_data_op.valid && !chroma_line_data_op.corner}};
  end

  // Expand the word masks
  always_comb begin
    luma_left_mask[0] = luma_left_first;
    luma_top_mask[0] = luma_top_first;
    for (int h = 0; h < 2; h++) begin
      chroma_left_mask[2 * h] = chroma_left_full[h];
      chroma_top_mask[2 * h] = chroma_top_full[h];
    end
    for (int w = 1; w < 4; w++) begin
      luma_left_mask[w] = {{8{luma_left_halves[w][1]}}, {8{luma_left_halves[w][0]}}};
      luma_top_mask[w] = {{8{luma_top_halves[w][1]}}, {8{luma_top_halves[w][0]}}};
    end
    for (int h = 0; h < 2; h++) begin
      chroma_left_mask[2 * h + 1] = {2{{4{chroma_left_quarters[h][1]}}, {4{chroma_left_quarters[h][0]}}}};
      chroma_top_mask[2 * h + 1] = {2{{4{chroma_top_quarters[h][1]}}, {4{chroma_top_quarters[h][0]}}}};
    end
  end

  // Capture words. Each sample has its own copy of the line select, to keep the fan-out at ten.
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      luma_top_word[10 * j +: 10] = luma_top_line[j] ? luma_line_data[10 * j +: 10] : luma_read_data[10 * j +: 10];
      chroma_top_word[10 * j +: 10] = chroma_top_line[j] ? chroma_line_data[10 * j +: 10]
                                                          : chroma_read_data[10 * j +: 10];
    end
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      luma_left_data[w] = luma_read_data;
      luma_top_data[w] = luma_top_word;
      chroma_left_data[w] = chroma_read_data[TILE_BITS-1:0];
      chroma_top_data[w] = chroma_top_word;
    end
  end

  // Swap the chroma halves after the Cb turn, so the shared builder always
  // reads the low half and needs no select in front of it.
  assign chroma_swap = cb_turn && block_chroma;

  imd_neighbour_buffer #(
    .ROTATING (4'b0001)
  ) u_luma_left (
    .clk     (clk),
    .data    (luma_left_data),
    .mask    (luma_left_mask),
    .rotate  (luma_left_rotate),
    .swap    (1'b0),
    .fill_mask ('0),
    .fill    (luma_fill),
    .samples (luma_left)
  );

  imd_neighbour_buffer #(
    .ROTATING (4'b0001)
  ) u_luma_top (
    .clk     (clk),
    .data    (luma_top_data),
    .mask    (luma_top_mask),
    .rotate  (luma_top_rotate),
    .swap    (1'b0),
    .fill_mask (filling ? luma_fill_mask : 64'd0),
    .fill    (luma_fill),
    .samples (luma_top)
  );

  imd_neighbour_buffer #(
    .ROTATING (4'b0101)
  ) u_chroma_left (
    .clk     (clk),
    .data    (chroma_left_data),
    .mask    (chroma_left_mask),
    .rotate  (chroma_left_rotate),
    .swap    (chroma_swap),
    .fill_mask ('0),
    .fill    (chroma_fill),
    .samples (chroma_left)
  );

  imd_neighbour_buffer #(
    .ROTATING (4'b0101)
  ) u_chroma_top (
    .clk     (clk),
    .data    (chroma_top_data),
    .mask    (chroma_top_mask),
    .rotate  (chroma_top_rotate),
    .swap    (chroma_swap),
    .fill_mask (filling && block_chroma ? {chroma_fill_mask, chroma_fill_mask} : 64'd0),
    .fill    (chroma_fill),
    .samples (chroma_top)
  );

  // Decide the DC sums, a cycle ahead of their data
  always_comb begin
    luma_dc_left_valid_next = luma_data_op.valid && luma_data_op.kind == LEFT && !block_wide;
    luma_dc_left_second_next = block_square || luma_data_op.index[0];

    luma_dc_top_valid_next = luma_data_op.valid && luma_data_op.kind == ABOVE && !block_tall;
    luma_dc_top_second_next = !block_square && luma_data_op.index[0];
    if (luma_line_data_op.valid && !luma_line_data_op.corner && !block_tall
        && luma_line_data_op.index < (block_wide32 ? 2'd2 : 2'd1)) begin
      luma_dc_top_valid_next = 1'b1;
      luma_dc_top_second_next = !block_square && luma_line_data_op.index[0];
    end

    cb_dc_left_valid_next = chroma_data_op.valid && chroma_data_op.kind == LEFT && !block_wide
                            && (!block_tall32 || !chroma_data_op.index[0]);
    cr_dc_left_valid_next = chroma_data_op.valid && chroma_data_op.kind == LEFT && !block_wide
                            && (!block_tall32 || chroma_data_op.index[0]);

    cb_dc_top_valid_next = chroma_data_op.valid && chroma_data_op.kind == ABOVE && !block_tall
                           && (!block_wide32 || !chroma_data_op.index[0]);
    cr_dc_top_valid_next = chroma_data_op.valid && chroma_data_op.kind == ABOVE && !block_tall
                           && (!block_wide32 || chroma_data_op.index[0]);
    if (chroma_line_data_op.valid && !chroma_line_data_op.corner && !block_tall
        && chroma_line_data_op.index == 2'd0) begin
      cb_dc_top_valid_next = !chroma_line_data_op.cr;
      cr_dc_top_valid_next = chroma_line_data_op.cr;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      luma_dc_top_valid <= 1'b0;
      luma_dc_left_valid <= 1'b0;
      cb_dc_top_valid <= 1'b0;
      cr_dc_top_valid <= 1'b0;
      cb_dc_left_valid <= 1'b0;
      cr_dc_left_valid <= 1'b0;
    end else begin
      luma_dc_top_valid <= luma_dc_top_valid_next;
      luma_dc_left_valid <= luma_dc_left_valid_next;
      cb_dc_top_valid <= cb_dc_top_valid_next;
      cr_dc_top_valid <= cr_dc_top_valid_next;
      cb_dc_left_valid <= cb_dc_left_valid_next;
      cr_dc_left_valid <= cr_dc_left_valid_next;
    end
    luma_dc_top_second <= luma_dc_top_second_next;
    luma_dc_left_second <= luma_dc_left_second_next;
  end

  // Join the chroma masks of the components that are summed, a cycle ahead
  // of their data, so the shared sums start from registers. The masks hold
  // still through a block.
  always_ff @(posedge clk) begin
    chroma_dc_top_mask <= (cb_dc_top_valid_next ? dc_cb_above_mask : 16'd0)
                          | (cr_dc_top_valid_next ? dc_cr_above_mask : 16'd0);
    chroma_dc_left_mask <= (cb_dc_left_valid_next ? dc_cb_left_mask : 16'd0)
                           | (cr_dc_left_valid_next ? dc_cr_left_mask : 16'd0);
  end

  imd_neighbour_dc u_luma_dc (
    .clk         (clk),
    .rst         (rst),
    .clear       (started),
    .top_valid   (luma_dc_top_valid),
    .top_data    (luma_top_word),
    .top_mask    (dc_above_mask),
    .top_second  (luma_dc_top_second),
    .left_valid  (luma_dc_left_valid),
    .left_data   (luma_read_data),
    .left_mask   (dc_left_mask),
    .left_second (luma_dc_left_second),
    .log2w       (dc_log2w),
    .log2h       (dc_log2h),
    .left_ok     (left_ok),
    .above_ok    (above_ok),
    .left_first  (luma_left[0]),
    .top_first   (luma_top[0]),
    .dc          (build_dc)
  );

  imd_neighbour_chroma_dc u_chroma_dc (
    .clk           (clk),
    .rst           (rst),
    .clear         (started),
    .top_data      (chroma_top_word),
    .top_mask      (chroma_dc_top_mask),
    .top_cb_valid  (cb_dc_top_valid),
    .top_cr_valid  (cr_dc_top_valid),
    .left_data     (chroma_read_data[TILE_BITS-1:0]),
    .left_mask     (chroma_dc_left_mask),
    .left_cb_valid (cb_dc_left_valid),
    .left_cr_valid (cr_dc_left_valid),
    .left_second   (block_square),
    .log2w         (dc_chroma_log2w),
    .log2h         (dc_chroma_log2h),
    .left_ok       (left_ok),
    .above_ok      (above_ok),
    .cb_left_first (chroma_left[0]),
    .cb_top_first  (chroma_top[0]),
    .cr_left_first (chroma_left[32]),
    .cr_top_first  (chroma_top[32]),
    .cb_dc         (build_cb_dc),
    .cr_dc         (build_cr_dc)
  );

  // Find available neighbours
  imd_neighbour_avail u_avail (
    .clk               (clk),
    .log2w             (block_log2w),
    .log2h             (block_log2h),
    .bx                (block.bx),
    .by                (block.by),
    .ctu_x             (ctu_x),
    .ctu_y             (ctu_y),
    .width             (width),
    .height            (height),
    .left_ok           (left_ok),
    .below_left_ok     (below_left_ok),
    .above_ok          (above_ok),
    .corner_ok         (corner_ok),
    .above_right_count (above_right_count)
  );

  // Keep corners and modes. Cb sits in the high half of the chroma buffers once they are swapped.
  imd_neighbour_edges u_edges (
    .clk                   (clk),
    .rst                   (rst),
    .read                  (state == GATHER && phase == 4'd2),
    .read_shape            (block.shape),
    .read_bx               (block.bx),
    .read_by               (block.by),
    .corner_luma           (corner_luma),
    .corner_cb             (corner_cb),
    .corner_cr             (corner_cr),
    .mode_left             (table_mode_left),
    .mode_above            (table_mode_above),
    .corner_write          (building || corner_below),
    .corner_next           (corner_below),
    .corner_chroma         (corner_below ? corner_below_chroma : block_chroma),
    .corner_shape          (corner_below ? corner_below_shape : block.shape),
    .corner_by             (corner_below ? corner_below_by : block.by),
    .corner_luma_value     (corner_below ? corner_below_luma : last_sample(luma_top, 0, block_log2w)),
    .corner_cb_value       (corner_below ? corner_below_cb : last_sample(chroma_top, 32, block_chroma_log2w)),
    .corner_cr_value       (corner_below ? corner_below_cr : last_sample(chroma_top, 0, block_chroma_log2w)),
    .ctu_corner_luma_write (luma_line_capture_op.valid && luma_line_capture_op.corner),
    .ctu_corner_cb_write   (chroma_line_capture_op.valid && chroma_line_capture_op.corner && !chroma_line_capture_op.cr),
    .ctu_corner_cr_write   (chroma_line_capture_op.valid && chroma_line_capture_op.corner && chroma_line_capture_op.cr),
    .ctu_corner_luma_value   (sample_t'(luma_line_data[150 +: 10])),
    .ctu_corner_chroma_value (sample_t'(chroma_line_data[150 +: 10])),
    .mode_write            (mode_write),
    .mode_shape            (mode_shape),
    .mode_quarter_x        (mode_quarter_x),
    .mode_quarter_y        (mode_quarter_y),
    .mode_value            (mode_value)
  );

  // Take neighbour modes from the frontier words
  always_ff @(posedge clk) begin
    if (luma_capture_op.valid && luma_capture_op.kind == LEFT) begin
      word_mode_left <= luma_read_data[MODE_LSB +: 7];
    end
    if (luma_capture_op.valid && luma_capture_op.kind == ABOVE) begin
      word_mode_above <= luma_read_data[MODE_LSB +: 7];
    end
    if (chroma_capture_op.valid && chroma_capture_op.kind == LEFT && block_log2h >= 3'd4) begin
      word_mode_left <= chroma_read_data[TILE_BITS +: 7];
    end
    if (chroma_capture_op.valid && chroma_capture_op.kind == ABOVE && block_log2w >= 3'd4) begin
      word_mode_above <= chroma_read_data[TILE_BITS +: 7];
    end
  end

  // Pick each mode's source
  always_comb begin
    build_mode_left = 7'd0;
    build_mode_above = 7'd0;
    if (block.bx != 4'd0 || ctu_x != 6'd0) begin
      build_mode_left = block_log2h >= 3'd4 && !block_chroma ? table_mode_left : word_mode_left;
    end
    if (block.by != 4'd0) begin
      build_mode_above = block_log2w >= 3'd4 && !block_chroma ? table_mode_above : word_mode_above;
    end
  end

  // The last sample above a block is the corner of the next block in its row.
  // At the CTU's left edge the last sample to its left is the corner of the
  // first block one row down, written a cycle later to keep one write port.
  always_ff @(posedge clk) begin
    if (rst) begin
      corner_below <= 1'b0;
    end else begin
      corner_below <= building && block.bx == 4'd0 && 5'(block.by) + (5'd1 << (block_log2h - 3'd2)) < 5'd16;
    end
    if (building) begin
      corner_below_chroma <= block_chroma;
      corner_below_shape <= block.shape;
      corner_below_by <= block.by;
      corner_below_luma <= last_sample(luma_left, 0, block_log2h);
      corner_below_cb <= last_sample(chroma_left, 32, block_chroma_log2h);
      corner_below_cr <= last_sample(chroma_left, 0, block_chroma_log2h);
    end
  end

  // Build Cb a cycle ahead of Cr and luma, on one chroma builder
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      chroma_side_left[i] = chroma_left[i];
      chroma_side_top[i] = chroma_top[i];
    end
    chroma_side_corner = cb_turn ? corner_cb : corner_cr;
  end

  imd_neighbour_ref #(
    .SIDE   (64),
    .LENGTH (REF_LEN)
  ) u_luma_ref (
    .left              (luma_left),
    .top               (luma_top),
    .corner            (corner_luma),
    .log2w             (luma_ref_log2w),
    .log2h             (luma_ref_log2h),
    .left_ok           (luma_ref_ok[3]),
    .below_left_ok     (luma_ref_ok[2]),
    .above_ok          (luma_ref_ok[1]),
    .corner_ok         (luma_ref_ok[0]),
    .above_right_count (6'd63),
    .reference         (build_ref)
  );

  imd_neighbour_ref #(
    .SIDE   (32),
    .LENGTH (CREF_LEN)
  ) u_chroma_ref (
    .left              (chroma_side_left),
    .top               (chroma_side_top),
    .corner            (chroma_side_corner),
    .log2w             (chroma_ref_log2w),
    .log2h             (chroma_ref_log2h),
    .left_ok           (chroma_ref_ok[3]),
    .below_left_ok     (chroma_ref_ok[2]),
    .above_ok          (chroma_ref_ok[1]),
    .corner_ok         (chroma_ref_ok[0]),
    .above_right_count (6'd63),
    .reference         (build_chroma_ref)
  );

  assign build = building;
  assign build_chroma = block_chroma;
  assign build_cb = cb_turn && block_chroma;
  assign build_slot = slot;
  assign build_block = block;
  assign build_last = last;

endmodule
