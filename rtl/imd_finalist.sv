// Finalist predictions

module imd_finalist
  import imd_pkg::SAMPLE_BITS, imd_pkg::TILE_BITS, imd_pkg::REF_LEN, imd_pkg::CREF_LEN;
  import imd_pkg::INFO_BITS, imd_pkg::block_id_t, imd_pkg::cand_mode;
#(
  parameter int LANES = imd_pkg::LANES,

  // Use four rows from two lanes up, because a two-row lane holds the reference slots
  // long enough to stall a search of two or more lanes.
  parameter int LANE_ROWS = (LANES >= 2) ? 4 : 2,
  parameter int PRED_LATENCY = 10 + 4 / LANE_ROWS,
  parameter int REF_DELAY = 3
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             port_rst,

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

  output logic                             pred_valid,
  input  logic                             pred_ready,
  output logic [TILE_BITS-1:0]             pred_data,
  output logic                             pred_last,
  output logic [INFO_BITS-1:0]             pred_info,

  output logic [3:0]                       slot_release
);

  // A credit returns PRED_LATENCY + 2 cycles after its tile is issued, so a four-row lane
  // needs at least that many credits to take a tile every cycle. A 4x4 block (three tiles)
  // holds its entry for about 16 cycles, so six entries keep the lane busy on them.
  localparam int SPACING = 4 / LANE_ROWS;
  localparam int TILE_DEPTH = (LANE_ROWS == 4) ? 16 : 6;
  localparam int BLOCK_DEPTH = (LANE_ROWS == 4) ? 6 : 4;

  logic                             credit_return;
  logic                             block_space;
  logic                             block_push;
  block_id_t                        push_id;
  logic [4:0]                       push_cand [3];
  logic                             lane_valid;
  logic [REF_LEN*SAMPLE_BITS-1:0]   lane_ref;
  logic [SAMPLE_BITS-1:0]           lane_dc;
  logic [2:0]                       lane_log2w;
  logic [2:0]                       lane_log2h;
  logic                             lane_chroma;
  logic [6:0]                       lane_mode;
  logic [2:0]                       lane_tx;
  logic [2:0]                       lane_ty;

  imd_finalist_issue #(
    .REF_DELAY   (REF_DELAY),
    .CREDITS     (TILE_DEPTH),
    .SPACING     (SPACING)
  ) u_issue (
    .clk           (clk),
    .rst           (rst),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_slot      (res_slot),
    .res_id        (res_id),
    .res_cand      (res_cand),
    .slot_ref      (slot_ref),
    .slot_dc       (slot_dc),
    .slot_cb_ref   (slot_cb_ref),
    .slot_cb_dc    (slot_cb_dc),
    .slot_cr_ref   (slot_cr_ref),
    .slot_cr_dc    (slot_cr_dc),
    .credit_return (credit_return),
    .block_space   (block_space),
    .block_push    (block_push),
    .block_id      (push_id),
    .block_cand    (push_cand),
    .lane_valid    (lane_valid),
    .lane_ref      (lane_ref),
    .lane_dc       (lane_dc),
    .lane_log2w    (lane_log2w),
    .lane_log2h    (lane_log2h),
    .lane_chroma   (lane_chroma),
    .lane_mode     (lane_mode),
    .lane_tx       (lane_tx),
    .lane_ty       (lane_ty),
    .slot_release  (slot_release)
  );

  // finalist lane
  logic                  tile_valid;
  logic [TILE_BITS-1:0]  tile;

  imd_pred_lane #(
    .TAG_WIDTH    (1),
    .ROWS         (LANE_ROWS),
    .PRED_LATENCY (PRED_LATENCY),
    .REF_DELAY    (REF_DELAY)
  ) u_lane (
    .clk         (clk),
    .rst         (rst),
    .in_valid    (lane_valid),
    .in_log2w    (lane_log2w),
    .in_log2h    (lane_log2h),
    .in_chroma   (lane_chroma),
    .in_mode     (lane_mode),
    .in_tx       (lane_tx),
    .in_ty       (lane_ty),
    .in_tag      (1'b0),
    .in_ref      (lane_ref),
    .in_dc       (lane_dc),
    .out_valid   (tile_valid),
    .out_pred    (tile),
    .out_tag     ()
  );

  function automatic logic [4:0] rank_cand(input logic [4:0] cand [3], input logic [1:0] rank);
    case (rank)
      2'd0: return cand[0];
      2'd1: return cand[1];
      default: return cand[2];
    endcase
  endfunction

  // tiles off the lane wait for the port
  logic                  tile_empty;
  logic [TILE_BITS-1:0]  tile_head;
  logic                  load;

  // The port stage has a skid entry, so only the port registers see pred_ready.
  logic port_room;

  assign load = !tile_empty && port_room;
  assign credit_return = load;

  imd_finalist_buffer #(
    .WIDTH (TILE_BITS),
    .DEPTH (TILE_DEPTH)
  ) u_tiles (
    .clk       (clk),
    .rst       (rst),
    .push      (tile_valid),
    .push_data (tile),
    .pop       (load),
    .head      (tile_head),
    .empty     (tile_empty),
    .full      ()
  );

  // blocks between issue and the port
  localparam int BLOCK_BITS = $bits(block_id_t) + 15;

  logic [BLOCK_BITS-1:0]  block_head;
  logic                   block_full;
  block_id_t              head_id;
  logic [4:0]             head_cand [3];
  logic                   block_pop;

  assign block_space = !block_full;
  assign {head_id, head_cand[2], head_cand[1], head_cand[0]} = block_head;

  imd_finalist_buffer #(
    .WIDTH (BLOCK_BITS),
    .DEPTH (BLOCK_DEPTH)
  ) u_blocks (
    .clk       (clk),
    .rst       (rst),
    .push      (block_push),
    .push_data ({push_id, push_cand[2], push_cand[1], push_cand[0]}),
    .pop       (block_pop),
    .head      (block_head),
    .empty     (),
    .full      (block_full)
  );

  // rebuild the beat description in the same order
  logic [1:0]  rank;
  logic [1:0]  component;
  logic [4:0]  tile_index;
  logic        block_last;

  imd_finalist_walk u_walk (
    .clk           (clk),
    .rst           (rst),
    .shape         (head_id.shape),
    .step          (load),
    .rank          (rank),
    .component     (component),
    .tile_x        (),
    .tile_y        (),
    .tile          (tile_index),
    .block_last    (block_last)
  );

  assign block_pop = load && block_last;

  // next beat for the port
  logic [TILE_BITS-1:0] beat_data;
  logic [INFO_BITS-1:0] beat_info;
  logic                 beat_last;

  assign beat_data = tile_head;
  assign beat_info = {cand_mode(rank_cand(head_cand, rank)), rank, tile_index, component, head_id.by, head_id.bx, head_id.shape, head_id.tag};
  assign beat_last = block_last;

  // skid entry behind the port registers
  logic                 skid_valid;
  logic [TILE_BITS-1:0] skid_data;
  logic [INFO_BITS-1:0] skid_info;
  logic                 skid_last;
  logic                 port_free;
  logic                 skid_next;

  assign port_free = !pred_valid || pred_ready;

  always_comb begin
    if (port_free) begin
      skid_next = skid_valid && load;
    end else begin
      skid_next = skid_valid || load;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
      port_room <= 1'b0;
    end else begin
      skid_valid <= skid_next;
      port_room <= !skid_next;
    end
  end

  // Hold a waiting beat through a reset that starts in the fabric domain, since the port
  // belongs to the core. Only the core's own reset pin clears it.
  always_ff @(posedge clk) begin
    if (port_rst) begin
      pred_valid <= 1'b0;
      pred_last <= 1'b0;
    end else if (port_free) begin
      pred_valid <= !rst && (skid_valid || load);
      pred_last <= !rst && (skid_valid ? skid_last : beat_last);
    end
  end

  always_ff @(posedge clk) begin
    if (port_free) begin
      pred_data <= skid_valid ? skid_data : beat_data;
      pred_info <= skid_valid ? skid_info : beat_info;
    end
    if (load && (skid_valid || !port_free)) begin
      skid_data <= beat_data;
      skid_info <= beat_info;
      skid_last <= beat_last;
    end
  end

endmodule
