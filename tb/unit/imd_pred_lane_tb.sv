// Prediction lane bench

module imd_pred_lane_tb #(
  parameter int ROWS = 4
);

  import imd_pkg::*;

  localparam int TAG_WIDTH = 16;
  localparam int PRED_LATENCY = 10 + 4 / ROWS;

  // a narrow lane takes a tile every 4 / ROWS cycles at most
  localparam int SPACING = 4 / ROWS;
  localparam int REF_DELAY = 3;
  localparam int MAX_VECTORS = 32768;
  localparam int VECTOR_BITS = 1160;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = !clk;

  // run settings
  string vector_file = "build/lane/unit/vectors/lane.hex";
  int    gap_percent = 0;
  int    seed = 1;

  // design ports
  logic                           in_valid;
  logic [2:0]                     in_log2w;
  logic [2:0]                     in_log2h;
  logic                           in_chroma;
  logic [6:0]                     in_mode;
  logic [2:0]                     in_tx;
  logic [2:0]                     in_ty;
  logic [TAG_WIDTH-1:0]           in_tag;
  logic [REF_LEN*SAMPLE_BITS-1:0] in_ref;
  logic [SAMPLE_BITS-1:0]         in_dc;
  logic                           out_valid;
  logic [TILE_BITS-1:0]           out_pred;
  logic [TAG_WIDTH-1:0]           out_tag;

  imd_pred_lane #(
    .TAG_WIDTH    (TAG_WIDTH),
    .ROWS         (ROWS),
    .PRED_LATENCY (PRED_LATENCY),
    .REF_DELAY    (REF_DELAY)
  ) u_dut (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_log2w  (in_log2w),
    .in_log2h  (in_log2h),
    .in_chroma (in_chroma),
    .in_mode   (in_mode),
    .in_tx     (in_tx),
    .in_ty     (in_ty),
    .in_tag    (in_tag),
    .in_ref    (in_ref),
    .in_dc     (in_dc),
    .out_valid (out_valid),
    .out_pred  (out_pred),
    .out_tag   (out_tag)
  );

  // vector fields
  logic [VECTOR_BITS-1:0] vectors [MAX_VECTORS];
  int                     count;

  function automatic logic [REF_LEN*SAMPLE_BITS-1:0] vector_ref(input int v);
    return vectors[v][1159:190];
  endfunction

  function automatic logic [SAMPLE_BITS-1:0] vector_dc(input int v);
    return vectors[v][189:180];
  endfunction

  function automatic logic [TILE_BITS-1:0] vector_tile(input int v);
    return vectors[v][159:0];
  endfunction

  // read the vectors up to the line of all ones
  initial begin
    void'($value$plusargs("vectors=%s", vector_file));
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("seed=%d", seed));
    for (int v = 0; v < MAX_VECTORS; v++) begin
      vectors[v] = '1;
    end
    $readmemh(vector_file, vectors);
    count = 0;
    while (count < MAX_VECTORS && vectors[count] != '1) begin
      count++;
    end
  end

  // issue record, for the latency check
  int issued_at [MAX_VECTORS];
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // reference arrays follow their tiles by REF_DELAY cycles
  int ref_pipe [REF_DELAY];

  always @(posedge clk) begin
    ref_pipe[0] <= in_valid ? int'(in_tag) : -1;
    for (int s = 1; s < REF_DELAY; s++) begin
      ref_pipe[s] <= ref_pipe[s-1];
    end
  end

  always_comb begin
    if (ref_pipe[REF_DELAY-1] >= 0) begin
      in_ref = vector_ref(ref_pipe[REF_DELAY-1]);
      in_dc = vector_dc(ref_pipe[REF_DELAY-1]);
    end else begin
      in_ref = {REF_LEN{10'h2a5}};
      in_dc = 10'h15a;
    end
  end

  // check every predicted tile
  int checked = 0;
  int errors = 0;
  bit seen [MAX_VECTORS];
  int combos [string];
  int mode_errors [int];

  always @(posedge clk) begin
    if (out_valid) begin
      int v;
      v = int'(out_tag);
      if (v >= count || seen[v]) begin
        errors++;
        $display("ERROR cycle %0d: unexpected tag %0d", cycle, v);
      end else begin
        seen[v] = 1'b1;
        checked++;
        if (cycle - issued_at[v] != PRED_LATENCY) begin
          errors++;
          $display("ERROR vector %0d: latency %0d, expected %0d", v, cycle - issued_at[v], PRED_LATENCY);
        end
        if (out_pred !== vector_tile(v)) begin
          errors++;
          mode_errors[int'(vectors[v][172:166])]++;
          if (errors <= 10) begin
            $display("ERROR vector %0d: log2 %0dx%0d chroma %0d mode %0d tile (%0d,%0d)", v,
                     vectors[v][179:177], vectors[v][176:174], vectors[v][173], vectors[v][172:166],
                     vectors[v][165:163], vectors[v][162:160]);
            for (int y = 0; y < 4; y++) begin
              $write("  row %0d got", y);
              for (int x = 0; x < 4; x++) begin
                $write(" %4d", out_pred[SAMPLE_BITS*(4*y+x) +: SAMPLE_BITS]);
              end
              $write("   expected");
              for (int x = 0; x < 4; x++) begin
                $write(" %4d", vector_tile(v)[SAMPLE_BITS*(4*y+x) +: SAMPLE_BITS]);
              end
              $write("\n");
            end
          end
        end
        combos[$sformatf("%0d %0d %0d %0d", vectors[v][179:177], vectors[v][176:174], vectors[v][173],
                         vectors[v][172:166])] = 1;
        if (checked % 2000 == 0) begin
          $display("  cycle %0d: %0d tiles checked, %0d errors", cycle, checked, errors);
        end
      end
    end
  end

  // drive the tiles, with idle cycles when asked
  int  next = 0;
  bit  running = 1'b0;
  int  last_issue = -SPACING;

  always @(posedge clk) begin
    if (running && next < count && cycle + 1 - last_issue >= SPACING && $urandom_range(99) >= gap_percent) begin
      in_valid <= 1'b1;
      in_log2w <= vectors[next][179:177];
      in_log2h <= vectors[next][176:174];
      in_chroma <= vectors[next][173];
      in_mode <= vectors[next][172:166];
      in_tx <= vectors[next][165:163];
      in_ty <= vectors[next][162:160];
      in_tag <= TAG_WIDTH'(next);
      issued_at[next] <= cycle + 1;
      last_issue <= cycle + 1;
      next <= next + 1;
    end else begin
      in_valid <= 1'b0;
      in_mode <= 7'($urandom_range(66));
      in_tx <= 3'($urandom);
      in_ty <= 3'($urandom);
    end
  end

  initial begin
    int dummy;

    dummy = $urandom(seed);
    repeat (4) @(posedge clk);
    rst = 1'b0;
    $display("imd_pred_lane_tb: %0d rows, %0d vectors from %s, %0d%% idle cycles, seed %0d", ROWS, count,
             vector_file, gap_percent, seed);
    running = 1'b1;
    wait (next == count);
    repeat (PRED_LATENCY + 4) @(posedge clk);

    $display("imd_pred_lane_tb: %0d tiles checked, %0d mode and block size pairs", checked, combos.num());
    if (checked != count) begin
      errors++;
      $display("ERROR %0d tiles issued, %0d checked", count, checked);
    end
    foreach (mode_errors[mode]) begin
      $display("ERROR mode %0d: %0d tiles wrong", mode, mode_errors[mode]);
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
