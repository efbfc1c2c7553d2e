// Prediction lane row taps

module imd_pred_lane_taps
  import imd_pkg::SAMPLE_BITS;
#(
  parameter int ROWS = 4
) (
  input  logic                   clk,

  input  logic [SAMPLE_BITS-1:0] window [24],
  input  logic [SAMPLE_BITS-1:0] in_dc,
  input  logic [4:0]             pick [10],
  input  logic                   load,
  input  logic [1:0]             row,
  input  logic [4:0]             shift [ROWS],
  input  logic                   planar,
  input  logic                   dc,
  input  logic                   planar_smooth,

  output logic [SAMPLE_BITS-1:0] taps [ROWS][7]
);

  // [1 2 1] filter of the planar samples
  function automatic logic [SAMPLE_BITS-1:0] smoothed(input int c);
    logic [SAMPLE_BITS+1:0] sum;
    sum = {2'b00, window[c-1]} + {1'b0, window[c], 1'b0} + {2'b00, window[c+1]} + 12'd2;
    return SAMPLE_BITS'(sum >> 2);
  endfunction

  // planar layout: top row at 1 to 4, below-left at 5, above-right at 6, left column at 7 to 10
  localparam int SOURCE [10] = '{1, 2, 3, 4, 13, 16, 7, 8, 9, 10};

  logic [SAMPLE_BITS-1:0] flat [10];

  // DC keeps its side samples for PDPC and takes its own value at below-left and above-right
  always_comb begin
    for (int i = 0; i < 10; i++) begin
      if (dc && (i == 4 || i == 5)) begin
        flat[i] = in_dc;
      end else if (planar && planar_smooth) begin
        flat[i] = smoothed(SOURCE[i]);
      end else begin
        flat[i] = window[SOURCE[i]];
      end
    end
  end

  // Over all candidate modes, block sizes and tiles, main array entry t below 10 only ever
  // takes the window positions set in REACH[t], so only those are decoded.
  localparam logic [23:0] REACH [10] = '{
    24'hf00001, 24'he1011f, 24'hc302ff, 24'h8607ff,
    24'h0c3fff, 24'h1977fe, 24'h3beffc, 24'hcfff80,
    24'h007f00, 24'h003e00
  };

  logic [SAMPLE_BITS-1:0] main [24];

  always_comb begin
    for (int t = 0; t < 24; t++) begin
      main[t] = window[t];
    end

    // remap the projected entries
    for (int t = 0; t < 10; t++) begin
      main[t] = '0;
      for (int p = 0; p < 24; p++) begin
        if (REACH[t][p] && pick[t] == 5'(p)) begin
          main[t] = window[p];
        end
      end
    end

    if (planar || dc) begin
      for (int i = 0; i < 10; i++) begin
        main[i+1] = flat[i];
      end
    end
  end

  // Shift each row right by its offset, largest step first. Row r of the tile shifts
  // by less than 1 << (r + 2), and lane row r of a narrow lane takes tile rows up to
  // r + 4 - ROWS.
  function automatic int steps(input int r);
    return r + 6 - ROWS;
  endfunction

  // Register the main array ahead of the row shifts, as the remap, the smoothing and
  // the shifts together take two cycles. Each shift bit gets a copy for every output
  // of its level, because one bit would drive up to 220 inputs.
  logic [SAMPLE_BITS-1:0] main_late [24];
  logic [21:0]            shift_late [ROWS][5];
  logic [ROWS-1:0]        flat_late;

  always_ff @(posedge clk) begin
    if (load) begin
      main_late <= main;
    end
    for (int r = 0; r < ROWS; r++) begin
      for (int k = 0; k < steps(r); k++) begin
        for (int p = 0; p < 7 + (1 << k) - 1; p++) begin
          shift_late[r][k][p] <= shift[r][k];
        end
      end
    end
    flat_late <= {ROWS{planar || dc}};
  end

  logic [SAMPLE_BITS-1:0] level [ROWS][6][24];
  logic [SAMPLE_BITS-1:0] row_taps [ROWS][7];

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      for (int k = 0; k < 6; k++) begin
        for (int p = 0; p < 24; p++) begin
          level[r][k][p] = '0;
        end
      end
      level[r][steps(r)] = main_late;

      for (int k = steps(r) - 1; k >= 0; k--) begin
        for (int p = 0; p < 7 + (1 << k) - 1; p++) begin
          if (shift_late[r][k][p] && p + (1 << k) < 24) begin
            level[r][k][p] = level[r][k+1][p+(1<<k)];
          end else if (!shift_late[r][k][p]) begin
            level[r][k][p] = level[r][k+1][p];
          end
        end
      end

      for (int j = 0; j < 7; j++) begin
        row_taps[r][j] = level[r][0][j];
      end

      // planar rows start with their own left sample
      if (flat_late[r]) begin
        row_taps[r][0] = main_late[7+int'(row)+r];
      end
    end
  end

  always_ff @(posedge clk) begin
    taps <= row_taps;
  end

endmodule
