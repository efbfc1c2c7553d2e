// DC values of Cb and Cr

module imd_neighbour_chroma_dc
  import imd_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 clear,

  input  logic [TILE_BITS-1:0] top_data,
  input  logic [15:0]          top_mask,
  input  logic                 top_cb_valid,
  input  logic                 top_cr_valid,
  input  logic [TILE_BITS-1:0] left_data,
  input  logic [15:0]          left_mask,
  input  logic                 left_cb_valid,
  input  logic                 left_cr_valid,
  input  logic                 left_second,

  input  logic [2:0]           log2w,
  input  logic [2:0]           log2h,
  input  logic                 left_ok,
  input  logic                 above_ok,
  input  sample_t              cb_left_first,
  input  sample_t              cb_top_first,
  input  sample_t              cr_left_first,
  input  sample_t              cr_top_first,

  output sample_t              cb_dc,
  output sample_t              cr_dc
);

  logic [11:0] top_quarter [4];
  logic [11:0] left_quarter [4];
  logic        top_cb;
  logic        top_cr;
  logic        left_cb;
  logic        left_cr;
  logic        left_quarter_second;
  logic [13:0] top_low;
  logic [13:0] top_high;
  logic [13:0] top_all;
  logic [13:0] left_low;
  logic [13:0] left_high;
  logic [13:0] left_all;
  logic [13:0] top_cb_sum;
  logic [13:0] top_cr_sum;
  logic [13:0] left_cb_sum;
  logic [13:0] left_cr_sum;
  logic [13:0] cb_first;
  logic [13:0] cb_second;
  logic [13:0] cr_first;
  logic [13:0] cr_second;
  logic [13:0] cb_top_fill;
  logic [13:0] cb_left_fill;
  logic [13:0] cr_top_fill;
  logic [13:0] cr_left_fill;
  logic [13:0] cb_term_first;
  logic [13:0] cb_term_second;
  logic [13:0] cr_term_first;
  logic [13:0] cr_term_second;
  logic [14:0] cb_total;
  logic [14:0] cr_total;
  logic [2:0]  shift;
  logic [14:0] round;
  logic        square;
  logic        wide;
  logic        two_words;
  logic        cb_first_fill;
  logic        cr_first_fill;
  logic        cb_first_side_top;
  logic        cr_first_side_top;
  logic        cb_second_fill;
  logic        cr_second_fill;
  logic        cb_second_side_top;
  logic        cr_second_side_top;
  logic        cb_second_used;
  logic        cr_second_used;
  sample_t     cb_top_value;
  sample_t     cb_left_value;
  sample_t     cr_top_value;
  sample_t     cr_left_value;

  function automatic logic [11:0] quarter(input logic [TILE_BITS-1:0] data,
                                          input logic [15:0] mask,
                                          input int q);
    logic [11:0] sum;
    sum = '0;
    for (int j = 4 * q; j < 4 * q + 4; j++) begin
      if (mask[j]) begin
        sum = sum + 12'(data[10 * j +: 10]);
      end
    end
    return sum;
  endfunction

  // Sum quarters of each word once for both components. A word that holds
  // both has Cb in quarters 0 and 1 and Cr in quarters 2 and 3, and the masks
  // cover the samples of the valid components only.
  always_ff @(posedge clk) begin
    if (rst) begin
      top_cb <= 1'b0;
      top_cr <= 1'b0;
      left_cb <= 1'b0;
      left_cr <= 1'b0;
    end else begin
      top_cb <= top_cb_valid;
      top_cr <= top_cr_valid;
      left_cb <= left_cb_valid;
      left_cr <= left_cr_valid;
    end
    left_quarter_second <= left_second;
    for (int q = 0; q < 4; q++) begin
      top_quarter[q] <= quarter(top_data, top_mask, q);
      left_quarter[q] <= quarter(left_data, left_mask, q);
    end
  end

  // Add up each component
  assign top_low = 14'(top_quarter[0]) + 14'(top_quarter[1]);
  assign top_high = 14'(top_quarter[2]) + 14'(top_quarter[3]);
  assign top_all = top_low + top_high;
  assign left_low = 14'(left_quarter[0]) + 14'(left_quarter[1]);
  assign left_high = 14'(left_quarter[2]) + 14'(left_quarter[3]);
  assign left_all = left_low + left_high;

  assign top_cb_sum = top_cr ? top_low : top_all;
  assign top_cr_sum = top_cb ? top_high : top_all;
  assign left_cb_sum = left_cr ? left_low : left_all;
  assign left_cr_sum = left_cb ? left_high : left_all;

  // Top words go first, left words second on square blocks
  always_ff @(posedge clk) begin
    if (clear) begin
      cb_first <= '0;
      cb_second <= '0;
      cr_first <= '0;
      cr_second <= '0;
    end else begin
      if (top_cb) begin
        cb_first <= top_cb_sum;
      end
      if (top_cr) begin
        cr_first <= top_cr_sum;
      end
      if (left_cb && !left_quarter_second) begin
        cb_first <= left_cb_sum;
      end
      if (left_cb && left_quarter_second) begin
        cb_second <= left_cb_sum;
      end
      if (left_cr && !left_quarter_second) begin
        cr_first <= left_cr_sum;
      end
      if (left_cr && left_quarter_second) begin
        cr_second <= left_cr_sum;
      end
    end
  end

  // Fill unavailable sides
  assign cb_top_value = left_ok ? cb_left_first : sample_t'(512);
  assign cb_left_value = above_ok ? cb_top_first : sample_t'(512);
  assign cr_top_value = left_ok ? cr_left_first : sample_t'(512);
  assign cr_left_value = above_ok ? cr_top_first : sample_t'(512);

  always_ff @(posedge clk) begin
    cb_top_fill <= 14'(cb_top_value) << (log2w > 3'd4 ? 3'd4 : log2w);
    cb_left_fill <= 14'(cb_left_value) << (log2h > 3'd4 ? 3'd4 : log2h);
    cr_top_fill <= 14'(cr_top_value) << (log2w > 3'd4 ? 3'd4 : log2w);
    cr_left_fill <= 14'(cr_left_value) << (log2h > 3'd4 ? 3'd4 : log2h);
  end

  // Pick sides by shape
  assign square = log2w == log2h;
  assign wide = log2w > log2h;
  assign two_words = square || log2w == 3'd5 || log2h == 3'd5;

  // Settle the choices a cycle early to start the sums from registers, a copy
  // for each component to keep the fan-out of the original unit.
  always_ff @(posedge clk) begin
    cb_first_fill <= (square || wide) ? !above_ok : !left_ok;
    cb_first_side_top <= square || wide;
    cb_second_fill <= wide ? !above_ok : !left_ok;
    cb_second_side_top <= wide;
    cb_second_used <= two_words;
    cr_first_fill <= (square || wide) ? !above_ok : !left_ok;
    cr_first_side_top <= square || wide;
    cr_second_fill <= wide ? !above_ok : !left_ok;
    cr_second_side_top <= wide;
    cr_second_used <= two_words;
    shift <= square ? log2w + 3'd1 : (wide ? log2w : log2h);
    round <= 15'd1 << (square ? log2w : (wide ? log2w - 3'd1 : log2h - 3'd1));
  end

  always_comb begin
    if (!cb_first_fill) begin
      cb_term_first = cb_first;
    end else if (cb_first_side_top) begin
      cb_term_first = cb_top_fill;
    end else begin
      cb_term_first = cb_left_fill;
    end
    if (!cb_second_used) begin
      cb_term_second = '0;
    end else if (!cb_second_fill) begin
      cb_term_second = cb_second;
    end else if (cb_second_side_top) begin
      cb_term_second = cb_top_fill;
    end else begin
      cb_term_second = cb_left_fill;
    end
    if (!cr_first_fill) begin
      cr_term_first = cr_first;
    end else if (cr_first_side_top) begin
      cr_term_first = cr_top_fill;
    end else begin
      cr_term_first = cr_left_fill;
    end
    if (!cr_second_used) begin
      cr_term_second = '0;
    end else if (!cr_second_fill) begin
      cr_term_second = cr_second;
    end else if (cr_second_side_top) begin
      cr_term_second = cr_top_fill;
    end else begin
      cr_term_second = cr_left_fill;
    end
  end

  always_ff @(posedge clk) begin
    cb_total <= 15'(cb_term_first) + 15'(cb_term_second) + round;
    cr_total <= 15'(cr_term_first) + 15'(cr_term_second) + round;
  end

  assign cb_dc = sample_t'(cb_total >> shift);
  assign cr_dc = sample_t'(cr_total >> shift);

endmodule
