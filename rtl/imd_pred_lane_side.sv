// Prediction lane PDPC side cut

module imd_pred_lane_side
  import imd_pkg::SAMPLE_BITS, imd_pkg::REF_LEN;
(
  input  logic                           clk,

  input  logic [REF_LEN*SAMPLE_BITS-1:0] in_ref,
  input  logic [2:0]                     log2h,
  input  logic [11:0]                    block [3],
  input  logic [2:0]                     fine,
  input  logic [4:0]                     offset [4],
  input  logic                           reverse,
  input  logic                           smooth,
  input  logic                           relative,

  output logic [SAMPLE_BITS-1:0]         group [4][4]
);

  localparam int RUN = 20;
  localparam int COARSE = RUN + 7;

  // Over all block sizes, modes and tiles, group i starts only at the run offsets set in REACH[i].
  localparam logic [16:0] REACH [4] = '{17'h1113f, 17'h0017f, 17'h0003f, 17'h0010f};

  logic [SAMPLE_BITS-1:0] entry [REF_LEN];

  always_comb begin
    for (int i = 0; i < REF_LEN; i++) begin
      entry[i] = in_ref[SAMPLE_BITS*i +: SAMPLE_BITS];
    end
  end

  // take the run in steps of 8 in the cut's cycle, since the array arrives late
  logic [SAMPLE_BITS-1:0] coarse [COARSE];

  always_comb begin
    for (int p = 0; p < COARSE; p++) begin
      coarse[p] = '0;
      for (int q = 0; q < 12; q++) begin
        if (8 * q + p < REF_LEN) begin
          coarse[p] |= entry[8*q+p] & {SAMPLE_BITS{block[p/9][q]}};
        end
      end
    end
  end

  logic [SAMPLE_BITS-1:0] corner;

  always_comb begin
    case (log2h)
      3'd2: corner = entry[8];
      3'd3: corner = entry[16];
      3'd4: corner = entry[32];
      default: corner = entry[64];
    endcase
  end

  logic [SAMPLE_BITS-1:0] coarse_late [COARSE];
  logic [2:0]             fine_late;
  logic [4:0]             offset_late [4];
  logic                   reverse_late;
  logic                   smooth_late;
  logic                   relative_late;
  logic [SAMPLE_BITS-1:0] corner_late;

  always_ff @(posedge clk) begin
    coarse_late <= coarse;
    fine_late <= fine;
    offset_late <= offset;
    reverse_late <= reverse;
    smooth_late <= smooth;
    relative_late <= relative;
    corner_late <= corner;
  end

  // shift by the last steps
  logic [SAMPLE_BITS-1:0] level [4][COARSE];

  always_comb begin
    level[3] = coarse_late;
    for (int k = 2; k >= 0; k--) begin
      for (int p = 0; p < COARSE; p++) begin
        if (p >= RUN + (1 << k) - 1) begin
          level[k][p] = '0;
        end else if (fine_late[k]) begin
          level[k][p] = level[k+1][p+(1<<k)];
        end else begin
          level[k][p] = level[k+1][p];
        end
      end
    end
  end

  // pick the four groups and turn those of the left column around
  logic [SAMPLE_BITS-1:0] picked [4][4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int e = 0; e < 4; e++) begin
        picked[i][e] = '0;
        for (int o = 0; o <= 16; o++) begin
          if (REACH[i][o] && offset_late[i] == 5'(o)) begin
            picked[i][e] = level[0][o+e];
          end
        end
      end
    end
  end

  logic [SAMPLE_BITS-1:0] group_late [4][4];
  logic                   smooth_group;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      for (int r = 0; r < 4; r++) begin
        if (i == 1 && relative_late) begin
          group_late[i][r] <= corner_late;
        end else if (reverse_late) begin
          group_late[i][r] <= picked[i][3-r];
        end else begin
          group_late[i][r] <= picked[i][r];
        end
      end
    end
    smooth_group <= smooth_late;
  end

  // [1 2 1] filter of filtered mode 2, whose nine raw entries sit in groups 0, 1 and 3
  logic [SAMPLE_BITS-1:0] raw [9];
  logic [SAMPLE_BITS-1:0] smoothed [7];

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      raw[e] = group_late[0][e];
      raw[4+e] = group_late[1][e];
    end
    raw[8] = group_late[3][0];
    for (int j = 0; j < 7; j++) begin
      smoothed[j] = SAMPLE_BITS'(({2'b00, raw[j]} + {1'b0, raw[j+1], 1'b0} + {2'b00, raw[j+2]} + 12'd2) >> 2);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      for (int e = 0; e < 4; e++) begin
        group[i][e] <= smooth_group ? smoothed[i+e] : group_late[i][e];
      end
    end
  end

endmodule
