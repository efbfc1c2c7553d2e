// Prediction lane PDPC combine

module imd_pred_lane_pdpc
  import imd_pkg::SAMPLE_BITS;
#(
  parameter int ROWS = 4
) (
  input  logic                   clk,

  input  logic [SAMPLE_BITS-1:0] group [4][ROWS],
  input  logic [SAMPLE_BITS-1:0] above [4],
  input  logic [1:0]             row,
  input  logic                   active,
  input  logic                   planar,
  input  logic                   relative,
  input  logic [1:0]             scale,
  input  logic [1:0]             along,
  input  logic [1:0]             across,
  input  logic [SAMPLE_BITS-1:0] clipped [ROWS][4],

  input  logic [SAMPLE_BITS-1:0] sample [ROWS][4],
  output logic [SAMPLE_BITS-1:0] filtered [ROWS][4]
);

  // Over all block sizes, modes and tiles, the weight of column i is 32 >> k only for the
  // k set in ALONG_SHIFTS[i], and that of row r only for those in ACROSS_SHIFTS[r].
  localparam logic [5:0] ALONG_SHIFTS [4] = '{6'h15, 6'h37, 6'h3e, 6'h2a};
  localparam logic [5:0] ACROSS_SHIFTS [4] = '{6'h11, 6'h26, 6'h14, 6'h08};

  // one-hot weight shift of each column and row, none where the weight is zero
  logic [5:0] along_shift [4];
  logic [5:0] across_shift [ROWS];

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      logic [5:0] along_code;

      along_code = {1'b0, along, 2'(n), 1'b0} >> scale;
      along_shift[n] = active ? 6'(6'd1 << along_code) & ALONG_SHIFTS[n] : 6'd0;
    end
    for (int r = 0; r < ROWS; r++) begin
      logic [5:0] across_code;
      logic [1:0] tile_row;

      tile_row = row + 2'(r);
      across_code = {1'b0, across, tile_row, 1'b0} >> scale;
      across_shift[r] = planar ? 6'(6'd1 << across_code) & ACROSS_SHIFTS[tile_row] : 6'd0;
    end
  end

  // Split a weighted difference d * 32 >> k into its whole part in units of 64 and the
  // six bits below it, to add the parts apart. The whole part fits ten bits, as k >= 0.
  function automatic logic [15:0] split(input logic signed [SAMPLE_BITS:0] difference, input logic [5:0] shift);
    logic [SAMPLE_BITS-1:0] whole;
    logic [5:0]             rest;
    whole = '0;
    rest = '0;
    for (int k = 0; k < 6; k++) begin
      if (shift[k]) begin
        whole |= SAMPLE_BITS'(difference >>> (k + 1));
        rest |= 6'(difference << (5 - k));
      end
    end
    return {whole, rest};
  endfunction

  // Take the differences to the prediction a cycle early, from the clipped samples before
  // their register. Modes 18 and 50 take theirs to the corner, which group 1 holds.
  // Group 1 holds the samples above the tile, so its entry for a row is read from above.
  logic signed [SAMPLE_BITS:0] left_difference [ROWS][4];
  logic signed [SAMPLE_BITS:0] top_difference [ROWS][4];

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      for (int i = 0; i < 4; i++) begin
        logic [SAMPLE_BITS-1:0] side;
        logic [SAMPLE_BITS-1:0] base;

        if (i == 1) begin
          side = planar || relative ? group[0][r] : above[row+2'(r)];
        end else begin
          side = group[i][r];
        end
        base = relative ? above[0] : clipped[r][i];
        left_difference[r][i] = $signed({1'b0, side}) - $signed({1'b0, base});
        top_difference[r][i] = $signed({1'b0, above[i]}) - $signed({1'b0, clipped[r][i]});
      end
    end
  end

  logic signed [SAMPLE_BITS:0] left_late [ROWS][4];
  logic signed [SAMPLE_BITS:0] top_late [ROWS][4];
  logic [5:0]                  along_late [4];
  logic [5:0]                  across_late [ROWS];

  always_ff @(posedge clk) begin
    left_late <= left_difference;
    top_late <= top_difference;
    along_late <= along_shift;
    across_late <= across_shift;
  end

  // weight, round and add the terms to the prediction
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      for (int i = 0; i < 4; i++) begin
        logic [15:0]        left;
        logic [15:0]        top;
        logic [1:0]         carry;
        logic signed [11:0] result;

        left = split(left_late[r][i], along_late[i]);
        top = split(top_late[r][i], across_late[r]);
        carry = 2'(({2'b00, left[5:0]} + {2'b00, top[5:0]} + 8'd32) >> 6);
        result = $signed({2'b00, sample[r][i]}) + 12'($signed(left[15:6])) + 12'($signed(top[15:6]))
               + $signed({10'd0, carry});

        // clip, for modes 18 and 50
        if (result < 0) begin
          filtered[r][i] = '0;
        end else if (result > 12'sd1023) begin
          filtered[r][i] = '1;
        end else begin
          filtered[r][i] = result[SAMPLE_BITS-1:0];
        end
      end
    end
  end

endmodule
