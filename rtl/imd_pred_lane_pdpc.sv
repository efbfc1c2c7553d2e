// Prediction lane PDPC combine

module imd_pred_lane_pdpc
  import imd_pkg::SAMPLE_BITS;
(
  input  logic                   clk,

  input  logic [SAMPLE_BITS-1:0] group [4][4],
  input  logic                   active,
  input  logic                   flat,
  input  logic                   relative,
  input  logic [1:0]             scale,
  input  logic [1:0]             along,
  input  logic [1:0]             across,

  input  logic [SAMPLE_BITS-1:0] sample [4][4],
  output logic [SAMPLE_BITS-1:0] filtered [4][4]
);

  // Over all block sizes, modes and tiles, the weight of column i is 32 >> k only for the
  // k set in ALONG_SHIFTS[i], and that of row r only for those in ACROSS_SHIFTS[r].
  localparam logic [5:0] ALONG_SHIFTS [4] = '{6'h15, 6'h37, 6'h3e, 6'h2a};
  localparam logic [5:0] ACROSS_SHIFTS [4] = '{6'h11, 6'h26, 6'h14, 6'h08};

  // shift of each column and row weight, 6 for none
  logic [2:0] along_shift [4];
  logic [2:0] across_shift [4];

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      logic [5:0] along_code;
      logic [5:0] across_code;

      along_code = {1'b0, along, 2'(n), 1'b0} >> scale;
      across_code = {1'b0, across, 2'(n), 1'b0} >> scale;
      along_shift[n] = active && along_code < 6'd6 ? along_code[2:0] : 3'd6;
      across_shift[n] = flat && across_code < 6'd6 ? across_code[2:0] : 3'd6;
    end
  end

  logic [SAMPLE_BITS-1:0] group_late [4][4];
  logic [2:0]             along_late [4];
  logic [2:0]             across_late [4];
  logic                   shared_late;
  logic                   relative_late;

  always_ff @(posedge clk) begin
    group_late <= group;
    along_late <= along_shift;
    across_late <= across_shift;
    shared_late <= flat || relative;
    relative_late <= relative;
  end

  // weighted differences to the left and top samples, rounded and added to the prediction
  function automatic logic signed [17:0] weighted(input logic signed [11:0] difference, input logic [2:0] shift,
                                                  input logic [5:0] shifts);
    weighted = '0;
    for (int k = 0; k < 6; k++) begin
      if (shifts[k] && shift == 3'(k)) begin
        weighted = 18'(difference) <<< (5 - k);
      end
    end
  endfunction

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int i = 0; i < 4; i++) begin
        logic [SAMPLE_BITS-1:0] side;
        logic [SAMPLE_BITS-1:0] base;
        logic signed [17:0]     sum;
        logic signed [12:0]     result;

        side = i == 1 && shared_late ? group_late[0][r] : group_late[i][r];
        base = relative_late ? group_late[1][0] : sample[r][i];
        sum = weighted($signed({2'b00, side}) - $signed({2'b00, base}), along_late[i], ALONG_SHIFTS[i])
            + weighted($signed({2'b00, group_late[1][i]}) - $signed({2'b00, sample[r][i]}), across_late[r],
                       ACROSS_SHIFTS[r])
            + 18'sd32;
        result = $signed({3'b000, sample[r][i]}) + 13'(sum >>> 6);

        // clip, for modes 18 and 50
        if (result < 0) begin
          filtered[r][i] = '0;
        end else if (result > 13'sd1023) begin
          filtered[r][i] = '1;
        end else begin
          filtered[r][i] = result[SAMPLE_BITS-1:0];
        end
      end
    end
  end

endmodule
