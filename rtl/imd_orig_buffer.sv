// Original ping-pong buffer

module imd_orig_buffer
  import imd_pkg::*;
(
  input  logic                 test_en,

  // fabric side
  input  logic                 fabric_clk,
  input  logic                 fabric_sync_rst,
  output logic                 fabric_rst,
  output logic [1:0]           bank_free,
  input  logic                 write_en,
  input  logic                 write_bank,
  input  logic [7:0]           write_addr,
  input  logic [TILE_BITS-1:0] write_data,
  input  logic                 ctu_done,
  input  ctu_cfg_t             ctu_done_cfg,

  // core side
  input  logic                 core_clk,
  input  logic                 core_sync_rst,
  output logic                 core_rst,
  output logic                 ctu_valid,
  output ctu_cfg_t             ctu_cfg,
  input  logic                 ctu_release,
  input  logic                 orig_rd_en,
  input  logic [7:0]           orig_rd_addr,
  output logic [TILE_BITS-1:0] orig_rd_data
);

  logic           fabric_status;
  logic           fabric_echo;
  logic           fabric_run;
  logic           fabric_clear;
  logic           core_status;
  logic           core_echo;
  logic           core_run;
  logic           core_clear;

  logic [1:0]     full_toggle;
  logic [1:0]     free_toggle;
  ctu_cfg_t [1:0] bank_cfg;
  logic           read_bank;

  logic [3:0]     write_enable;
  logic [6:0]     write_word;
  logic [63:0]    write_slice [3];
  logic [3:0]     read_enable;
  logic [6:0]     read_word;
  logic [63:0]    read_slice [4][3];
  logic [1:0]     read_group;

  // Run the reset round trips
  imd_orig_buffer_reset u_fabric_reset (
    .clk            (fabric_clk),
    .rst            (fabric_sync_rst),
    .partner_status (core_status),
    .partner_echo   (core_echo),
    .status         (fabric_status),
    .echo           (fabric_echo),
    .run            (fabric_run),
    .clear          (fabric_clear)
  );

  imd_orig_buffer_reset u_core_reset (
    .clk            (core_clk),
    .rst            (core_sync_rst),
    .partner_status (fabric_status),
    .partner_echo   (fabric_echo),
    .status         (core_status),
    .echo           (core_echo),
    .run            (core_run),
    .clear          (core_clear)
  );

  // Hold every unit of a domain in reset until the round trips are over
  always_ff @(posedge fabric_clk) begin
    fabric_rst <= ~fabric_run;
  end

  always_ff @(posedge core_clk) begin
    core_rst <= ~core_run;
  end

  // Hand the banks over by toggles
  imd_orig_buffer_fabric u_fabric (
    .clk          (fabric_clk),
    .rst          (fabric_rst),
    .clear        (fabric_clear),
    .free_toggle  (free_toggle),
    .ctu_done     (ctu_done),
    .ctu_bank     (write_bank),
    .ctu_done_cfg (ctu_done_cfg),
    .full_toggle  (full_toggle),
    .bank_cfg     (bank_cfg),
    .bank_free    (bank_free)
  );

  imd_orig_buffer_core u_core (
    .clk         (core_clk),
    .rst         (core_rst),
    .clear       (core_clear),
    .full_toggle (full_toggle),
    .bank_cfg    (bank_cfg),
    .ctu_release (ctu_release),
    .free_toggle (free_toggle),
    .read_bank   (read_bank),
    .ctu_valid   (ctu_valid),
    .ctu_cfg     (ctu_cfg)
  );

  // Split a tile write over the three slices of one bank half
  assign write_word = write_addr[6:0];
  assign write_slice[0] = write_data[63:0];
  assign write_slice[1] = write_data[127:64];
  assign write_slice[2] = {32'd0, write_data[159:128]};

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      write_enable[g] = write_en & (write_bank == g[1]) & (write_addr[7] == g[0]);
    end
  end

  // Read the held bank
  assign read_word = orig_rd_addr[6:0];

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      read_enable[g] = orig_rd_en & (read_bank == g[1]) & (orig_rd_addr[7] == g[0]);
    end
  end

  always_ff @(posedge core_clk) begin
    read_group <= {read_bank, orig_rd_addr[7]};
  end

  // Register the tile out of the SRAMs
  always_ff @(posedge core_clk) begin
    orig_rd_data <= {read_slice[read_group][2][31:0], read_slice[read_group][1], read_slice[read_group][0]};
  end

  // bank 0, half 0
  imd_sram_orig orig_bank0_half0_slice0 (
    .test_en (test_en),
    .wclk    (fabric_clk),
    .wce     (write_enable[0]),
    .waddr   (write_word),
    .wdata   (write_slice[0]),
    .rclk    (core_clk),
    .rce     (read_enable[0]),
    .raddr   (read_word),
    .rdata   (read_slice[0][0])
  );

  imd_sram_orig orig_bank0_half0_slice1 (
    .test_en (test_en),
    .wclk    (fabric_clk),
    .wce     (write_enable[0]),
    .waddr   (write_word),
    .wdata   (write_slice[1]),
    .rclk    (core_clk),
    .rce     (read_enable[0]),
    .raddr   (read_word),
    .rdata   (read_slice[0][1])
  );

  imd_sram_orig orig_bank0_half0_slice2 (
    .test_en (test_en),
    .wclk    (fabric_clk),
    .wce     (write_enable[0]),
    .waddr   (write_word),
    .wdata   (write_slice[2]),
    .rclk    (core_clk),
    .rce     (read_enable[0]),
    .raddr   (read_word),
    .rdata   (read_slice[0][2])
  );

  // bank 0, half 1
  imd_sram_orig orig_bank0_half1_slice0 (
    .test_en (test_en),
    .wclk    (fabric_clk),
    .wce     (write_enable[1]),
    .waddr   (write_word),
    .wdata   (write_slice[0]),
    .rclk    (core_clk),
    .rce     (read_enable[1]),
    .raddr   (read_word),
    .rdata   (read_slice[1][0])
  );

  imd_sram_orig orig_bank0_half1_slice1 (
    .test_en (test_en),
    .wclk    (fabric_clk),
    .wce     (write_enable[1]),
    .waddr   (write_word),
    .wdata   (write_slice[1]),
    .rclk    (core_clk),
    .rce     (read_enable[1]),
    .raddr   (read_word),
    .rdata   (read_slice[1][1])
  );

  imd_sram_orig orig_bank0_half1_slice2 (
    .test_en (test_en),
    .wclk    (fabric_clk),
    .wce     (write_enable[1]),
    .waddr   (write_word),
    .wdata   (write_slice[2]),
    .rclk    (core_clk),
    .rce     (read_enable[1]),
    .raddr   (read_word),
    .rdata   (read_slice[1][2])
  );

  // bank 1, half 0
  imd_sram_orig orig_bank1_half0_slice0 (
    .test_en (test_en),
    .wclk    (fabric_clk),
    .wce     (write_enable[2]),
    .waddr   (write_word),
    .wdata   (write_slice[0]),
    .rclk    (core_clk),
    .rce     (read_enable[2]),
    .raddr   (read_word),
    .rdata   (read_slice[2][0])
  );

  imd_sram_orig orig_bank1_half0_slice1 (
    .test_en (test_en),
    .wclk    (fabric_clk),
    .wce     (write_enable[2]),
    .waddr   (write_word),
    .wdata   (write_slice[1]),
    .rclk    (core_clk),
    .rce     (read_enable[2]),
    .raddr   (read_word),
    .rdata   (read_slice[2][1])
  );

  imd_sram_orig orig_bank1_half0_slice2 (
    .test_en (test_en),
    .wclk    (fabric_clk),
    .wce     (write_enable[2]),
    .waddr   (write_word),
    .wdata   (write_slice[2]),
    .rclk    (core_clk),
    .rce     (read_enable[2]),
    .raddr   (read_word),
    .rdata   (read_slice[2][2])
  );

  // bank 1, half 1
  imd_sram_orig orig_bank1_half1_slice0 (
    .test_en (test_en),
    .wclk    (fabric_clk),
    .wce     (write_enable[3]),
    .waddr   (write_word),
    .wdata   (write_slice[0]),
    .rclk    (core_clk),
    .rce     (read_enable[3]),
    .raddr   (read_word),
    .rdata   (read_slice[3][0])
  );

  imd_sram_orig orig_bank1_half1_slice1 (
    .test_en (test_en),
    .wclk    (fabric_clk),
    .wce     (write_enable[3]),
    .waddr   (write_word),
    .wdata   (write_slice[1]),
    .rclk    (core_clk),
    .rce     (read_enable[3]),
    .raddr   (read_word),
    .rdata   (read_slice[3][1])
  );

  imd_sram_orig orig_bank1_half1_slice2 (
    .test_en (test_en),
    .wclk    (fabric_clk),
    .wce     (write_enable[3]),
    .waddr   (write_word),
    .wdata   (write_slice[2]),
    .rclk    (core_clk),
    .rce     (read_enable[3]),
    .raddr   (read_word),
    .rdata   (read_slice[3][2])
  );

endmodule
