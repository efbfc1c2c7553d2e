// Prediction lane filter weights

module imd_pred_lane_weights #(
  parameter int ROWS = 4
) (
  input  logic            clk,

  input  logic            gauss,
  input  logic            smooth,
  input  logic            linear,
  input  logic [ROWS-1:0] planar,
  input  logic            dc,
  input  logic            corner_copy,
  input  logic [4:0]      fraction [ROWS],
  input  logic [1:0]      row,
  input  logic [2:0]      log2w,
  input  logic [2:0]      log2h,
  input  logic [2:0]      tx,
  input  logic [2:0]      ty,

  output logic [8:0]      weight_a [ROWS][4],
  output logic [8:0]      weight_b [ROWS][4],
  output logic [5:0]      weight_c [ROWS][4]
);

  // 4-tap interpolation filter fC of H.266 Table 24
  function automatic logic signed [31:0] cubic(input logic [4:0] f);
    case (f)
      5'd0: return {8'sd0, 8'sd64, 8'sd0, 8'sd0};
      5'd1: return {-8'sd1, 8'sd63, 8'sd2, 8'sd0};
      5'd2: return {-8'sd2, 8'sd62, 8'sd4, 8'sd0};
      5'd3: return {-8'sd2, 8'sd60, 8'sd7, -8'sd1};
      5'd4: return {-8'sd2, 8'sd58, 8'sd10, -8'sd2};
      5'd5: return {-8'sd3, 8'sd57, 8'sd12, -8'sd2};
      5'd6: return {-8'sd4, 8'sd56, 8'sd14, -8'sd2};
      5'd7: return {-8'sd4, 8'sd55, 8'sd15, -8'sd2};
      5'd8: return {-8'sd4, 8'sd54, 8'sd16, -8'sd2};
      5'd9: return {-8'sd5, 8'sd53, 8'sd18, -8'sd2};
      5'd10: return {-8'sd6, 8'sd52, 8'sd20, -8'sd2};
      5'd11: return {-8'sd6, 8'sd49, 8'sd24, -8'sd3};
      5'd12: return {-8'sd6, 8'sd46, 8'sd28, -8'sd4};
      5'd13: return {-8'sd5, 8'sd44, 8'sd29, -8'sd4};
      5'd14: return {-8'sd4, 8'sd42, 8'sd30, -8'sd4};
      5'd15: return {-8'sd4, 8'sd39, 8'sd33, -8'sd4};
      5'd16: return {-8'sd4, 8'sd36, 8'sd36, -8'sd4};
      5'd17: return {-8'sd4, 8'sd33, 8'sd39, -8'sd4};
      5'd18: return {-8'sd4, 8'sd30, 8'sd42, -8'sd4};
      5'd19: return {-8'sd4, 8'sd29, 8'sd44, -8'sd5};
      5'd20: return {-8'sd4, 8'sd28, 8'sd46, -8'sd6};
      5'd21: return {-8'sd3, 8'sd24, 8'sd49, -8'sd6};
      5'd22: return {-8'sd2, 8'sd20, 8'sd52, -8'sd6};
      5'd23: return {-8'sd2, 8'sd18, 8'sd53, -8'sd5};
      5'd24: return {-8'sd2, 8'sd16, 8'sd54, -8'sd4};
      5'd25: return {-8'sd2, 8'sd15, 8'sd55, -8'sd4};
      5'd26: return {-8'sd2, 8'sd14, 8'sd56, -8'sd4};
      5'd27: return {-8'sd2, 8'sd12, 8'sd57, -8'sd3};
      5'd28: return {-8'sd2, 8'sd10, 8'sd58, -8'sd2};
      5'd29: return {-8'sd1, 8'sd7, 8'sd60, -8'sd2};
      5'd30: return {8'sd0, 8'sd4, 8'sd62, -8'sd2};
      default: return {8'sd0, 8'sd2, 8'sd63, -8'sd1};
    endcase
  endfunction

  // radix-4 digits {negative, two, one} of a weight
  // A weight of 32 lies outside six-bit two's complement and takes +2 in the top digit.
  function automatic logic [8:0] digits(input logic signed [6:0] k, input int count);
    logic [6:0] bits;
    logic [8:0] code;
    bits = {k[5:0], 1'b0};
    code = '0;
    for (int i = 0; i < count; i++) begin
      code[3*i+2] = bits[2*i+2];
      code[3*i+1] = (bits[2*i+2] && !bits[2*i+1] && !bits[2*i]) || (!bits[2*i+2] && bits[2*i+1] && bits[2*i]);
      code[3*i] = bits[2*i+1] ^ bits[2*i];
    end
    if (k == 7'sd32) begin
      code = 9'b010_000_000;
    end
    return code;
  endfunction

  // filter kinds of the code tables
  localparam int CUBIC = 0;
  localparam int GAUSS = 1;
  localparam int SMOOTH = 2;
  localparam int LINEAR = 3;

  // digit codes of one kind and phase, for the weights of the three differences
  function automatic logic [23:0] code(input int kind, input logic [4:0] f);
    logic signed [7:0] tap [4];
    logic              upper;
    logic [4:0]        half;
    logic signed [6:0] slot_a;
    logic signed [6:0] slot_b;
    logic signed [6:0] slot_c;
    logic              trade;
    half = kind == SMOOTH ? 5'd0 : {1'b0, f[4:1]};
    upper = f[4] && (kind == GAUSS || kind == SMOOTH || f[3:0] != 4'd0);

    // taps of the row filter
    if (kind == LINEAR) begin
      tap[0] = 8'sd0;
      tap[1] = 8'sd64 - $signed({2'b00, f, 1'b0});
      tap[2] = $signed({2'b00, f, 1'b0});
      tap[3] = 8'sd0;
    end else if (kind == GAUSS || kind == SMOOTH) begin
      tap[0] = 8'sd16 - $signed({3'b000, half});
      tap[1] = 8'sd32 - $signed({3'b000, half});
      tap[2] = 8'sd16 + $signed({3'b000, half});
      tap[3] = $signed({3'b000, half});
    end else begin
      {tap[0], tap[1], tap[2], tap[3]} = cubic(f);
    end

    // weights on the three differences around the base tap
    slot_a = 7'(upper ? -(tap[0] + tap[1]) : tap[2] + tap[3]);
    slot_b = 7'(-tap[0]);
    slot_c = 7'(tap[3]);

    // the smaller outer weight takes the two-digit row
    trade = (kind == GAUSS || kind == SMOOTH) && upper;
    if (trade) begin
      slot_b = 7'(tap[3]);
      slot_c = 7'(-tap[0]);
    end
    return {digits(slot_a, 3), digits(slot_b, 3), 6'(digits(slot_c, 2))};
  endfunction

  // Tabulate the codes of every kind and phase, so each row looks its weights up directly.
  typedef logic [31:0][23:0] table_t;

  function automatic table_t tabulate(input int kind);
    table_t codes;
    for (int f = 0; f < 32; f++) begin
      codes[f] = code(kind, 5'(f));
    end
    return codes;
  endfunction

  localparam table_t CUBIC_CODES = tabulate(CUBIC);
  localparam table_t GAUSS_CODES = tabulate(GAUSS);
  localparam table_t SMOOTH_CODES = tabulate(SMOOTH);
  localparam table_t LINEAR_CODES = tabulate(LINEAR);

  // PDPC weight 32 >> ((2 * d) >> nScale) at distance d from the edge, for DC
  logic [1:0] dc_scale;

  assign dc_scale = 2'(({1'b0, log2w} + {1'b0, log2h} - 4'd2) >> 2);

  function automatic logic signed [6:0] dc_weight(input logic [2:0] tile, input logic [1:0] offset);
    logic [5:0] shift;
    shift = {tile, offset, 1'b0} >> dc_scale;
    return shift < 6'd6 ? 7'sd32 - 7'(6'd32 >> shift) : 7'sd32;
  endfunction

  // look the row weights up, then place the planar weights
  logic [23:0]       row_code [ROWS];
  logic [8:0]        planar_a [ROWS];

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      if (linear) begin
        row_code[r] = LINEAR_CODES[fraction[r]];
      end else if (smooth) begin
        row_code[r] = SMOOTH_CODES[fraction[r]];
      end else if (gauss) begin
        row_code[r] = GAUSS_CODES[fraction[r]];
      end else begin
        row_code[r] = CUBIC_CODES[fraction[r]];
      end
      planar_a[r] = digits(dc ? dc_weight(ty, row + 2'(r)) : 7'((6'({ty, row + 2'(r)}) + 6'd1) << (3'd5 - log2h)), 3);
    end
  end

  // planar weight of the above-right sample for each column
  logic signed [6:0] slot_column [4];

  always_comb begin
    for (int x = 0; x < 4; x++) begin
      slot_column[x] = dc ? dc_weight(tx, 2'(x)) : 7'((6'({tx, 2'b00}) + 6'(x) + 6'd1) << (3'd5 - log2w));
    end
  end

  // Give every sample its own codes, so that none of them drives more than one filter.
  // The last sample of a corner copy gets no weights and keeps its base tap.
  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      for (int x = 0; x < 4; x++) begin
        if (row + 2'(r) == 2'd3 && x == 3 && corner_copy) begin
          weight_a[r][x] <= '0;
          weight_b[r][x] <= '0;
          weight_c[r][x] <= '0;
        end else begin
          weight_a[r][x] <= planar[r] ? planar_a[r] : row_code[r][23:15];
          weight_b[r][x] <= planar[r] ? digits(slot_column[x], 3) : row_code[r][14:6];
          weight_c[r][x] <= planar[r] ? 6'd0 : row_code[r][5:0];
        end
      end
    end
  end

endmodule
