// Scheduler shape walker

module imd_scheduler_shape
  import imd_pkg::*;
#(
  parameter int SHAPE = 13
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       clear,
  input  logic       enable,
  input  logic [4:0] width_units,
  input  logic [4:0] height_units,
  input  logic       recon_valid,
  input  logic [3:0] recon_bx,
  input  logic [3:0] recon_by,
  input  logic       issue,
  output logic       ready,
  output logic       finished,
  output logic       last_block,
  output logic [3:0] block_x,
  output logic [3:0] block_y
);

  // shape geometry in 4-sample units
  localparam int COLUMN_SHIFT = int'(shape_log2w(4'(SHAPE))) - 2;
  localparam int ROW_SHIFT = int'(shape_log2h(4'(SHAPE))) - 2;
  localparam int COLUMN_BITS = 4 - COLUMN_SHIFT;
  localparam int ROW_BITS = 4 - ROW_SHIFT;
  localparam int INDEX_BITS = COLUMN_BITS + ROW_BITS;

  // bit of the shape's z-scan index that holds a column or row bit
  function automatic int index_place(input bit is_row, input int k);
    int morton;
    int place;
    morton = is_row ? 2 * (k + ROW_SHIFT) + 1 : 2 * (k + COLUMN_SHIFT);
    place = 0;
    for (int q = COLUMN_SHIFT; q < 4; q++) begin
      if (2 * q < morton) begin
        place++;
      end
    end
    for (int q = ROW_SHIFT; q < 4; q++) begin
      if (2 * q + 1 < morton) begin
        place++;
      end
    end
    return place;
  endfunction

  // index distance between neighbours whose column (or row) differs at bit t
  function automatic int index_step(input bit is_row, input int t);
    int step;
    step = 1 << index_place(is_row, t);
    for (int k = 0; k < t; k++) begin
      step -= 1 << index_place(is_row, k);
    end
    return step;
  endfunction

  localparam int COLUMN_PLACE [4] = '{index_place(1'b0, 0), index_place(1'b0, 1), index_place(1'b0, 2), index_place(1'b0, 3)};
  localparam int ROW_PLACE [4] = '{index_place(1'b1, 0), index_place(1'b1, 1), index_place(1'b1, 2), index_place(1'b1, 3)};
  localparam int COLUMN_STEP [4] = '{index_step(1'b0, 0), index_step(1'b0, 1), index_step(1'b0, 2), index_step(1'b0, 3)};
  localparam int ROW_STEP [4] = '{index_step(1'b1, 0), index_step(1'b1, 1), index_step(1'b1, 2), index_step(1'b1, 3)};

  function automatic logic [1:0] trailing_zeros(input logic [2:0] value);
    if (value[0]) begin
      return 2'd0;
    end
    if (value[1]) begin
      return 2'd1;
    end
    if (value[2]) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction

  // window slot of a neighbour 1 to 8 blocks back, none otherwise
  function automatic logic [7:0] window_slot(input logic [2:0] base, input int distance);
    logic [2:0] slot;
    slot = base - 3'(distance);
    if (distance >= 1 && distance <= 8) begin
      return 8'd1 << slot;
    end
    return 8'd0;
  endfunction

  logic [INDEX_BITS-1:0] index;
  logic [COLUMN_BITS-1:0]      column;
  logic [ROW_BITS-1:0]      row;
  logic [4:0]            columns;
  logic [4:0]            rows;
  logic                  in_picture;
  logic                  corner;
  logic                  skip;
  logic                  advance;
  logic [7:0]            window;
  logic [7:0]            awaited;
  logic [7:0]            recon_slot;
  logic [7:0]            wait_next;
  logic [7:0]            wait_mask;
  logic                  stage_valid;
  logic                  stage_last;
  logic [COLUMN_BITS-1:0]      recon_column;
  logic [ROW_BITS-1:0]      recon_row;
  logic [INDEX_BITS-1:0] recon_index;
  logic [INDEX_BITS-1:0] recon_age;

  // unpack the z-scan index
  always_comb begin
    for (int k = 0; k < COLUMN_BITS; k++) begin
      column[k] = index[COLUMN_PLACE[k]];
    end
    for (int k = 0; k < ROW_BITS; k++) begin
      row[k] = index[ROW_PLACE[k]];
    end
  end

  assign block_x = 4'(column) << COLUMN_SHIFT;
  assign block_y = 4'(row) << ROW_SHIFT;

  // blocks wholly inside the picture
  assign columns = width_units >> COLUMN_SHIFT;
  assign rows = height_units >> ROW_SHIFT;
  assign in_picture = (5'(column) < columns) && (5'(row) < rows);

  // The Morton index grows with x and with y, so the bottom-right block of
  // the picture part is the shape's last searched block.
  assign corner = (5'(column) == columns - 5'd1) && (5'(row) == rows - 5'd1);

  // The z-scan distance to a neighbour depends only on the trailing bits of
  // the column and row, so it is read from two small constant tables.
  always_comb begin
    int column_down;
    int column_up;
    int row_down;
    int row_up;
    column_down = COLUMN_STEP[trailing_zeros(3'(column))];
    column_up = COLUMN_STEP[trailing_zeros(~3'(column))];
    row_down = ROW_STEP[trailing_zeros(3'(row))];
    row_up = ROW_STEP[trailing_zeros(~3'(row))];

    // block leaving the window
    wait_next = 8'd1 << index[2:0];

    // left and below-left
    if (column != '0) begin
      wait_next |= window_slot(index[2:0], column_down);
      if (row != '1) begin
        wait_next |= window_slot(index[2:0], column_down - row_up);
      end
    end

    // above, above-left and above-right
    if (row != '0) begin
      wait_next |= window_slot(index[2:0], row_down);
      if (column != '0) begin
        wait_next |= window_slot(index[2:0], column_down + row_down);
      end
      if (column != '1) begin
        wait_next |= window_slot(index[2:0], row_down - column_up);
      end
    end
  end

  // step over blocks outside the picture
  assign skip = enable && !finished && !in_picture && window[index[2:0]];
  assign advance = issue || skip;

  // readiness of the next block
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      stage_valid <= 1'b0;
      stage_last <= 1'b0;
      wait_mask <= '0;
    end else begin
      stage_valid <= enable && !finished && in_picture && !advance;
      stage_last <= corner;
      wait_mask <= wait_next;
    end
  end

  // z-scan index of a reconstructed block
  assign recon_column = COLUMN_BITS'(recon_bx >> COLUMN_SHIFT);
  assign recon_row = ROW_BITS'(recon_by >> ROW_SHIFT);

  always_comb begin
    recon_index = '0;
    for (int k = 0; k < COLUMN_BITS; k++) begin
      recon_index[COLUMN_PLACE[k]] = recon_column[k];
    end
    for (int k = 0; k < ROW_BITS; k++) begin
      recon_index[ROW_PLACE[k]] = recon_row[k];
    end
  end

  // Let a reconstruction released in this cycle count at once, which takes
  // one cycle off the neighbour loop. recon_valid comes from the intake's beat
  // registers through its tag compare, so it enters at the last gate.
  assign awaited = wait_mask & ~window;
  assign recon_slot = 8'd1 << recon_index[2:0];
  assign ready = stage_valid && (awaited == 8'd0 || (recon_valid && (awaited & ~recon_slot) == 8'd0));
  assign last_block = stage_last;

  // Check that a reconstructed block is one of the last eight, because a
  // stray or repeated recon_done would release a dependent block early.
  assign recon_age = index - recon_index - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst && recon_valid) begin
      assert (int'(recon_age) < 8);
    end
  end

  // Window bit k tells whether the block among the last eight whose index
  // ends in k is reconstructed or was skipped. A block is issued only over
  // a set bit, so every older block is known to be reconstructed.
  always_ff @(posedge clk) begin
    if (rst) begin
      index <= '0;
      window <= '1;
      finished <= 1'b1;
    end else if (clear) begin
      index <= '0;
      window <= '1;
      finished <= (columns == 5'd0) || (rows == 5'd0);
    end else begin
      if (recon_valid) begin
        window[recon_index[2:0]] <= 1'b1;
      end
      if (advance) begin
        index <= index + 1'b1;
        window[index[2:0]] <= skip;
      end
      if (issue && stage_last) begin
        finished <= 1'b1;
      end
    end
  end

endmodule
