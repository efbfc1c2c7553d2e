// Prediction lane tap differences

module imd_pred_lane_delta
  import imd_pkg::SAMPLE_BITS;
#(
  parameter int ROWS = 4
) (
  input  logic                   clk,

  input  logic [SAMPLE_BITS-1:0] taps [ROWS][7],
  input  logic [4:0]             planar_step [ROWS],
  input  logic [3:0]             planar [ROWS],
  input  logic [3:0]             upper [ROWS],
  input  logic [3:0]             swap [ROWS],

  output logic signed [10:0]     near [ROWS][4],
  output logic signed [10:0]     second [ROWS][4],
  output logic signed [10:0]     third [ROWS][4],
  output logic [SAMPLE_BITS:0]   base [ROWS][4]
);

  // neighbour differences, or for planar the corner samples less left and top
  logic signed [10:0] difference [ROWS][6];

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      difference[r][0] = $signed({1'b0, planar_step[r][0] ? taps[r][6] : taps[r][1]}) - $signed({1'b0, taps[r][0]});
      for (int j = 1; j < 5; j++) begin
        difference[r][j] = $signed({1'b0, planar_step[r][j] ? taps[r][5] : taps[r][j+1]}) - $signed({1'b0, taps[r][j]});
      end
      difference[r][5] = $signed({1'b0, taps[r][6]}) - $signed({1'b0, taps[r][5]});
    end
  end

  // base samples in units of 32: twice the nearer tap, or top plus left for planar
  logic [SAMPLE_BITS:0] middle [ROWS][4];

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      for (int x = 0; x < 4; x++) begin
        if (planar[r][x]) begin
          middle[r][x] = {1'b0, taps[r][x+1]} + {1'b0, taps[r][0]};
        end else begin
          middle[r][x] = {upper[r][x] ? taps[r][x+2] : taps[r][x+1], 1'b0};
        end
      end
    end
  end

  // Give each sample its own three differences, so the filter takes them without a select.
  // Planar rows weight the above-right difference by column, and rows past the middle
  // phase of the smoothing filters trade the outer differences.
  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      for (int x = 0; x < 4; x++) begin
        near[r][x] <= difference[r][x+1];
        second[r][x] <= planar[r][x] ? difference[r][0] : (swap[r][x] ? difference[r][x+2] : difference[r][x]);
        third[r][x] <= swap[r][x] ? difference[r][x] : difference[r][x+2];
      end
    end
    base <= middle;
  end

endmodule
