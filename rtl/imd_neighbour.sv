// Neighbour path

module imd_neighbour
  import imd_pkg::*;
#(
  parameter int LANES = imd_pkg::LANES,
  parameter int SLOT_LEAD = 4
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             test_en,

  input  logic                             recon_valid,
  output logic                             recon_ready,
  input  logic [TILE_BITS-1:0]             recon_data,
  input  logic                             recon_last,
  input  logic [INFO_BITS-1:0]             recon_info,

  input  ctu_cfg_t                         ctu_cfg,
  input  logic                             ctu_start,
  input  logic [TAG_BITS-1:0]              ctu_tag,
  input  logic                             ctu_end,
  output logic                             ctu_end_done,

  input  logic                             gather_valid,
  output logic                             gather_ready,
  input  block_id_t                        gather_block,
  input  logic [1:0]                       gather_slot,
  input  logic                             gather_last,

  output logic                             recon_done_valid,
  output logic [3:0]                       recon_done_shape,
  output logic [3:0]                       recon_done_bx,
  output logic [3:0]                       recon_done_by,

  output logic [REF_LEN*SAMPLE_BITS-1:0]   slot_ref [4],
  output logic [SAMPLE_BITS-1:0]           slot_dc [4],
  output logic [CREF_LEN*SAMPLE_BITS-1:0]  slot_cb_ref [4],
  output logic [CREF_LEN*SAMPLE_BITS-1:0]  slot_cr_ref [4],
  output logic [SAMPLE_BITS-1:0]           slot_cb_dc [4],
  output logic [SAMPLE_BITS-1:0]           slot_cr_dc [4],
  output logic [6:0]                       slot_mode_left [4],
  output logic [6:0]                       slot_mode_above [4],

  output logic                             blk_valid,
  input  logic                             blk_ready,
  output logic [1:0]                       blk_slot,
  output block_id_t                        blk_id,
  output logic [15:0]                      blk_lambda,
  output logic                             blk_last,

  input  logic [3:0]                       slot_release
);

  logic                 tag_valid;
  logic [TAG_BITS-1:0]  tag;
  logic [12:0]          width;
  logic [12:0]          height;
  logic [15:0]          lambda;
  logic [5:0]           ctu_x;
  logic [6:0]           ctu_y;

  logic                 luma_push_col;
  logic [7:0]           luma_col_address;
  logic [TILE_BITS-1:0] luma_col_data;
  logic                 luma_push_row;
  logic [7:0]           luma_row_address;
  logic [TILE_BITS-1:0] luma_row_data;
  logic [2:0]           luma_pending;
  logic                 luma_space_next;
  logic                 chroma_push_col;
  logic [6:0]           chroma_col_address;
  logic [TILE_BITS+6:0] chroma_col_data;
  logic                 chroma_push_row;
  logic [6:0]           chroma_row_address;
  logic [TILE_BITS+6:0] chroma_row_data;
  logic                 chroma_space_next;

  logic                 mode_write;
  logic [3:0]           mode_shape;
  logic [1:0]           mode_quarter_x;
  logic [1:0]           mode_quarter_y;
  logic [6:0]           mode_value;

  logic                 luma_read;
  logic [7:0]           luma_read_address;
  logic [TILE_BITS-1:0] luma_read_data;
  logic                 chroma_read;
  logic [6:0]           chroma_read_address;
  logic [TILE_BITS+6:0] chroma_read_data;

  logic                 luma_frontier_ce;
  logic                 luma_frontier_we;
  logic [7:0]           luma_frontier_address;
  logic [TILE_BITS-1:0] luma_frontier_wdata;
  logic [TILE_BITS-1:0] luma_frontier_rdata;
  logic                 chroma_frontier_ce;
  logic                 chroma_frontier_we;
  logic [6:0]           chroma_frontier_address;
  logic [TILE_BITS+6:0] chroma_frontier_wdata;
  logic [191:0]         chroma_frontier_wide_wdata;
  logic [191:0]         chroma_frontier_wide_rdata;

  logic                 luma_above_ce;
  logic                 luma_above_we;
  logic [7:0]           luma_above_address;
  logic [TILE_BITS-1:0] luma_above_wdata;
  logic [TILE_BITS-1:0] luma_above_rdata;
  logic                 chroma_above_ce;
  logic                 chroma_above_we;
  logic [7:0]           chroma_above_address;
  logic [TILE_BITS-1:0] chroma_above_wdata;
  logic [TILE_BITS-1:0] chroma_above_rdata;

  logic                 build_ahead;
  logic                 build;
  logic                 build_chroma;
  logic [1:0]           build_slot;
  block_id_t            build_block;
  logic                 build_last;
  logic [6:0]           build_mode_left;
  logic [6:0]           build_mode_above;
  sample_t              build_ref [REF_LEN];
  sample_t              build_dc;
  logic                 build_cb;
  sample_t              build_chroma_ref [CREF_LEN];
  sample_t              build_cb_dc;
  sample_t              build_cr_dc;

  // Hold the CTU's configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= 1'b0;
    end else if (ctu_start) begin
      tag_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (ctu_start) begin
      tag <= ctu_tag;
      width <= ctu_cfg.width;
      height <= ctu_cfg.height;
      lambda <= ctu_cfg.lambda;
      ctu_x <= ctu_cfg.ctu_x;
      ctu_y <= ctu_cfg.ctu_y;
    end
  end

  // Take reconstructed tiles
  imd_neighbour_intake u_intake (
    .clk                (clk),
    .rst                (rst),
    .recon_valid        (recon_valid),
    .recon_ready        (recon_ready),
    .recon_data         (recon_data),
    .recon_last         (recon_last),
    .recon_info         (recon_info),
    .tag_valid          (tag_valid),
    .ctu_tag            (tag),
    .luma_push_col      (luma_push_col),
    .luma_col_address   (luma_col_address),
    .luma_col_data      (luma_col_data),
    .luma_push_row      (luma_push_row),
    .luma_row_address   (luma_row_address),
    .luma_row_data      (luma_row_data),
    .luma_pending       (luma_pending),
    .luma_space_next    (luma_space_next),
    .chroma_push_col    (chroma_push_col),
    .chroma_col_address (chroma_col_address),
    .chroma_col_data    (chroma_col_data),
    .chroma_push_row    (chroma_push_row),
    .chroma_row_address (chroma_row_address),
    .chroma_row_data    (chroma_row_data),
    .chroma_space_next  (chroma_space_next),
    .mode_write         (mode_write),
    .mode_shape         (mode_shape),
    .mode_quarter_x     (mode_quarter_x),
    .mode_quarter_y     (mode_quarter_y),
    .mode_value         (mode_value),
    .recon_done_valid   (recon_done_valid),
    .recon_done_shape   (recon_done_shape),
    .recon_done_bx      (recon_done_bx),
    .recon_done_by      (recon_done_by)
  );

  // Queue frontier writes. The intake pushes a beat's words two cycles after
  // its ready, so the words of three beats can still arrive once ready is
  // decided. The luma queue counts those of the beat in the intake and of the
  // beat at the pin as pending and keeps room for two more. Three beats carry
  // at most two chroma words, because the last Cb and Cr tiles of a block
  // with split chroma words are four beats apart or more, so the chroma queue
  // is two words deep and takes beats only while it drains to empty.
  imd_neighbour_port #(
    .ADDR_BITS (8),
    .DATA_BITS (TILE_BITS),
    .DEPTH     (4),
    .ROOM      (2)
  ) u_luma_port (
    .clk          (clk),
    .rst          (rst),
    .push_col     (luma_push_col),
    .col_address  (luma_col_address),
    .col_data     (luma_col_data),
    .push_row     (luma_push_row),
    .row_address  (luma_row_address),
    .row_data     (luma_row_data),
    .pending      (luma_pending),
    .space_next   (luma_space_next),
    .read         (luma_read),
    .read_address (luma_read_address),
    .read_data    (luma_read_data),
    .sram_ce      (luma_frontier_ce),
    .sram_we      (luma_frontier_we),
    .sram_address (luma_frontier_address),
    .sram_wdata   (luma_frontier_wdata),
    .sram_rdata   (luma_frontier_rdata)
  );

  imd_neighbour_port #(
    .ADDR_BITS (7),
    .DATA_BITS (TILE_BITS + 7),
    .DEPTH     (2),
    .ROOM      (2)
  ) u_chroma_port (
    .clk          (clk),
    .rst          (rst),
    .push_col     (chroma_push_col),
    .col_address  (chroma_col_address),
    .col_data     (chroma_col_data),
    .push_row     (chroma_push_row),
    .row_address  (chroma_row_address),
    .row_data     (chroma_row_data),
    .pending      (3'd0),
    .space_next   (chroma_space_next),
    .read         (chroma_read),
    .read_address (chroma_read_address),
    .read_data    (chroma_read_data),
    .sram_ce      (chroma_frontier_ce),
    .sram_we      (chroma_frontier_we),
    .sram_address (chroma_frontier_address),
    .sram_wdata   (chroma_frontier_wdata),
    .sram_rdata   (chroma_frontier_wide_rdata[TILE_BITS+6:0])
  );

  assign chroma_frontier_wide_wdata = {25'd0, chroma_frontier_wdata};

  // Luma frontier store
  imd_sram_256x32 luma_frontier0 (
    .clk     (clk),
    .test_en (test_en),
    .ce      (luma_frontier_ce),
    .we      (luma_frontier_we),
    .addr    (luma_frontier_address),
    .wdata   (luma_frontier_wdata[32 * 0 +: 32]),
    .rdata   (luma_frontier_rdata[32 * 0 +: 32])
  );

  imd_sram_256x32 luma_frontier1 (
    .clk     (clk),
    .test_en (test_en),
    .ce      (luma_frontier_ce),
    .we      (luma_frontier_we),
    .addr    (luma_frontier_address),
    .wdata   (luma_frontier_wdata[32 * 1 +: 32]),
    .rdata   (luma_frontier_rdata[32 * 1 +: 32])
  );

  imd_sram_256x32 luma_frontier2 (
    .clk     (clk),
    .test_en (test_en),
    .ce      (luma_frontier_ce),
    .we      (luma_frontier_we),
    .addr    (luma_frontier_address),
    .wdata   (luma_frontier_wdata[32 * 2 +: 32]),
    .rdata   (luma_frontier_rdata[32 * 2 +: 32])
  );

  imd_sram_256x32 luma_frontier3 (
    .clk     (clk),
    .test_en (test_en),
    .ce      (luma_frontier_ce),
    .we      (luma_frontier_we),
    .addr    (luma_frontier_address),
    .wdata   (luma_frontier_wdata[32 * 3 +: 32]),
    .rdata   (luma_frontier_rdata[32 * 3 +: 32])
  );

  imd_sram_256x32 luma_frontier4 (
    .clk     (clk),
    .test_en (test_en),
    .ce      (luma_frontier_ce),
    .we      (luma_frontier_we),
    .addr    (luma_frontier_address),
    .wdata   (luma_frontier_wdata[32 * 4 +: 32]),
    .rdata   (luma_frontier_rdata[32 * 4 +: 32])
  );

  // Chroma frontier store
  imd_sram_128x64 chroma_frontier0 (
    .clk     (clk),
    .test_en (test_en),
    .ce      (chroma_frontier_ce),
    .we      (chroma_frontier_we),
    .addr    (chroma_frontier_address),
    .wdata   (chroma_frontier_wide_wdata[64 * 0 +: 64]),
    .rdata   (chroma_frontier_wide_rdata[64 * 0 +: 64])
  );

  imd_sram_128x64 chroma_frontier1 (
    .clk     (clk),
    .test_en (test_en),
    .ce      (chroma_frontier_ce),
    .we      (chroma_frontier_we),
    .addr    (chroma_frontier_address),
    .wdata   (chroma_frontier_wide_wdata[64 * 1 +: 64]),
    .rdata   (chroma_frontier_wide_rdata[64 * 1 +: 64])
  );

  imd_sram_128x64 chroma_frontier2 (
    .clk     (clk),
    .test_en (test_en),
    .ce      (chroma_frontier_ce),
    .we      (chroma_frontier_we),
    .addr    (chroma_frontier_address),
    .wdata   (chroma_frontier_wide_wdata[64 * 2 +: 64]),
    .rdata   (chroma_frontier_wide_rdata[64 * 2 +: 64])
  );

  // Luma above line
  imd_sram_256x32 luma_above0 (
    .clk     (clk),
    .test_en (test_en),
    .ce      (luma_above_ce),
    .we      (luma_above_we),
    .addr    (luma_above_address),
    .wdata   (luma_above_wdata[32 * 0 +: 32]),
    .rdata   (luma_above_rdata[32 * 0 +: 32])
  );

  imd_sram_256x32 luma_above1 (
    .clk     (clk),
    .test_en (test_en),
    .ce      (luma_above_ce),
    .we      (luma_above_we),
    .addr    (luma_above_address),
    .wdata   (luma_above_wdata[32 * 1 +: 32]),
    .rdata   (luma_above_rdata[32 * 1 +: 32])
  );

  imd_sram_256x32 luma_above2 (
    .clk     (clk),
    .test_en (test_en),
    .ce      (luma_above_ce),
    .we      (luma_above_we),
    .addr    (luma_above_address),
    .wdata   (luma_above_wdata[32 * 2 +: 32]),
    .rdata   (luma_above_rdata[32 * 2 +: 32])
  );

  imd_sram_256x32 luma_above3 (
    .clk     (clk),
    .test_en (test_en),
    .ce      (luma_above_ce),
    .we      (luma_above_we),
    .addr    (luma_above_address),
    .wdata   (luma_above_wdata[32 * 3 +: 32]),
    .rdata   (luma_above_rdata[32 * 3 +: 32])
  );

  imd_sram_256x32 luma_above4 (
    .clk     (clk),
    .test_en (test_en),
    .ce      (luma_above_ce),
    .we      (luma_above_we),
    .addr    (luma_above_address),
    .wdata   (luma_above_wdata[32 * 4 +: 32]),
    .rdata   (luma_above_rdata[32 * 4 +: 32])
  );

  // Chroma above line
  imd_sram_256x32 chroma_above0 (
    .clk     (clk),
    .test_en (test_en),
    .ce      (chroma_above_ce),
    .we      (chroma_above_we),
    .addr    (chroma_above_address),
    .wdata   (chroma_above_wdata[32 * 0 +: 32]),
    .rdata   (chroma_above_rdata[32 * 0 +: 32])
  );

  imd_sram_256x32 chroma_above1 (
    .clk     (clk),
    .test_en (test_en),
    .ce      (chroma_above_ce),
    .we      (chroma_above_we),
    .addr    (chroma_above_address),
    .wdata   (chroma_above_wdata[32 * 1 +: 32]),
    .rdata   (chroma_above_rdata[32 * 1 +: 32])
  );

  imd_sram_256x32 chroma_above2 (
    .clk     (clk),
    .test_en (test_en),
    .ce      (chroma_above_ce),
    .we      (chroma_above_we),
    .addr    (chroma_above_address),
    .wdata   (chroma_above_wdata[32 * 2 +: 32]),
    .rdata   (chroma_above_rdata[32 * 2 +: 32])
  );

  imd_sram_256x32 chroma_above3 (
    .clk     (clk),
    .test_en (test_en),
    .ce      (chroma_above_ce),
    .we      (chroma_above_we),
    .addr    (chroma_above_address),
    .wdata   (chroma_above_wdata[32 * 3 +: 32]),
    .rdata   (chroma_above_rdata[32 * 3 +: 32])
  );

  imd_sram_256x32 chroma_above4 (
    .clk     (clk),
    .test_en (test_en),
    .ce      (chroma_above_ce),
    .we      (chroma_above_we),
    .addr    (chroma_above_address),
    .wdata   (chroma_above_wdata[32 * 4 +: 32]),
    .rdata   (chroma_above_rdata[32 * 4 +: 32])
  );

  // Gather and build references
  imd_neighbour_gather #(
    .BUILD_AHEAD (SLOT_LEAD)
  ) u_gather (
    .clk                  (clk),
    .rst                  (rst),
    .ctu_x                (ctu_x),
    .ctu_y                (ctu_y),
    .width                (width),
    .height               (height),
    .ctu_end              (ctu_end),
    .ctu_end_done         (ctu_end_done),
    .gather_valid         (gather_valid),
    .gather_ready         (gather_ready),
    .gather_block         (gather_block),
    .gather_slot          (gather_slot),
    .gather_last          (gather_last),
    .luma_read            (luma_read),
    .luma_read_address    (luma_read_address),
    .luma_read_data       (luma_read_data),
    .chroma_read          (chroma_read),
    .chroma_read_address  (chroma_read_address),
    .chroma_read_data     (chroma_read_data),
    .luma_above_ce        (luma_above_ce),
    .luma_above_we        (luma_above_we),
    .luma_above_address   (luma_above_address),
    .luma_above_wdata     (luma_above_wdata),
    .luma_above_rdata     (luma_above_rdata),
    .chroma_above_ce      (chroma_above_ce),
    .chroma_above_we      (chroma_above_we),
    .chroma_above_address (chroma_above_address),
    .chroma_above_wdata   (chroma_above_wdata),
    .chroma_above_rdata   (chroma_above_rdata),
    .mode_write           (mode_write),
    .mode_shape           (mode_shape),
    .mode_quarter_x       (mode_quarter_x),
    .mode_quarter_y       (mode_quarter_y),
    .mode_value           (mode_value),
    .build_ahead          (build_ahead),
    .build                (build),
    .build_chroma         (build_chroma),
    .build_slot           (build_slot),
    .build_block          (build_block),
    .build_last           (build_last),
    .build_mode_left      (build_mode_left),
    .build_mode_above     (build_mode_above),
    .build_ref            (build_ref),
    .build_dc             (build_dc),
    .build_cb             (build_cb),
    .build_chroma_ref     (build_chroma_ref),
    .build_cb_dc          (build_cb_dc),
    .build_cr_dc          (build_cr_dc)
  );

  // Fill slots, send descriptors
  imd_neighbour_slots #(
    .LANES     (LANES),
    .SLOT_LEAD (SLOT_LEAD)
  ) u_slots (
    .clk              (clk),
    .rst              (rst),
    .build_ahead      (build_ahead),
    .build            (build),
    .build_chroma     (build_chroma),
    .build_slot       (build_slot),
    .build_block      (build_block),
    .build_last       (build_last),
    .build_mode_left  (build_mode_left),
    .build_mode_above (build_mode_above),
    .build_lambda     (lambda),
    .build_ref        (build_ref),
    .build_dc         (build_dc),
    .build_cb         (build_cb),
    .build_chroma_ref (build_chroma_ref),
    .build_cb_dc      (build_cb_dc),
    .build_cr_dc      (build_cr_dc),
    .slot_ref         (slot_ref),
    .slot_dc          (slot_dc),
    .slot_cb_ref      (slot_cb_ref),
    .slot_cr_ref      (slot_cr_ref),
    .slot_cb_dc       (slot_cb_dc),
    .slot_cr_dc       (slot_cr_dc),
    .slot_mode_left   (slot_mode_left),
    .slot_mode_above  (slot_mode_above),
    .blk_valid        (blk_valid),
    .blk_ready        (blk_ready),
    .blk_slot         (blk_slot),
    .blk_id           (blk_id),
    .blk_lambda       (blk_lambda),
    .blk_last         (blk_last),
    .slot_release     (slot_release)
  );

endmodule
