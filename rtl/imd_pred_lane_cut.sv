// Prediction lane reference window cut

module imd_pred_lane_cut
  import imd_pkg::SAMPLE_BITS, imd_pkg::REF_LEN;
(
  input  logic                           clk,

  input  logic [REF_LEN*SAMPLE_BITS-1:0] in_ref,
  input  logic [SAMPLE_BITS-1:0]         in_dc,
  input  logic [3:0]                     fine_cut,
  input  logic [2:0]                     coarse_cut [3],
  input  logic                           reverse,
  input  logic                           planar,
  input  logic                           far_side,
  input  logic [11:2]                    repeat_hit,
  input  logic [16:2]                    left_hit,
  input  logic [5:2]                     below_hit,
  input  logic [3:0]                     right_hit [4],

  output logic [SAMPLE_BITS-1:0]         window [24],
  output logic [SAMPLE_BITS-1:0]         dc
);

  localparam int PAD = 24;
  localparam int SPAN = 128;

  logic [SAMPLE_BITS-1:0] entry [REF_LEN];

  always_comb begin
    for (int i = 0; i < REF_LEN; i++) begin
      entry[i] = in_ref[SAMPLE_BITS*i +: SAMPLE_BITS];
    end
  end

  // The entry past the top row repeats its last sample and the one below the left column
  // its first, as angular modes 3, 54, 56, 64 and 65 reach one sample past the array.
  logic [SAMPLE_BITS-1:0] padded [SPAN];

  always_comb begin
    for (int j = 0; j < SPAN; j++) begin
      if (j >= PAD + 17 && j < PAD + REF_LEN && (j - PAD) % 8 == 1) begin
        padded[j] = repeat_hit[(j-PAD)/8] ? entry[j-PAD-1] : entry[j-PAD];
      end else if (j >= PAD && j < PAD + REF_LEN) begin
        padded[j] = entry[j-PAD];
      end else if (j == PAD - 1) begin
        padded[j] = entry[0];
      end else begin
        padded[j] = '0;
      end
    end
  end

  // shift right by the three large steps of the cut
  localparam int NEAR = 24 + 16 - 1;

  logic [SAMPLE_BITS-1:0] coarse [7:4][SPAN];

  always_comb begin
    coarse[7] = padded;
    for (int k = 6; k >= 4; k--) begin
      for (int p = 0; p < SPAN; p++) begin
        if (p >= 24 + (1 << k) - 1) begin
          coarse[k][p] = '0;
        end else if (coarse_cut[k-4][p/32] && p + (1 << k) < SPAN) begin
          coarse[k][p] = coarse[k+1][p+(1<<k)];
        end else if (coarse_cut[k-4][p/32]) begin
          coarse[k][p] = '0;
        end else begin
          coarse[k][p] = coarse[k+1][p];
        end
      end
    end
  end

  // planar side samples: left column of the tile rows, below-left and above-right
  logic [SAMPLE_BITS-1:0] left [6];
  logic [SAMPLE_BITS-1:0] below [3];
  logic [SAMPLE_BITS-1:0] right [3];

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      left[i] = '0;
      for (int q = 2; q <= 16; q++) begin
        left[i] |= entry[4*q-i] & {SAMPLE_BITS{left_hit[q]}};
      end
    end
    for (int i = 0; i < 3; i++) begin
      below[i] = '0;
      right[i] = '0;
      for (int h = 2; h <= 5; h++) begin
        below[i] |= entry[(1<<h)-i] & {SAMPLE_BITS{below_hit[h]}};
      end
      for (int h = 2; h <= 5; h++) begin
        for (int w = 2; w <= 5; w++) begin
          if ((2 << h) + (1 << w) + i < REF_LEN) begin
            right[i] |= entry[(2<<h)+(1<<w)+i] & {SAMPLE_BITS{right_hit[h-2][w-2]}};
          end
        end
      end
    end
  end

  // Register halfway through the shift, as the array arrives late in the cycle. The
  // selects are held once and not copied for their fanout, because synthesis merges the
  // copies anyway and each would only add an inverter.
  logic [SAMPLE_BITS-1:0] coarse_late [NEAR];
  logic [3:0]             cut_late;
  logic                   reverse_late;
  logic                   planar_late;
  logic                   far_side_late;
  logic [SAMPLE_BITS-1:0] left_late [6];
  logic [SAMPLE_BITS-1:0] below_late [3];
  logic [SAMPLE_BITS-1:0] right_late [3];
  logic [SAMPLE_BITS-1:0] far_late [4];
  logic [SAMPLE_BITS-1:0] dc_late;

  always_ff @(posedge clk) begin
    for (int p = 0; p < NEAR; p++) begin
      coarse_late[p] <= coarse[4][p];
    end
    cut_late <= fine_cut;
    reverse_late <= reverse;
    planar_late <= planar;
    far_side_late <= far_side;
    left_late <= left;
    below_late <= below;
    right_late <= right;
    for (int i = 0; i < 4; i++) begin
      far_late[i] <= entry[32+8*i];
    end
    dc_late <= in_dc;
  end

  // shift right by the small steps
  logic [SAMPLE_BITS-1:0] level [5][NEAR];

  always_comb begin
    level[4] = coarse_late;
    for (int k = 3; k >= 0; k--) begin
      for (int p = 0; p < NEAR; p++) begin
        if (p >= 24 + (1 << k) - 1) begin
          level[k][p] = '0;
        end else if (cut_late[k] && p + (1 << k) < NEAR) begin
          level[k][p] = level[k+1][p+(1<<k)];
        end else if (cut_late[k]) begin
          level[k][p] = '0;
        end else begin
          level[k][p] = level[k+1][p];
        end
      end
    end
  end

  // turn horizontal windows around, then place the planar and far samples
  logic [SAMPLE_BITS-1:0] placed [24];

  always_comb begin
    for (int p = 0; p < 24; p++) begin
      placed[p] = reverse_late ? level[0][23-p] : level[0][p];
    end
    for (int i = 0; i < 6; i++) begin
      if (planar_late) begin
        placed[6+i] = left_late[i];
      end
    end
    for (int i = 0; i < 3; i++) begin
      if (planar_late) begin
        placed[12+i] = below_late[i];
        placed[15+i] = right_late[i];
      end
    end
    if (far_side_late) begin
      for (int i = 0; i < 4; i++) begin
        placed[20+i] = far_late[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    window <= placed;
    dc <= dc_late;
  end

endmodule
