// Reconstruction intake

module imd_neighbour_intake
  import imd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  recon_valid,
  output logic                  recon_ready,
  input  logic [TILE_BITS-1:0]  recon_data,
  input  logic                  recon_last,
  input  logic [INFO_BITS-1:0]  recon_info,

  input  logic                  tag_valid,
  input  logic [TAG_BITS-1:0]   ctu_tag,

  output logic                  luma_push_col,
  output logic [7:0]            luma_col_address,
  output logic [TILE_BITS-1:0]  luma_col_data,
  output logic                  luma_push_row,
  output logic [7:0]            luma_row_address,
  output logic [TILE_BITS-1:0]  luma_row_data,
  output logic [2:0]            luma_pending,
  input  logic                  luma_space_next,

  output logic                  chroma_push_col,
  output logic [6:0]            chroma_col_address,
  output logic [TILE_BITS+6:0]  chroma_col_data,
  output logic                  chroma_push_row,
  output logic [6:0]            chroma_row_address,
  output logic [TILE_BITS+6:0]  chroma_row_data,
  input  logic                  chroma_space_next,

  output logic                  mode_write,
  output logic [3:0]            mode_shape,
  output logic [1:0]            mode_quarter_x,
  output logic [1:0]            mode_quarter_y,
  output logic [6:0]            mode_value,

  output logic                  recon_done_valid,
  output logic [3:0]            recon_done_shape,
  output logic [3:0]            recon_done_bx,
  output logic [3:0]            recon_done_by
);

  localparam int MODE_LSB = TILE_BITS - 7;

  logic [TAG_BITS-1:0]  tag;
  logic [3:0]           shape;
  logic [3:0]           bx;
  logic [3:0]           by;
  logic [1:0]           component;
  logic [4:0]           tile;
  logic [6:0]           mode;
  logic                 accept;
  logic                 beat_valid;
  logic [TILE_BITS-1:0] beat_data;
  logic                 beat_last;
  logic [INFO_BITS-1:0] beat_info;
  logic                 take;
  logic                 is_luma;
  logic [2:0]           log2w;
  logic [2:0]           log2h;
  logic [1:0]           columns_log2;
  logic [1:0]           rows_log2;
  logic [4:0]           tile_x;
  logic [4:0]           tile_y;
  logic [4:0]           columns_last;
  logic [4:0]           rows_last;
  logic                 bottom;
  logic                 right;
  logic                 cr;
  logic                 split_col;
  logic                 split_row;
  logic [3:0]           col_position;
  logic [3:0]           row_position;
  logic                 col_second;
  logic                 row_second;
  logic                 col_done;
  logic                 row_done;
  logic [TILE_BITS-1:0] col_assembly;
  logic [TILE_BITS-1:0] row_assembly;
  logic [TILE_BITS-1:0] col_word;
  logic [TILE_BITS-1:0] row_word;
  logic [7:0]           col_address;
  logic [7:0]           row_address;
  logic                 push_luma_col;
  logic                 push_luma_row;
  logic                 push_chroma_col;
  logic                 push_chroma_row;
  logic [7:0]           push_col_address;
  logic [7:0]           push_row_address;
  logic [6:0]           push_mode;
  logic                 push_col_mode;
  logic                 push_row_mode;
  logic [TILE_BITS-1:0] luma_col_word;
  logic [TILE_BITS-1:0] luma_row_word;

  // Register the port at the pin
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= recon_valid && recon_ready;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= recon_data;
    beat_last <= recon_last;
    beat_info <= recon_info;
  end

  // Copy the block's place for the scheduler, away from the intake's own loads
  always_ff @(posedge clk) begin
    recon_done_shape <= recon_info[9:6];
    recon_done_bx <= recon_info[13:10];
    recon_done_by <= recon_info[17:14];
  end

  // Beat fields
  assign tag = beat_info[5:0];
  assign shape = beat_info[9:6];
  assign bx = beat_info[13:10];
  assign by = beat_info[17:14];
  assign component = beat_info[19:18];
  assign tile = beat_info[24:20];
  assign mode = beat_info[33:27];

  assign accept = beat_valid;
  assign take = accept && tag_valid && tag == ctu_tag;
  assign is_luma = component == 2'd0;
  assign cr = component == 2'd2;

  // Locate the tile
  assign log2w = shape_log2w(shape);
  assign log2h = shape_log2h(shape);
  assign columns_log2 = is_luma ? 2'(log2w - 3'd2) : 2'(log2w - 3'd3);
  assign rows_log2 = is_luma ? 2'(log2h - 3'd2) : 2'(log2h - 3'd3);
  assign tile_x = tile & ((5'd1 << columns_log2) - 5'd1);
  assign tile_y = tile >> columns_log2;
  assign columns_last = (5'd1 << columns_log2) - 5'd1;
  assign rows_last = (5'd1 << rows_log2) - 5'd1;
  assign bottom = tile_y == rows_last;
  assign right = tile_x == columns_last;

  // Chroma segments of 16 samples keep Cb and Cr in words of their own.
  assign split_col = log2w == 3'd5;
  assign split_row = log2h == 3'd5;

  // Place edge samples
  always_comb begin
    if (is_luma || split_col) begin
      col_position = {tile_x[1:0], 2'b00};
    end else begin
      col_position = {cr, tile_x[0], 2'b00};
    end
    if (is_luma || split_row) begin
      row_position = {tile_y[1:0], 2'b00};
    end else begin
      row_position = {cr, tile_y[0], 2'b00};
    end
  end

  // Select the quarter by comparison, because a part-select written at a
  // variable offset is mistranslated by the open synthesis front end.
  always_comb begin
    col_word = col_assembly;
    row_word = row_assembly;
    for (int quarter = 0; quarter < 4; quarter++) begin
      for (int j = 0; j < 4; j++) begin
        if (col_position[3:2] == 2'(quarter)) begin
          col_word[10 * (4 * quarter + j) +: 10] = beat_data[10 * (12 + j) +: 10];
        end
        if (row_position[3:2] == 2'(quarter)) begin
          row_word[10 * (4 * quarter + j) +: 10] = beat_data[10 * (4 * j + 3) +: 10];
        end
      end
    end
  end

  // Find finished words
  always_comb begin
    if (is_luma) begin
      col_done = bottom && (tile_x[1:0] == 2'd3 || right);
      row_done = right && (tile_y[1:0] == 2'd3 || bottom);
      col_second = tile_x[2];
      row_second = tile_y[2];
    end else begin
      col_done = bottom && right && (split_col || cr);
      row_done = bottom && right && (split_row || cr);
      col_second = split_col && cr;
      row_second = split_row && cr;
    end
  end

  imd_neighbour_address u_col_address (
    .shape    (shape),
    .position (bx),
    .row      (1'b0),
    .second   (col_second),
    .chroma   (!is_luma),
    .address  (col_address)
  );

  imd_neighbour_address u_row_address (
    .shape    (shape),
    .position (by),
    .row      (1'b1),
    .second   (row_second),
    .chroma   (!is_luma),
    .address  (row_address)
  );

  // Keep partial words
  always_ff @(posedge clk) begin
    if (rst) begin
      col_assembly <= '0;
      row_assembly <= '0;
    end else if (take) begin
      if (bottom) begin
        col_assembly <= col_word;
      end
      if (right) begin
        row_assembly <= row_word;
      end
    end
  end

  // Push finished words a cycle later, from the assembly registers
  always_ff @(posedge clk) begin
    if (rst) begin
      push_luma_col <= 1'b0;
      push_luma_row <= 1'b0;
      push_chroma_col <= 1'b0;
      push_chroma_row <= 1'b0;
    end else begin
      push_luma_col <= take && is_luma && col_done;
      push_luma_row <= take && is_luma && row_done;
      push_chroma_col <= take && !is_luma && col_done;
      push_chroma_row <= take && !is_luma && row_done;
    end
    push_col_address <= col_address;
    push_row_address <= row_address;
    push_mode <= mode;
    push_col_mode <= log2w <= 3'd3;
    push_row_mode <= log2h <= 3'd3;
  end

  // Carry the mode in the top sample of short luma segments
  always_comb begin
    luma_col_word = col_assembly;
    luma_row_word = row_assembly;
    if (push_col_mode) begin
      luma_col_word[MODE_LSB +: 7] = push_mode;
    end
    if (push_row_mode) begin
      luma_row_word[MODE_LSB +: 7] = push_mode;
    end
  end

  // Queue finished words
  assign luma_push_col = push_luma_col;
  assign luma_push_row = push_luma_row;
  assign luma_col_address = push_col_address;
  assign luma_row_address = push_row_address;
  assign luma_col_data = luma_col_word;
  assign luma_row_data = luma_row_word;

  assign chroma_push_col = push_chroma_col;
  assign chroma_push_row = push_chroma_row;
  assign chroma_col_address = push_col_address[6:0];
  assign chroma_row_address = push_row_address[6:0];
  assign chroma_col_data = {push_mode, col_assembly};
  assign chroma_row_data = {push_mode, row_assembly};

  // Record the returned mode
  assign mode_write = take && beat_last;
  assign mode_shape = shape;
  assign mode_quarter_x = bx[3:2];
  assign mode_quarter_y = by[3:2];
  assign mode_value = mode;

  // Promise the luma words of the beat in hand and, while ready is high, of
  // the beat at the pin, two at most.
  assign luma_pending = 3'(take && is_luma && col_done) + 3'(take && is_luma && row_done)
                        + (recon_ready ? 3'd2 : 3'd0);

  // Hold beats back while a queue could not take the words of the next beat.
  always_ff @(posedge clk) begin
    if (rst) begin
      recon_ready <= 1'b0;
    end else begin
      recon_ready <= luma_space_next && chroma_space_next;
    end
  end

  // Report the block done with its last beat, a cycle before its last words
  // are pushed. A gather that the report starts is taken a cycle later at the
  // earliest and looks its first word up a cycle after that, so every word
  // of the block is queued by then.
  assign recon_done_valid = take && beat_last;

endmodule
