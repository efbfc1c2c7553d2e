// Prediction lane tile order

module imd_pred_lane_output
  import imd_pkg::SAMPLE_BITS, imd_pkg::TILE_BITS;
(
  input  logic                   clk,

  input  logic [SAMPLE_BITS-1:0] sample [4][4],
  input  logic                   vertical,

  output logic [TILE_BITS-1:0]   pred
);

  // turn horizontal modes back to tile order
  logic [TILE_BITS-1:0] tile;

  // Start from a defined word, because a word filled piecewise in two orders
  // reads as a combinational loop to the open synthesis front end.
  always_comb begin
    tile = '0;
    for (int r = 0; r < 4; r++) begin
      for (int i = 0; i < 4; i++) begin
        if (vertical) begin
          tile[SAMPLE_BITS*(4*r+i) +: SAMPLE_BITS] = sample[r][i];
        end else begin
          tile[SAMPLE_BITS*(4*i+r) +: SAMPLE_BITS] = sample[r][i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    pred <= tile;
  end

endmodule
