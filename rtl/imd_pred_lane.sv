// Prediction lane

module imd_pred_lane
  import imd_pkg::SAMPLE_BITS, imd_pkg::TILE_BITS, imd_pkg::REF_LEN, imd_pkg::NUM_CANDS, imd_pkg::cand_mode;
#(
  parameter int TAG_WIDTH = 8,

  // rows of the back end (4, 2 or 1), which takes a tile every 4 / ROWS cycles
  parameter int ROWS = 4,

  // fixed by the pipeline: cycles from a tile to its prediction, and to its reference array
  parameter int PRED_LATENCY = 10 + 4 / ROWS,
  parameter int REF_DELAY = 3
) (
  input  logic                           clk,
  input  logic                           rst,

  input  logic                           in_valid,
  input  logic [2:0]                     in_log2w,
  input  logic [2:0]                     in_log2h,
  input  logic                           in_chroma,
  input  logic [6:0]                     in_mode,
  input  logic [2:0]                     in_tx,
  input  logic [2:0]                     in_ty,
  input  logic [TAG_WIDTH-1:0]           in_tag,

  // reference array and DC value of the tile given REF_DELAY cycles before
  input  logic [REF_LEN*SAMPLE_BITS-1:0] in_ref,
  input  logic [SAMPLE_BITS-1:0]         in_dc,

  output logic                           out_valid,
  output logic [TILE_BITS-1:0]           out_pred,
  output logic [TAG_WIDTH-1:0]           out_tag
);

  if (ROWS != 4 && ROWS != 2 && ROWS != 1) begin : g_rows_check
    $error("imd_pred_lane: ROWS is 4, 2 or 1");
  end

  if (PRED_LATENCY != 10 + 4 / ROWS || REF_DELAY != 3) begin : g_timing
    $error("imd_pred_lane: PRED_LATENCY is 10 + 4 / ROWS and REF_DELAY is 3");
  end

  // the decode knows the candidate modes only
  function automatic logic candidate(input logic [6:0] mode);
    for (int k = 0; k < NUM_CANDS; k++) begin
      if (mode == cand_mode(5'(k))) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst && in_valid) begin
      assert (candidate(in_mode))
        else $error("imd_pred_lane: mode %0d is not a candidate", in_mode);
    end
  end

  // valid and tag alongside the datapath
  logic [PRED_LATENCY-1:0] valid_pipe;
  logic [TAG_WIDTH-1:0]    tag_pipe [PRED_LATENCY];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[PRED_LATENCY-2:0], in_valid};
    end
  end

  // Invert the tag at every stage, because the flip-flops give only an inverted output
  // and a plain chain would need an inverter between each pair.
  always_ff @(posedge clk) begin
    tag_pipe[0] <= ~in_tag;
    for (int s = 1; s < PRED_LATENCY; s++) begin
      tag_pipe[s] <= ~tag_pipe[s-1];
    end
  end

  assign out_valid = valid_pipe[PRED_LATENCY-1];
  assign out_tag = PRED_LATENCY % 2 == 1 ? ~tag_pipe[PRED_LATENCY-1] : tag_pipe[PRED_LATENCY-1];

  // a narrow lane takes a tile every 4 / ROWS cycles at most
  if (ROWS < 4) begin : g_spacing_check
    always_ff @(posedge clk) begin
      if (!rst && in_valid) begin
        assert (valid_pipe[4/ROWS-2:0] == '0)
          else $error("imd_pred_lane: tile within %0d cycles of the last one", 4 / ROWS);
      end
    end
  end

  // decoded tile, carried along the stages
  typedef struct packed {
    logic       planar;
    logic       dc;
    logic       vertical;
    logic       far_side;
    logic       far_steps;
    logic [4:0] far_position;
    logic       gauss;
    logic       smooth;
    logic       linear;
    logic       planar_smooth;
    logic       corner_copy;
    logic [3:0] slope;
    logic [2:0] log2w;
    logic [2:0] log2h;
    logic [2:0] tx;
    logic [2:0] ty;
  } tile_t;

  // what the stages after the cut still need
  typedef struct packed {
    logic       planar;
    logic       dc;
    logic       vertical;
    logic       gauss;
    logic       smooth;
    logic       linear;
    logic       planar_smooth;
    logic       corner_copy;
    logic [2:0] log2w;
    logic [2:0] log2h;
    logic [2:0] tx;
    logic [2:0] ty;
  } late_t;

  // decode the mode, cycle 0
  tile_t              tile_1;
  logic               negative_1;
  logic signed [8:0]  angle_1;
  logic [2:0]         along_1;
  logic signed [13:0] first_position_1;
  logic [5:0]         reach_1;
  logic [14:0]        inverse_1;
  logic [18:0]        along_inverse_1;

  imd_pred_lane_decode u_decode (
    .clk            (clk),
    .in_mode        (in_mode),
    .in_log2w       (in_log2w),
    .in_log2h       (in_log2h),
    .in_chroma      (in_chroma),
    .in_tx          (in_tx),
    .in_ty          (in_ty),
    .planar         (tile_1.planar),
    .dc             (tile_1.dc),
    .vertical       (tile_1.vertical),
    .negative       (negative_1),
    .far_side       (tile_1.far_side),
    .far_steps      (tile_1.far_steps),
    .far_position   (tile_1.far_position),
    .gauss          (tile_1.gauss),
    .smooth         (tile_1.smooth),
    .linear         (tile_1.linear),
    .planar_smooth  (tile_1.planar_smooth),
    .corner_copy    (tile_1.corner_copy),
    .angle          (angle_1),
    .slope          (tile_1.slope),
    .along          (along_1),
    .log2w          (tile_1.log2w),
    .log2h          (tile_1.log2h),
    .tx             (tile_1.tx),
    .ty             (tile_1.ty),
    .first_position (first_position_1),
    .reach          (reach_1),
    .inverse        (inverse_1),
    .along_inverse  (along_inverse_1)
  );

  // find the PDPC run and groups, cycles 0 to 2
  logic [11:0] side_block_3 [3];
  logic [2:0]  side_fine_3;
  logic [4:0]  side_offset_3 [4];
  logic        side_reverse_3;
  logic        side_smooth_3;
  logic        pdpc_planar_3;
  logic        pdpc_relative_3;
  logic        pdpc_active_3;
  logic [1:0]  pdpc_scale_3;
  logic [1:0]  pdpc_along_3;
  logic [1:0]  pdpc_across_3;

  imd_pred_lane_reach u_reach (
    .clk       (clk),
    .in_mode   (in_mode),
    .in_log2w  (in_log2w),
    .in_log2h  (in_log2h),
    .in_chroma (in_chroma),
    .in_tx     (in_tx),
    .in_ty     (in_ty),
    .block     (side_block_3),
    .fine      (side_fine_3),
    .offset    (side_offset_3),
    .reverse   (side_reverse_3),
    .smooth    (side_smooth_3),
    .planar    (pdpc_planar_3),
    .relative  (pdpc_relative_3),
    .active    (pdpc_active_3),
    .scale     (pdpc_scale_3),
    .along     (pdpc_along_3),
    .across    (pdpc_across_3)
  );

  // place the rows, cycle 1
  tile_t              tile_2;
  logic [4:0]         fraction_2 [4];
  logic [4:0]         shift_2 [4];
  logic signed [7:0]  origin_2;
  logic               project_2;
  logic               far_reach_2;
  logic signed [20:0] projection_2;

  imd_pred_lane_place u_place (
    .clk            (clk),
    .negative       (negative_1),
    .far_side       (tile_1.far_side),
    .angle          (angle_1),
    .along          (along_1),
    .first_position (first_position_1),
    .reach          (reach_1),
    .inverse        (inverse_1),
    .along_inverse  (along_inverse_1),
    .fraction       (fraction_2),
    .shift          (shift_2),
    .origin         (origin_2),
    .project        (project_2),
    .far_reach      (far_reach_2),
    .projection     (projection_2)
  );

  always_ff @(posedge clk) begin
    tile_2 <= tile_1;
  end

  // find the window start, cycle 2
  tile_t             tile_3;
  logic [4:0]        fraction_3 [4];
  logic [4:0]        shift_3 [4];
  logic signed [7:0] origin_3;
  logic              project_3;
  logic              far_reach_3;
  logic [3:0]        fine_cut_3;
  logic [2:0]        coarse_cut_3 [3];
  logic              reverse_3;
  logic [4:0]        side_end_3;
  logic [11:0]       excess_3;
  logic [8:0]        phase_3;
  logic [11:2]       repeat_hit_3;
  logic [16:2]       left_hit_3;
  logic [5:2]        below_hit_3;
  logic [3:0]        right_hit_3 [4];

  imd_pred_lane_window u_window (
    .clk        (clk),
    .planar     (tile_2.planar),
    .dc         (tile_2.dc),
    .vertical   (tile_2.vertical),
    .log2w      (tile_2.log2w),
    .log2h      (tile_2.log2h),
    .tx         (tile_2.tx),
    .ty         (tile_2.ty),
    .origin     (origin_2[6:0]),
    .project    (project_2),
    .far_reach  (far_reach_2),
    .projection (projection_2),
    .fine_cut   (fine_cut_3),
    .coarse_cut (coarse_cut_3),
    .reverse    (reverse_3),
    .side_end   (side_end_3),
    .excess     (excess_3),
    .phase      (phase_3),
    .repeat_hit (repeat_hit_3),
    .left_hit   (left_hit_3),
    .below_hit  (below_hit_3),
    .right_hit  (right_hit_3)
  );

  always_ff @(posedge clk) begin
    tile_3 <= tile_2;
    fraction_3 <= fraction_2;
    shift_3 <= shift_2;
    origin_3 <= origin_2;
    project_3 <= project_2;
    far_reach_3 <= far_reach_2;
  end

  // cut the reference window and project the side samples, cycles 3 and 4
  late_t                  tile_4;
  logic [4:0]             fraction_4 [4];
  logic [4:0]             shift_4 [4];
  logic [SAMPLE_BITS-1:0] window_5 [24];
  logic [SAMPLE_BITS-1:0] dc_5;
  logic [4:0]             pick_5 [10];

  imd_pred_lane_cut u_cut (
    .clk        (clk),
    .in_ref     (in_ref),
    .in_dc      (in_dc),
    .fine_cut   (fine_cut_3),
    .coarse_cut (coarse_cut_3),
    .reverse    (reverse_3),
    .planar     (tile_3.planar || tile_3.dc),
    .far_side   (tile_3.far_side),
    .repeat_hit (repeat_hit_3),
    .left_hit   (left_hit_3),
    .below_hit  (below_hit_3),
    .right_hit  (right_hit_3),
    .window     (window_5),
    .dc         (dc_5)
  );

  imd_pred_lane_project u_project (
    .clk          (clk),
    .project      (project_3),
    .far_reach    (far_reach_3),
    .far_steps    (tile_3.far_steps),
    .far_position (tile_3.far_position),
    .slope        (tile_3.slope),
    .origin       (origin_3),
    .side_end     (side_end_3),
    .excess       (excess_3),
    .phase        (phase_3),
    .pick         (pick_5)
  );

  // cut the PDPC side samples, cycles 3 to 5
  logic [SAMPLE_BITS-1:0] side_6 [4][4];

  imd_pred_lane_side u_side (
    .clk      (clk),
    .in_ref   (in_ref),
    .log2h    (tile_3.log2h),
    .block    (side_block_3),
    .fine     (side_fine_3),
    .offset   (side_offset_3),
    .reverse  (side_reverse_3),
    .smooth   (side_smooth_3),
    .relative (pdpc_relative_3),
    .group    (side_6)
  );

  // carry the PDPC terms to the combine
  localparam int PDPC_FIRST = 3;
  localparam int PDPC_LAST = 9;

  typedef struct packed {
    logic       active;
    logic       planar;
    logic       relative;
    logic [1:0] scale;
    logic [1:0] along;
    logic [1:0] across;
  } pdpc_t;

  pdpc_t pdpc_pipe [PDPC_FIRST:PDPC_LAST];

  assign pdpc_pipe[PDPC_FIRST] = '{pdpc_active_3, pdpc_planar_3, pdpc_relative_3, pdpc_scale_3, pdpc_along_3,
                                   pdpc_across_3};

  // Hold the PDPC fields inverted at every other stage, as the tag is, so that the chain
  // needs no inverters. The fields are true at odd stages. A narrow lane loads each stage
  // with its tile only, so that the fields stay while its rows go on.
  always_ff @(posedge clk) begin
    for (int s = PDPC_FIRST + 1; s <= PDPC_LAST; s++) begin
      if (ROWS == 4 || valid_pipe[s-2]) begin
        pdpc_pipe[s] <= ~pdpc_pipe[s-1];
      end
    end
  end

  // fields and samples as the combine takes them
  pdpc_t                  pdpc_9;
  logic [SAMPLE_BITS-1:0] side_9 [4][ROWS];
  logic [SAMPLE_BITS-1:0] top_9 [4];

  assign pdpc_9 = pdpc_pipe[PDPC_LAST];

  if (ROWS == 4) begin : g_side_tile
    logic [SAMPLE_BITS-1:0] side_pipe [6:PDPC_LAST][4][4];

    assign side_pipe[6] = side_6;

    // Hold the side samples inverted at every other stage, true at even ones.
    // Planar reads its PDPC samples from its own taps, which hold the filtered left sample of
    // each row and the top samples of the tile columns. Group 1 takes the top samples.
    always_ff @(posedge clk) begin
      for (int s = 7; s <= PDPC_LAST; s++) begin
        for (int i = 0; i < 4; i++) begin
          for (int n = 0; n < 4; n++) begin
            side_pipe[s][i][n] <= ~side_pipe[s-1][i][n];
          end
        end
      end
      if (pdpc_pipe[7].planar) begin
        for (int n = 0; n < 4; n++) begin
          side_pipe[8][0][n] <= taps_7[n][0];
          side_pipe[8][1][n] <= taps_7[0][n+1];
          side_pipe[8][2][n] <= taps_7[n][0];
          side_pipe[8][3][n] <= taps_7[n][0];
        end
      end
    end

    always_comb begin
      for (int i = 0; i < 4; i++) begin
        for (int n = 0; n < 4; n++) begin
          side_9[i][n] = ~side_pipe[9][i][n];
        end
      end
    end

    assign top_9 = side_9[1];
  end else begin : g_side_row
    // Hold the groups while the rows go on, and from cycle 7 carry the samples of the lane
    // rows in groups 0, 2 and 3 and the top samples to the combine. The combine reads
    // group 1 of a row from the top samples, so it is not carried.
    localparam int LEFT_GROUPS [3] = '{0, 2, 3};

    logic [SAMPLE_BITS-1:0] side_hold [4][4];
    logic [SAMPLE_BITS-1:0] left_8 [3][ROWS];
    logic [SAMPLE_BITS-1:0] top_8 [4];
    logic [SAMPLE_BITS-1:0] left_9 [3][ROWS];

    always_ff @(posedge clk) begin
      if (valid_pipe[5]) begin
        side_hold <= side_6;
      end
    end

    // planar takes the left sample of the row and the top samples from its taps
    always_ff @(posedge clk) begin
      for (int g = 0; g < 3; g++) begin
        for (int r = 0; r < ROWS; r++) begin
          left_8[g][r] <= pdpc_pipe[7].planar ? taps_7[r][0] : side_hold[LEFT_GROUPS[g]][row_7+2'(r)];
        end
      end
      for (int n = 0; n < 4; n++) begin
        top_8[n] <= pdpc_pipe[7].planar ? taps_7[0][n+1] : side_hold[1][n];
      end
      left_9 <= left_8;
      top_9 <= top_8;
    end

    always_comb begin
      for (int r = 0; r < ROWS; r++) begin
        for (int g = 0; g < 3; g++) begin
          side_9[LEFT_GROUPS[g]][r] = left_9[g][r];
        end
        side_9[1][r] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    tile_4.planar <= tile_3.planar;
    tile_4.dc <= tile_3.dc;
    tile_4.vertical <= tile_3.vertical;
    tile_4.gauss <= tile_3.gauss;
    tile_4.smooth <= tile_3.smooth;
    tile_4.linear <= tile_3.linear;
    tile_4.planar_smooth <= tile_3.planar_smooth;
    tile_4.corner_copy <= tile_3.corner_copy;
    tile_4.log2w <= tile_3.log2w;
    tile_4.log2h <= tile_3.log2h;
    tile_4.tx <= tile_3.tx;
    tile_4.ty <= tile_3.ty;
    fraction_4 <= fraction_3;
    shift_4 <= shift_3;
  end

  // Carry the tile past the cut. A narrow lane holds the tile here while its rows go on.
  late_t      tile_5;
  logic [4:0] fraction_5 [4];
  logic [4:0] shift_5 [4];
  logic       hold_5;

  assign hold_5 = ROWS == 4 || valid_pipe[3];

  always_ff @(posedge clk) begin
    if (hold_5) begin
      tile_5 <= tile_4;
      fraction_5 <= fraction_4;
      shift_5 <= shift_4;
    end
  end

  // count the rows of a held tile, from cycle 5
  logic [1:0] row_5;
  logic [1:0] row_6;
  logic [1:0] row_7;
  logic [1:0] row_9;

  if (ROWS == 4) begin : g_tile_rows
    assign row_5 = 2'd0;
    assign row_6 = 2'd0;
    assign row_7 = 2'd0;
    assign row_9 = 2'd0;
  end else begin : g_row_count
    logic [1:0] row_8;

    always_ff @(posedge clk) begin
      if (rst || valid_pipe[3]) begin
        row_5 <= 2'd0;
      end else begin
        row_5 <= row_5 + 2'(ROWS);
      end
      row_6 <= row_5;
      row_7 <= row_6;
      row_8 <= row_7;
      row_9 <= row_8;
    end
  end

  // rows of the held tile that enter the back end this cycle
  logic [4:0] fraction_rows_5 [ROWS];
  logic [4:0] shift_rows_5 [ROWS];

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      fraction_rows_5[r] = fraction_5[row_5+2'(r)];
      shift_rows_5[r] = shift_5[row_5+2'(r)];
    end
  end

  // take the row taps, cycles 5 and 6
  logic [SAMPLE_BITS-1:0] taps_7 [ROWS][7];

  imd_pred_lane_taps #(
    .ROWS (ROWS)
  ) u_taps (
    .clk           (clk),
    .window        (window_5),
    .in_dc         (dc_5),
    .pick          (pick_5),
    .load          (ROWS == 4 || valid_pipe[4]),
    .row           (row_6),
    .shift         (shift_rows_5),
    .planar        (tile_5.planar),
    .dc            (tile_5.dc),
    .planar_smooth (tile_5.planar_smooth),
    .taps          (taps_7)
  );

  // carry the tile past the taps
  logic       vertical_6;
  logic       corner_copy_6;
  logic       gauss_6;
  logic       smooth_6;
  logic       linear_6;
  logic       flat_6;
  logic       dc_6;
  logic [2:0] log2w_6;
  logic [2:0] log2h_6;
  logic [2:0] tx_6;
  logic [2:0] ty_6;
  logic [4:0] fraction_6 [ROWS];

  always_ff @(posedge clk) begin
    vertical_6 <= tile_5.vertical;
    corner_copy_6 <= tile_5.corner_copy;
    gauss_6 <= tile_5.gauss;
    smooth_6 <= tile_5.smooth;
    linear_6 <= tile_5.linear;
    flat_6 <= tile_5.planar || tile_5.dc;
    dc_6 <= tile_5.dc;
    log2w_6 <= tile_5.log2w;
    log2h_6 <= tile_5.log2h;
    tx_6 <= tile_5.tx;
    ty_6 <= tile_5.ty;
    fraction_6 <= fraction_rows_5;
  end

  // carry the tile to the differences
  logic       vertical_7;
  logic       corner_copy_7;
  logic       gauss_7;
  logic       smooth_7;
  logic       linear_7;
  logic       dc_7;
  logic [2:0] log2w_7;
  logic [2:0] log2h_7;
  logic [2:0] tx_7;
  logic [2:0] ty_7;
  logic [4:0]      fraction_7 [ROWS];
  logic [ROWS-1:0] flat_7;
  logic [4:0]      flat_step_7 [ROWS];
  logic [3:0]      flat_sample_7 [ROWS];
  logic [3:0]      upper_7 [ROWS];
  logic [3:0]      swap_7 [ROWS];

  always_ff @(posedge clk) begin
    vertical_7 <= vertical_6;
    corner_copy_7 <= corner_copy_6;
    gauss_7 <= gauss_6;
    smooth_7 <= smooth_6;
    linear_7 <= linear_6;
    dc_7 <= dc_6;
    log2w_7 <= log2w_6;
    log2h_7 <= log2h_6;
    tx_7 <= tx_6;
    ty_7 <= ty_6;
    fraction_7 <= fraction_6;
  end

  // Copy the row flags for each difference and each sample, to keep their fanout low.
  // Rows past the middle phase interpolate back from the farther tap. Those of the
  // smoothing filters also trade their outer differences, so that the smaller weight
  // takes the two-digit row.
  always_ff @(posedge clk) begin
    flat_7 <= {ROWS{flat_6}};
    for (int r = 0; r < ROWS; r++) begin
      flat_step_7[r] <= {5{flat_6}};
      flat_sample_7[r] <= {4{flat_6}};
      upper_7[r] <= {4{fraction_6[r][4] && (gauss_6 || smooth_6 || fraction_6[r][3:0] != 4'd0)}};
      swap_7[r] <= {4{!flat_6 && !linear_6 && (gauss_6 || smooth_6) && fraction_6[r][4]}};
    end
  end

  // take the tap differences and the filter weights, cycle 7
  logic signed [10:0]   near_8 [ROWS][4];
  logic signed [10:0]   second_8 [ROWS][4];
  logic signed [10:0]   third_8 [ROWS][4];
  logic [SAMPLE_BITS:0] base_8 [ROWS][4];
  logic [8:0]           weight_a_8 [ROWS][4];
  logic [8:0]           weight_b_8 [ROWS][4];
  logic [5:0]           weight_c_8 [ROWS][4];

  imd_pred_lane_delta #(
    .ROWS (ROWS)
  ) u_delta (
    .clk         (clk),
    .taps        (taps_7),
    .planar_step (flat_step_7),
    .planar      (flat_sample_7),
    .upper       (upper_7),
    .swap        (swap_7),
    .near        (near_8),
    .second      (second_8),
    .third       (third_8),
    .base        (base_8)
  );

  imd_pred_lane_weights #(
    .ROWS (ROWS)
  ) u_weights (
    .clk         (clk),
    .gauss       (gauss_7),
    .smooth      (smooth_7),
    .linear      (linear_7),
    .planar      (flat_7),
    .dc          (dc_7),
    .corner_copy (corner_copy_7),
    .fraction    (fraction_7),
    .row         (row_7),
    .log2w       (log2w_7),
    .log2h       (log2h_7),
    .tx          (tx_7),
    .ty          (ty_7),
    .weight_a    (weight_a_8),
    .weight_b    (weight_b_8),
    .weight_c    (weight_c_8)
  );

  // filter and clip the rows, cycles 8 and 9
  logic [SAMPLE_BITS-1:0] clipped_9 [ROWS][4];
  logic [SAMPLE_BITS-1:0] sample_10 [ROWS][4];

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    imd_pred_lane_filter u_filter (
      .clk      (clk),
      .near     (near_8[r]),
      .second   (second_8[r]),
      .third    (third_8[r]),
      .base     (base_8[r]),
      .weight_a (weight_a_8[r]),
      .weight_b (weight_b_8[r]),
      .weight_c (weight_c_8[r]),
      .clipped  (clipped_9[r]),
      .sample   (sample_10[r])
    );
  end

  // carry the order flag past the filter
  logic vertical_8;
  logic vertical_9;
  logic vertical_10;

  always_ff @(posedge clk) begin
    vertical_8 <= vertical_7;
    vertical_9 <= vertical_8;
    vertical_10 <= vertical_9;
  end

  // finish PDPC and order the tile, cycles 9 and 10
  logic [SAMPLE_BITS-1:0] filtered_10 [ROWS][4];

  imd_pred_lane_pdpc #(
    .ROWS (ROWS)
  ) u_pdpc (
    .clk      (clk),
    .group    (side_9),
    .above    (top_9),
    .row      (row_9),
    .active   (pdpc_9.active),
    .planar   (pdpc_9.planar),
    .relative (pdpc_9.relative),
    .scale    (pdpc_9.scale),
    .along    (pdpc_9.along),
    .across   (pdpc_9.across),
    .clipped  (clipped_9),
    .sample   (sample_10),
    .filtered (filtered_10)
  );

  if (ROWS == 4) begin : g_tile_order
    imd_pred_lane_output u_output (
      .clk      (clk),
      .sample   (filtered_10),
      .vertical (vertical_10),
      .pred     (out_pred)
    );
  end else begin : g_row_order
    logic [1:0] row_10;

    always_ff @(posedge clk) begin
      row_10 <= row_9;
    end

    // Write the rows into their places of the tile as they arrive, a horizontal mode's row
    // being a column of the tile. The tile is whole once its last row is written.
    always_ff @(posedge clk) begin
      for (int r = 0; r < ROWS; r++) begin
        for (int y = 0; y < 4; y++) begin
          for (int x = 0; x < 4; x++) begin
            if (vertical_10 && 2'(y) == row_10 + 2'(r)) begin
              out_pred[SAMPLE_BITS*(4*y+x) +: SAMPLE_BITS] <= filtered_10[r][x];
            end else if (!vertical_10 && 2'(x) == row_10 + 2'(r)) begin
              out_pred[SAMPLE_BITS*(4*y+x) +: SAMPLE_BITS] <= filtered_10[r][y];
            end
          end
        end
      end
    end
  end

endmodule
