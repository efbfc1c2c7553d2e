// Finalist tile issue

module imd_finalist_issue
  import imd_pkg::SAMPLE_BITS, imd_pkg::REF_LEN, imd_pkg::CREF_LEN, imd_pkg::block_id_t;
  import imd_pkg::cand_mode, imd_pkg::shape_log2w, imd_pkg::shape_log2h;
#(
  parameter int REF_DELAY = 3,
  parameter int CREDITS = 10,

  // cycles from one tile to the next at the least
  parameter int SPACING = 1
) (
  input  logic                             clk,
  input  logic                             rst,

  input  logic                             res_valid,
  output logic                             res_ready,
  input  logic [1:0]                       res_slot,
  input  block_id_t                        res_id,
  input  logic [4:0]                       res_cand [3],

  input  logic [REF_LEN*SAMPLE_BITS-1:0]   slot_ref [4],
  input  logic [SAMPLE_BITS-1:0]           slot_dc [4],
  input  logic [CREF_LEN*SAMPLE_BITS-1:0]  slot_cb_ref [4],
  input  logic [SAMPLE_BITS-1:0]           slot_cb_dc [4],
  input  logic [CREF_LEN*SAMPLE_BITS-1:0]  slot_cr_ref [4],
  input  logic [SAMPLE_BITS-1:0]           slot_cr_dc [4],

  input  logic                             credit_return,
  input  logic                             block_space,
  output logic                             block_push,
  output block_id_t                        block_id,
  output logic [4:0]                       block_cand [3],

  output logic                             lane_valid,
  output logic [REF_LEN*SAMPLE_BITS-1:0]   lane_ref,
  output logic [SAMPLE_BITS-1:0]           lane_dc,
  output logic [2:0]                       lane_log2w,
  output logic [2:0]                       lane_log2h,
  output logic                             lane_chroma,
  output logic [6:0]                       lane_mode,
  output logic [2:0]                       lane_tx,
  output logic [2:0]                       lane_ty,

  output logic [3:0]                       slot_release
);

  localparam int PAD_BITS = (REF_LEN - CREF_LEN) * SAMPLE_BITS;

  function automatic logic [4:0] rank_cand(input logic [4:0] cand [3], input logic [1:0] rank);
    case (rank)
      2'd0: return cand[0];
      2'd1: return cand[1];
      default: return cand[2];
    endcase
  endfunction
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  // next block, taken from the search
  logic        next_valid;
  logic [1:0]  next_slot;
  block_id_t   next_id;
  logic [4:0]  next_cand [3];

  // block on the lane
  logic        current_valid;
  logic [1:0]  current_slot;
  logic [3:0]  current_shape;
  logic [4:0]  current_cand [3];

  logic [CREDIT_BITS-1:0] outstanding;

  logic        accept;
  logic        credit_ok;
  logic        take_idle;
  logic        take_input;
  logic        hold_input;
  logic        load_next;

  assign accept = res_valid && res_ready;
  assign credit_ok = (outstanding - CREDIT_BITS'(credit_return)) < CREDIT_BITS'(CREDITS);

  // block and position of the tile issued this cycle
  logic        issue;
  logic [1:0]  slot;
  logic [3:0]  shape;
  logic [4:0]  cand [3];
  logic [1:0]  rank;
  logic [1:0]  component;
  logic [2:0]  tile_x;
  logic [2:0]  tile_y;
  logic        block_last;
  logic        block_done;

  assign slot = current_valid ? current_slot : res_slot;
  assign shape = current_valid ? current_shape : res_id.shape;
  assign cand = current_valid ? current_cand : res_cand;

  // space the tiles as the lane takes them
  localparam int SPACING_BITS = SPACING > 1 ? $clog2(SPACING) : 1;

  logic [SPACING_BITS-1:0] spacing_wait;
  logic                    spaced;

  assign spaced = spacing_wait == '0;

  if (SPACING > 1) begin : g_spacing
    always_ff @(posedge clk) begin
      if (rst) begin
        spacing_wait <= '0;
      end else if (issue) begin
        spacing_wait <= SPACING_BITS'(SPACING - 1);
      end else if (!spaced) begin
        spacing_wait <= spacing_wait - 1'b1;
      end
    end
  end else begin : g_every_cycle
    assign spacing_wait = '0;
  end

  // An idle lane takes the first tile straight from the result.
  assign take_idle = accept && !next_valid && block_space && !current_valid;
  assign issue = credit_ok && spaced && (current_valid || take_idle);

  imd_finalist_walk u_walk (
    .clk           (clk),
    .rst           (rst),
    .shape         (shape),
    .step          (issue),
    .rank          (rank),
    .component     (component),
    .tile_x        (tile_x),
    .tile_y        (tile_y),
    .tile          (),
    .block_last    (block_last)
  );

  assign block_done = issue && block_last;
  assign take_input = take_idle || (accept && !next_valid && block_space && block_done);
  assign hold_input = accept && !take_input;
  assign load_next = next_valid && block_space && (!current_valid || block_done);

  // hold a result that arrives while the lane is busy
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
      next_slot <= res_slot;
      next_id <= res_id;
      next_cand <= res_cand;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_ready <= 1'b0;
    end else begin
      res_ready <= !(hold_input || (next_valid && !load_next));
    end
  end

  // move a block onto the lane
  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
    end else if (load_next || take_input) begin
      current_valid <= 1'b1;
    end else if (block_done) begin
      current_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_next) begin
      current_slot <= next_slot;
      current_shape <= next_id.shape;
      current_cand <= next_cand;
    end else if (take_input) begin
      current_slot <= res_slot;
      current_shape <= res_id.shape;
      current_cand <= res_cand;
    end
  end

  assign block_push = load_next || take_input;
  assign block_id = load_next ? next_id : res_id;
  assign block_cand = load_next ? next_cand : res_cand;

  // count tiles on their way to the port
  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + CREDIT_BITS'(issue) - CREDIT_BITS'(credit_return);
    end
  end

  // register the lane inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (component == 2'd0) begin
      lane_log2w <= shape_log2w(shape);
      lane_log2h <= shape_log2h(shape);
    end else begin
      lane_log2w <= shape_log2w(shape) - 3'd1;
      lane_log2h <= shape_log2h(shape) - 3'd1;
    end
    lane_chroma <= component != 2'd0;
    lane_mode <= cand_mode(rank_cand(cand, rank));
    lane_tx <= tile_x;
    lane_ty <= tile_y;
  end

  // The lane takes a tile's array REF_DELAY cycles after the tile. Delay the slot and component
  // and select the neighbour's stable arrays with a registered one-hot select, so no copy of an
  // array is registered here.
  logic [1:0]  ref_slot [REF_DELAY];
  logic [1:0]  ref_component [REF_DELAY];
  logic [3:0]  luma_select;
  logic [3:0]  cb_select;
  logic [3:0]  cr_select;

  always_ff @(posedge clk) begin
    ref_slot[0] <= slot;
    ref_component[0] <= component;
    for (int s = 1; s < REF_DELAY; s++) begin
      ref_slot[s] <= ref_slot[s-1];
      ref_component[s] <= ref_component[s-1];
    end
  end

  always_ff @(posedge clk) begin
    luma_select <= (ref_component[REF_DELAY-1] == 2'd0) ? 4'd1 << ref_slot[REF_DELAY-1] : 4'd0;
    cb_select <= (ref_component[REF_DELAY-1] == 2'd1) ? 4'd1 << ref_slot[REF_DELAY-1] : 4'd0;
    cr_select <= (ref_component[REF_DELAY-1] == 2'd2) ? 4'd1 << ref_slot[REF_DELAY-1] : 4'd0;
  end

  // Chroma arrays fill the low end of the lane array and leave the rest at zero.
  always_comb begin
    lane_ref = '0;
    lane_dc = '0;
    for (int i = 0; i < 4; i++) begin
      lane_ref |= slot_ref[i] & {REF_LEN*SAMPLE_BITS{luma_select[i]}};
      lane_ref |= {{PAD_BITS{1'b0}}, slot_cb_ref[i] & {CREF_LEN*SAMPLE_BITS{cb_select[i]}}};
      lane_ref |= {{PAD_BITS{1'b0}}, slot_cr_ref[i] & {CREF_LEN*SAMPLE_BITS{cr_select[i]}}};
      lane_dc |= slot_dc[i] & {SAMPLE_BITS{luma_select[i]}};
      lane_dc |= slot_cb_dc[i] & {SAMPLE_BITS{cb_select[i]}};
      lane_dc |= slot_cr_dc[i] & {SAMPLE_BITS{cr_select[i]}};
    end
  end

  // release the slot once the lane has taken the last tile's array
  logic [3:0] release_pipe [REF_DELAY+1];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s <= REF_DELAY; s++) begin
        release_pipe[s] <= 4'd0;
      end
    end else begin
      release_pipe[0] <= block_done ? (4'd1 << slot) : 4'd0;
      for (int s = 1; s <= REF_DELAY; s++) begin
        release_pipe[s] <= release_pipe[s-1];
      end
    end
  end

  assign slot_release = release_pipe[REF_DELAY];

endmodule
