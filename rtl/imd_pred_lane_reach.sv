// Prediction lane PDPC reach

module imd_pred_lane_reach (
  input  logic        clk,

  input  logic [6:0]  in_mode,
  input  logic [2:0]  in_log2w,
  input  logic [2:0]  in_log2h,
  input  logic        in_chroma,
  input  logic [2:0]  in_tx,
  input  logic [2:0]  in_ty,

  output logic [11:0] block [3],
  output logic [2:0]  fine,
  output logic [4:0]  offset [4],
  output logic        reverse,
  output logic        smooth,
  output logic        planar,
  output logic        relative,
  output logic        active,
  output logic [1:0]  scale,
  output logic [1:0]  along,
  output logic [1:0]  across
);

  // wide-angle replacement of the candidates with PDPC
  logic       wider;
  logic       taller;
  logic [2:0] ratio;
  logic       replaced;

  assign wider = in_log2w > in_log2h;
  assign taller = in_log2h > in_log2w;
  assign ratio = wider ? in_log2w - in_log2h : in_log2h - in_log2w;

  always_comb begin
    case (in_mode)
      7'd2, 7'd3: replaced = wider;
      7'd10: replaced = wider && ratio >= 3'd2;
      7'd56: replaced = taller && ratio >= 3'd3;
      7'd58: replaced = taller && ratio >= 3'd2;
      7'd64, 7'd65: replaced = taller;
      default: replaced = 1'b0;
    endcase
  end

  // inverse angles of the angular candidates, in the order of their table index
  localparam int INVERSE [16] = '{0, 512, 468, 565, 420, 1365, 161, 4096, 2048, 96, 630, 364, 0, 0, 0, 0};

  // opposite-side step ((x + 1) * invAngle + 256) >> 9 of column x = 4 * along + i
  typedef logic [15:0][2:0][3:0][6:0] step_table_t;

  function automatic step_table_t step_table();
    step_table_t steps;
    for (int v = 0; v < 16; v++) begin
      for (int a = 0; a < 3; a++) begin
        for (int i = 0; i < 4; i++) begin
          steps[v][a][i] = 7'(((4 * a + i + 1) * INVERSE[v] + 256) >> 9);
        end
      end
    end
    return steps;
  endfunction

  localparam step_table_t STEPS = step_table();

  // table index and floor(log2(3 * invAngle - 2)) of the angular candidates
  logic [3:0] mode_index;
  logic [3:0] inverse_log2;
  logic       angular;

  always_comb begin
    angular = 1'b1;
    case ({in_mode, replaced})
      {7'd2, 1'b0}: {mode_index, inverse_log2} = {4'd1, 4'd10};
      {7'd2, 1'b1}: {mode_index, inverse_log2} = {4'd2, 4'd10};
      {7'd3, 1'b0}, {7'd65, 1'b0}: {mode_index, inverse_log2} = {4'd3, 4'd10};
      {7'd3, 1'b1}, {7'd65, 1'b1}: {mode_index, inverse_log2} = {4'd4, 4'd10};
      {7'd10, 1'b0}, {7'd58, 1'b0}: {mode_index, inverse_log2} = {4'd5, 4'd11};
      {7'd10, 1'b1}, {7'd58, 1'b1}: {mode_index, inverse_log2} = {4'd6, 4'd8};
      {7'd54, 1'b0}: {mode_index, inverse_log2} = {4'd7, 4'd13};
      {7'd56, 1'b0}: {mode_index, inverse_log2} = {4'd8, 4'd12};
      {7'd56, 1'b1}: {mode_index, inverse_log2} = {4'd9, 4'd8};
      {7'd64, 1'b0}: {mode_index, inverse_log2} = {4'd10, 4'd10};
      {7'd64, 1'b1}: {mode_index, inverse_log2} = {4'd11, 4'd10};
      default: begin
        {mode_index, inverse_log2} = {4'd0, 4'd15};
        angular = 1'b0;
      end
    endcase
  end

  // nScale, and which side the tile runs along
  logic       mode_vertical;
  logic       mode_planar;
  logic       mode_relative;
  logic [2:0] side_log2;
  logic [4:0] angular_scale;
  logic [1:0] block_scale;

  assign mode_vertical = ((in_mode >= 7'd34) ^ replaced) || in_mode < 7'd2;
  assign mode_planar = in_mode == 7'd0;
  assign mode_relative = in_mode == 7'd18 || in_mode == 7'd50;
  assign side_log2 = mode_vertical ? in_log2h : in_log2w;
  assign angular_scale = {2'b00, side_log2} + 5'd8 - {1'b0, inverse_log2};
  assign block_scale = 2'(({1'b0, in_log2w} + {1'b0, in_log2h} - 4'd2) >> 2);

  logic [2:0] tile_along;
  logic [2:0] tile_across;

  assign tile_along = mode_vertical ? in_tx : in_ty;
  assign tile_across = mode_vertical ? in_ty : in_tx;

  // register the mode, cycle 0
  logic        vertical_1;
  logic        planar_1;
  logic        relative_1;
  logic        active_1;
  logic        smooth_1;
  logic [1:0]  scale_1;
  logic [3:0]  index_1;
  logic [2:0]  along_1;
  logic [2:0]  across_1;
  logic [2:0]  log2h_1;

  always_ff @(posedge clk) begin
    vertical_1 <= mode_vertical;
    planar_1 <= mode_planar;
    relative_1 <= mode_relative;
    active_1 <= mode_planar || mode_relative || (angular && !angular_scale[4]);
    smooth_1 <= !in_chroma && {1'b0, in_log2w} + {1'b0, in_log2h} > 4'd5 && in_mode == 7'd2 && !replaced;
    if (angular) begin
      scale_1 <= angular_scale[4] ? 2'd0 : (angular_scale[3:0] > 4'd2 ? 2'd2 : angular_scale[1:0]);
    end else begin
      scale_1 <= block_scale;
    end
    index_1 <= mode_index;
    along_1 <= tile_along;
    across_1 <= tile_across;
    log2h_1 <= in_log2h;
  end

  // Find the opposite-side step of each column and the columns with a weight, cycle 1.
  // Steps are zero for the modes that read straight across.
  logic [6:0]  step [4];
  logic [3:0]  used;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      step[i] = along_1 <= 3'd2 ? STEPS[index_1][along_1[1:0]][i] : 7'd0;
      used[i] = active_1 && along_1 <= 3'd2 && (6'({along_1, 2'(i)}) << 1) >> scale_1 < 6'd6;
    end
  end

  logic       vertical_2;
  logic       planar_2;
  logic       relative_2;
  logic       active_2;
  logic       smooth_2;
  logic [1:0] scale_2;
  logic [6:0] step_2 [4];
  logic [3:0] used_2;
  logic [2:0] along_2;
  logic [2:0] across_2;
  logic [2:0] log2h_2;

  always_ff @(posedge clk) begin
    vertical_2 <= vertical_1;
    planar_2 <= planar_1;
    relative_2 <= relative_1;
    active_2 <= active_1;
    smooth_2 <= smooth_1;
    scale_2 <= scale_1;
    step_2 <= step;
    used_2 <= used;
    along_2 <= along_1;
    across_2 <= across_1;
    log2h_2 <= log2h_1;
  end

  // place the run in the L array and the groups in the run, cycle 2
  // Vertical modes read the left column downwards, so their run ends at the farthest
  // used step and the groups count back from it.
  logic [6:0] corner;
  logic [6:0] far_step;
  logic [6:0] run_start;
  logic [4:0] group [4];

  assign corner = 7'd2 << log2h_2;

  always_comb begin
    far_step = step_2[0];
    for (int i = 1; i < 4; i++) begin
      if (used_2[i]) begin
        far_step = step_2[i];
      end
    end

    if (vertical_2) begin
      run_start = corner - 7'd4 - {2'b00, across_2, 2'b00} - far_step;
    end else begin
      run_start = corner + 7'd1 + {2'b00, across_2, 2'b00} + step_2[0];
    end
    for (int i = 0; i < 4; i++) begin
      group[i] = '0;
      if (used_2[i]) begin
        group[i] = 5'(vertical_2 ? far_step - step_2[i] : step_2[i] - step_2[0]);
      end
    end

    // Filtered mode 2 reads groups one entry apart. Take nine raw entries, one below the
    // run, and filter them a cycle later.
    if (smooth_2) begin
      run_start = run_start - 7'd1;
      group[0] = 5'd0;
      group[1] = 5'd4;
      group[2] = 5'd0;
      group[3] = 5'd8;
    end
  end

  // Select the run in steps of 8 as one-hot copies, one for every nine run entries, as each
  // bit drives 90 inputs.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      for (int q = 0; q < 12; q++) begin
        block[c][q] <= run_start[6:3] == 4'(q);
      end
    end
    fine <= run_start[2:0];
    offset <= group;
    reverse <= vertical_2;
    smooth <= smooth_2;
    planar <= planar_2;
    relative <= relative_2;
    active <= active_2;
    scale <= scale_2;
    along <= along_2 > 3'd2 ? 2'd3 : along_2[1:0];
    across <= across_2 > 3'd2 ? 2'd3 : across_2[1:0];
  end

endmodule
