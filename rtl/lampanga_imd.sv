// Lampanga-IMD top level

module lampanga_imd
  import imd_pkg::*;
#(
  parameter int LANES = imd_pkg::LANES
) (
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      fabric_clk,
  input  logic                      fabric_rst_n,

  input  logic [TILE_BITS-1:0]      s_axis_tdata,
  input  logic                      s_axis_tvalid,
  output logic                      s_axis_tready,
  input  logic                      s_axis_tlast,
  input  logic [1:0]                s_axis_tuser,

  output logic                      pred_valid,
  input  logic                      pred_ready,
  output logic [TILE_BITS-1:0]      pred_data,
  output logic                      pred_last,
  output logic [INFO_BITS-1:0]      pred_info,

  input  logic                      recon_valid,
  output logic                      recon_ready,
  input  logic [TILE_BITS-1:0]      recon_data,
  input  logic                      recon_last,
  input  logic [INFO_BITS-1:0]      recon_info,

  output logic                      rank_valid,
  input  logic                      rank_ready,
  output logic [95:0]               rank_data,
  output logic                      rank_last,
  output logic [RANK_INFO_BITS-1:0] rank_info,

  input  logic                      scan_en,
  input  logic                      scan_mode,
  input  logic [31:0]               scan_in,
  output logic [31:0]               scan_out
);

  logic test_en;
  logic core_sync_rst;
  logic fabric_sync_rst;
  logic core_rst;
  logic fabric_rst;

  // clock gates open in test
  assign test_en = scan_en | scan_mode;

  // synchronise resets
  imd_reset_sync u_core_reset (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .rst     (core_sync_rst)
  );

  imd_reset_sync u_fabric_reset (
    .clk     (fabric_clk),
    .rst_n   (fabric_rst_n),
    .rst     (fabric_sync_rst)
  );

  // Restart the CTU tags only when both reset pins are low together
  logic fabric_pin_rst;
  logic tag_clear;

  imd_reset_sync u_tag_reset (
    .clk     (core_clk),
    .rst_n   (fabric_rst_n),
    .rst     (fabric_pin_rst)
  );

  assign tag_clear = core_sync_rst & fabric_pin_rst;

  // fabric side
  logic [1:0]           bank_free;
  logic                 write_en;
  logic                 write_bank;
  logic [7:0]           write_addr;
  logic [TILE_BITS-1:0] write_data;
  logic                 ctu_done;
  ctu_cfg_t             ctu_done_cfg;

  imd_ingest u_ingest (
    .clk           (fabric_clk),
    .rst           (fabric_rst),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tuser  (s_axis_tuser),
    .bank_free     (bank_free),
    .write_en      (write_en),
    .write_bank    (write_bank),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .ctu_done      (ctu_done),
    .ctu_done_cfg  (ctu_done_cfg)
  );

  // original ping-pong and crossing
  logic                 ctu_valid;
  ctu_cfg_t             ctu_cfg;
  logic                 ctu_release;
  logic                 orig_rd_en;
  logic [7:0]           orig_rd_addr;
  logic [TILE_BITS-1:0] orig_rd_data;

  imd_orig_buffer u_orig (
    .test_en         (test_en),
    .fabric_clk      (fabric_clk),
    .fabric_sync_rst (fabric_sync_rst),
    .fabric_rst      (fabric_rst),
    .bank_free       (bank_free),
    .write_en        (write_en),
    .write_bank      (write_bank),
    .write_addr      (write_addr),
    .write_data      (write_data),
    .ctu_done        (ctu_done),
    .ctu_done_cfg    (ctu_done_cfg),
    .core_clk        (core_clk),
    .core_sync_rst   (core_sync_rst),
    .core_rst        (core_rst),
    .ctu_valid       (ctu_valid),
    .ctu_cfg         (ctu_cfg),
    .ctu_release     (ctu_release),
    .orig_rd_en      (orig_rd_en),
    .orig_rd_addr    (orig_rd_addr),
    .orig_rd_data    (orig_rd_data)
  );

  // coding-order scheduler
  logic                ctu_start;
  logic [TAG_BITS-1:0] ctu_tag;
  logic                ctu_end;
  logic                ctu_end_done;
  logic                gather_valid;
  logic                gather_ready;
  block_id_t           gather_block;
  logic [1:0]          gather_slot;
  logic                gather_last;
  logic                recon_done_valid;
  logic [3:0]          recon_done_shape;
  logic [3:0]          recon_done_bx;
  logic [3:0]          recon_done_by;
  logic [3:0]          slot_release;

  imd_scheduler #(
    .LANES (LANES)
  ) u_scheduler (
    .clk              (core_clk),
    .rst              (core_rst),
    .ctu_valid        (ctu_valid),
    .ctu_cfg          (ctu_cfg),
    .tag_clear        (tag_clear),
    .ctu_release      (ctu_release),
    .ctu_start        (ctu_start),
    .ctu_tag          (ctu_tag),
    .ctu_end          (ctu_end),
    .ctu_end_done     (ctu_end_done),
    .gather_valid     (gather_valid),
    .gather_ready     (gather_ready),
    .gather_block     (gather_block),
    .gather_slot      (gather_slot),
    .gather_last      (gather_last),
    .recon_done_valid (recon_done_valid),
    .recon_done_shape (recon_done_shape),
    .recon_done_bx    (recon_done_bx),
    .recon_done_by    (recon_done_by),
    .slot_release     (slot_release)
  );

  // neighbour path and reference slots
  logic [REF_LEN*SAMPLE_BITS-1:0]  slot_ref [4];
  logic [SAMPLE_BITS-1:0]          slot_dc [4];
  logic [CREF_LEN*SAMPLE_BITS-1:0] slot_cb_ref [4];
  logic [CREF_LEN*SAMPLE_BITS-1:0] slot_cr_ref [4];
  logic [SAMPLE_BITS-1:0]          slot_cb_dc [4];
  logic [SAMPLE_BITS-1:0]          slot_cr_dc [4];
  logic [6:0]                      slot_mode_left [4];
  logic [6:0]                      slot_mode_above [4];
  logic                            blk_valid;
  logic                            blk_ready;
  logic [1:0]                      blk_slot;
  block_id_t                       blk_id;
  logic [15:0]                     blk_lambda;
  logic                            blk_last;

  imd_neighbour #(
    .LANES (LANES)
  ) u_neighbour (
    .clk              (core_clk),
    .rst              (core_rst),
    .test_en          (test_en),
    .recon_valid      (recon_valid),
    .recon_ready      (recon_ready),
    .recon_data       (recon_data),
    .recon_last       (recon_last),
    .recon_info       (recon_info),
    .ctu_cfg          (ctu_cfg),
    .ctu_start        (ctu_start),
    .ctu_tag          (ctu_tag),
    .ctu_end          (ctu_end),
    .ctu_end_done     (ctu_end_done),
    .gather_valid     (gather_valid),
    .gather_ready     (gather_ready),
    .gather_block     (gather_block),
    .gather_slot      (gather_slot),
    .gather_last      (gather_last),
    .recon_done_valid (recon_done_valid),
    .recon_done_shape (recon_done_shape),
    .recon_done_bx    (recon_done_bx),
    .recon_done_by    (recon_done_by),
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

  // search lanes, cost and ranking
  logic      res_valid;
  logic      res_ready;
  logic [1:0] res_slot;
  block_id_t res_id;
  logic [4:0] res_cand [3];

  imd_search #(
    .LANES (LANES)
  ) u_search (
    .clk             (core_clk),
    .rst             (core_rst),
    .port_rst        (core_sync_rst),
    .blk_valid       (blk_valid),
    .blk_ready       (blk_ready),
    .blk_slot        (blk_slot),
    .blk_id          (blk_id),
    .blk_lambda      (blk_lambda),
    .blk_last        (blk_last),
    .slot_ref        (slot_ref),
    .slot_dc         (slot_dc),
    .slot_mode_left  (slot_mode_left),
    .slot_mode_above (slot_mode_above),
    .orig_rd_en      (orig_rd_en),
    .orig_rd_addr    (orig_rd_addr),
    .orig_rd_data    (orig_rd_data),
    .rank_valid      (rank_valid),
    .rank_ready      (rank_ready),
    .rank_data       (rank_data),
    .rank_last       (rank_last),
    .rank_info       (rank_info),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_slot        (res_slot),
    .res_id          (res_id),
    .res_cand        (res_cand)
  );

  // finalists on their own lane
  imd_finalist #(
    .LANES (LANES)
  ) u_finalist (
    .clk          (core_clk),
    .rst          (core_rst),
    .port_rst     (core_sync_rst),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_slot     (res_slot),
    .res_id       (res_id),
    .res_cand     (res_cand),
    .slot_ref     (slot_ref),
    .slot_dc      (slot_dc),
    .slot_cb_ref  (slot_cb_ref),
    .slot_cb_dc   (slot_cb_dc),
    .slot_cr_ref  (slot_cr_ref),
    .slot_cr_dc   (slot_cr_dc),
    .pred_valid   (pred_valid),
    .pred_ready   (pred_ready),
    .pred_data    (pred_data),
    .pred_last    (pred_last),
    .pred_info    (pred_info),
    .slot_release (slot_release)
  );

  // scan outputs are driven once the chains are stitched
  assign scan_out = '0;

endmodule
