// Prediction lane row filter

module imd_pred_lane_filter
  import imd_pkg::SAMPLE_BITS;
(
  input  logic                 clk,

  input  logic signed [10:0]   near [4],
  input  logic signed [10:0]   second [4],
  input  logic signed [10:0]   third [4],
  input  logic [SAMPLE_BITS:0] base [4],
  input  logic [8:0]           weight_a [4],
  input  logic [8:0]           weight_b [4],
  input  logic [5:0]           weight_c [4],

  output logic [SAMPLE_BITS-1:0] clipped [4],
  output logic [SAMPLE_BITS-1:0] sample [4]
);

  localparam int ROWS = 10;
  localparam int LEVELS = 4;

  // rows left after each level of 3:2 compressors, before the register
  localparam int COUNT [LEVELS+1] = '{10, 7, 5, 4, 3};

  // rounding offset, less the sign bits that the partial products carry inverted
  localparam logic [17:0] OFFSET = 18'(32 - 2 * ((1 << 11) + (1 << 13) + (1 << 15)) - (1 << 11) - (1 << 13));

  // one radix-4 digit times a difference, ones' complement when negative
  function automatic logic [17:0] partial(input logic [2:0] code, input logic signed [10:0] value, input int place);
    logic [11:0] product;
    product = code[1] ? {value, 1'b0} : (code[0] ? {value[10], value} : 12'd0);
    if (code[2]) begin
      product = ~product;
    end

    // invert the sign bit instead of extending it
    return 18'({!product[11], product[10:0]}) << (2 * place);
  endfunction

  // partial product rows of each sample
  logic [17:0] row [4][ROWS];

  always_comb begin
    for (int x = 0; x < 4; x++) begin
      // the +1 of a negative digit goes into the empty low bits of a later row
      row[x][0] = {2'b00, base[x], 5'd0} | (18'(weight_b[x][8]) << 4);
      row[x][1] = partial(weight_a[x][2:0], near[x], 0);
      row[x][2] = partial(weight_a[x][5:3], near[x], 1) | 18'(weight_a[x][2]);
      row[x][3] = partial(weight_a[x][8:6], near[x], 2) | (18'(weight_a[x][5]) << 2);
      row[x][4] = partial(weight_b[x][2:0], second[x], 0);
      row[x][5] = partial(weight_b[x][5:3], second[x], 1) | 18'(weight_b[x][2]);
      row[x][6] = partial(weight_b[x][8:6], second[x], 2) | (18'(weight_b[x][5]) << 2);
      row[x][7] = partial(weight_c[x][2:0], third[x], 0);
      row[x][8] = partial(weight_c[x][5:3], third[x], 1) | 18'(weight_c[x][2]);
      row[x][9] = OFFSET | (18'(weight_a[x][8]) << 4) | (18'(weight_c[x][5]) << 2);
    end
  end

  // compress to three rows
  logic [17:0] tree [4][LEVELS+1][ROWS];

  always_comb begin
    for (int x = 0; x < 4; x++) begin
      for (int l = 0; l <= LEVELS; l++) begin
        for (int i = 0; i < ROWS; i++) begin
          tree[x][l][i] = '0;
        end
      end
      tree[x][0] = row[x];

      for (int l = 0; l < LEVELS; l++) begin
        for (int g = 0; g < COUNT[l] / 3; g++) begin
          logic [17:0] a;
          logic [17:0] b;
          logic [17:0] c;
          a = tree[x][l][3*g];
          b = tree[x][l][3*g+1];
          c = tree[x][l][3*g+2];
          tree[x][l+1][2*g] = a ^ b ^ c;
          tree[x][l+1][2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
        end
        for (int i = 3 * (COUNT[l] / 3); i < COUNT[l]; i++) begin
          tree[x][l+1][i-COUNT[l]/3] = tree[x][l][i];
        end
      end
    end
  end

  // Fold the offset row in and resolve the carry out of the six bits below the rounding
  // point, so only the upper twelve bits of two rows and one carry are registered.
  logic [17:0] sum_row [4];
  logic [17:0] carry_row [4];
  logic [6:0]  low [4];

  always_comb begin
    for (int x = 0; x < 4; x++) begin
      sum_row[x] = tree[x][LEVELS][0] ^ tree[x][LEVELS][1] ^ tree[x][LEVELS][2];
      carry_row[x] = ((tree[x][LEVELS][0] & tree[x][LEVELS][1]) | (tree[x][LEVELS][0] & tree[x][LEVELS][2])
                   | (tree[x][LEVELS][1] & tree[x][LEVELS][2])) << 1;
      low[x] = {1'b0, sum_row[x][5:0]} + {1'b0, carry_row[x][5:0]};
    end
  end

  logic [11:0] sum_late [4];
  logic [11:0] carry_late [4];
  logic [3:0]  round_late;

  always_ff @(posedge clk) begin
    for (int x = 0; x < 4; x++) begin
      sum_late[x] <= sum_row[x][17:6];
      carry_late[x] <= carry_row[x][17:6];
      round_late[x] <= low[x][6];
    end
  end

  // add the upper bits and clip to the sample range
  logic [11:0] whole [4];

  always_comb begin
    for (int x = 0; x < 4; x++) begin
      whole[x] = sum_late[x] + carry_late[x] + 12'(round_late[x]);
    end
  end

  always_comb begin
    for (int x = 0; x < 4; x++) begin
      if (whole[x][11]) begin
        clipped[x] = '0;
      end else if (whole[x][10]) begin
        clipped[x] = '1;
      end else begin
        clipped[x] = whole[x][9:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    sample <= clipped;
  end

endmodule
