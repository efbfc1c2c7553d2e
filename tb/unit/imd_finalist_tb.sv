// Finalist unit bench

module imd_finalist_tb #(
  parameter int REF_DELAY = 3
);

  import imd_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = !clk;

  // run settings
  int blocks = 200;
  int pred_ready_percent = 100;
  int res_gap_percent = 0;
  int long_percent = 40;
  int reset_at = -1;
  int seed = 1;

  // design ports
  logic                             res_valid;
  logic                             res_ready;
  logic [1:0]                       res_slot;
  block_id_t                        res_id;
  logic [4:0]                       res_cand [3];
  logic [REF_LEN*SAMPLE_BITS-1:0]   slot_ref [4];
  logic [SAMPLE_BITS-1:0]           slot_dc [4];
  logic [CREF_LEN*SAMPLE_BITS-1:0]  slot_cb_ref [4];
  logic [SAMPLE_BITS-1:0]           slot_cb_dc [4];
  logic [CREF_LEN*SAMPLE_BITS-1:0]  slot_cr_ref [4];
  logic [SAMPLE_BITS-1:0]           slot_cr_dc [4];
  logic                             pred_valid;
  logic                             pred_ready;
  logic [TILE_BITS-1:0]             pred_data;
  logic                             pred_last;
  logic [INFO_BITS-1:0]             pred_info;
  logic [3:0]                       slot_release;

  imd_finalist dut (
    .clk          (clk),
    .rst          (rst),
    .port_rst     (rst),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_slot     (res_slot),
    .res_id       (res_id),
    .res_cand     (res_cand),
    .slot_ref     (slot_ref),
    .slot_dc      (slot_dc),
    .slot_cb_ref  (slot_cb_ref),
    .slot_cb_dc   (slot_cb_dc),
    .slot_cr_ref  (slot_cr_ref),
    .slot_cr_dc   (slot_cr_dc),
    .pred_valid   (pred_valid),
    .pred_ready   (pred_ready),
    .pred_data    (pred_data),
    .pred_last    (pred_last),
    .pred_info    (pred_info),
    .slot_release (slot_release)
  );

  // blocks of the reference model, with the signature of their beats
  logic [2063:0] model_blocks [4096];
  bit            from_model = 1'b0;
  string         case_dir;
  logic [31:0]   signature = '0;
  int            block_beats = 0;

  // one beat as the interface document orders them
  typedef struct {
    int                              block;
    logic [1:0]                      slot;
    logic [INFO_BITS-1:0]            info;
    logic                            last;
    logic [REF_LEN*SAMPLE_BITS-1:0]  ref_array;
    logic [SAMPLE_BITS-1:0]          dc;
    logic [2:0]                      log2w;
    logic [2:0]                      log2h;
    logic                            chroma;
    int                              tx;
    int                              ty;
  } beat_t;

  beat_t                 lane_expect [$];
  beat_t                 array_expect [$];
  int                    array_due [$];
  beat_t                 port_expect [$];
  logic [TILE_BITS-1:0]  lane_tiles [$];
  int                    errors = 0;
  int                    cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic int tiles_wide(input int log2_size);
    return 1 << (log2_size - 2);
  endfunction

  task automatic add_beats(input int index, input logic [1:0] slot, input block_id_t id, input logic [4:0] cand [3]);
    int components;
    int beats;
    int total;
    components = shape_has_chroma(id.shape) ? 3 : 1;
    total = 0;
    for (int rank = 0; rank < 3; rank++) begin
      for (int component = 0; component < components; component++) begin
        total += (1 << (int'(shape_log2w(id.shape)) - 2 - (component != 0)))
               * (1 << (int'(shape_log2h(id.shape)) - 2 - (component != 0)));
      end
    end
    beats = 0;
    for (int rank = 0; rank < 3; rank++) begin
      for (int component = 0; component < components; component++) begin
        beat_t beat;
        int    wide;
        int    high;
        beat.block = index;
        beat.slot = slot;
        beat.chroma = component != 0;
        beat.log2w = shape_log2w(id.shape) - 3'(component != 0);
        beat.log2h = shape_log2h(id.shape) - 3'(component != 0);
        case (component)
          0: begin
            beat.ref_array = slot_ref[slot];
            beat.dc = slot_dc[slot];
          end
          1: begin
            beat.ref_array = {{(REF_LEN-CREF_LEN)*SAMPLE_BITS{1'b0}}, slot_cb_ref[slot]};
            beat.dc = slot_cb_dc[slot];
          end
          default: begin
            beat.ref_array = {{(REF_LEN-CREF_LEN)*SAMPLE_BITS{1'b0}}, slot_cr_ref[slot]};
            beat.dc = slot_cr_dc[slot];
          end
        endcase
        wide = tiles_wide(int'(beat.log2w));
        high = tiles_wide(int'(beat.log2h));
        for (int t = 0; t < wide * high; t++) begin
          beat.tx = t % wide;
          beat.ty = t / wide;
          beat.info = {cand_mode(cand[rank]), 2'(rank), 5'(t), 2'(component), id.by, id.bx, id.shape, id.tag};
          beats++;
          beat.last = beats == total;
          lane_expect.push_back(beat);
          port_expect.push_back(beat);
        end
      end
    end
  endtask

  function automatic block_id_t random_block();
    block_id_t id;
    int        shape;
    if (($urandom % 100) < long_percent) begin
      shape = $urandom % 6;
    end else begin
      shape = 6 + $urandom % 8;
    end
    id.tag = 6'($urandom);
    id.shape = 4'(shape);
    id.bx = 4'(tiles_wide(int'(shape_log2w(4'(shape)))) * ($urandom % (16 / tiles_wide(int'(shape_log2w(4'(shape)))))));
    id.by = 4'(tiles_wide(int'(shape_log2h(4'(shape)))) * ($urandom % (16 / tiles_wide(int'(shape_log2h(4'(shape)))))));
    return id;
  endfunction

  // count the tiles still to issue for each block
  task automatic count_block();
    if (res_valid && res_ready) begin
      int components;
      int total;
      components = shape_has_chroma(res_id.shape) ? 3 : 1;
      total = 0;
      for (int component = 0; component < components; component++) begin
        total += 3 * (1 << (int'(shape_log2w(res_id.shape)) - 2 - (component != 0)))
                   * (1 << (int'(shape_log2h(res_id.shape)) - 2 - (component != 0)));
      end
      issued[offered - 1] = total;
    end
  endtask

  // lane inputs in beat order
  task automatic check_lane();
    if (dut.lane_valid) begin
      beat_t beat;
      if (lane_expect.size() == 0) begin
        $error("lane tile without a block");
        errors++;
      end else begin
        beat = lane_expect.pop_front();
        issued[beat.block]--;
        if (dut.lane_mode != beat.info[33:27] || dut.lane_chroma != beat.chroma || dut.lane_log2w != beat.log2w
            || dut.lane_log2h != beat.log2h || int'(dut.lane_tx) != beat.tx || int'(dut.lane_ty) != beat.ty) begin
          $error("block %0d lane tile: mode %0d chroma %0b size %0d/%0d at (%0d,%0d), expected info %h", beat.block,
                 dut.lane_mode, dut.lane_chroma, dut.lane_log2w, dut.lane_log2h, dut.lane_tx, dut.lane_ty, beat.info);
          errors++;
        end
        array_expect.push_back(beat);
        array_due.push_back(cycle + REF_DELAY);
      end
    end
    if (array_due.size() != 0 && array_due[0] == cycle) begin
      beat_t beat;
      beat = array_expect.pop_front();
      void'(array_due.pop_front());
      if (dut.lane_ref != beat.ref_array || dut.lane_dc != beat.dc) begin
        $error("block %0d lane tile %h: reference array or DC is not the slot's", beat.block, beat.info);
        errors++;
      end
    end
    if (dut.tile_valid) begin
      lane_tiles.push_back(dut.tile);
    end
  endtask

  // search side: fill a free slot and offer its result
  logic [3:0] slot_busy;
  int         offered = 0;
  int         issued [int];
  int         slot_block [4];

  always @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      slot_busy <= '0;
    end else begin
      logic [3:0] busy;
      busy = slot_busy;
      count_block();
      check_lane();

      for (int s = 0; s < 4; s++) begin
        if (slot_release[s]) begin
          if (!busy[s]) begin
            $error("release of free slot %0d", s);
            errors++;
          end else if (issued[slot_block[s]] != 0) begin
            $error("slot %0d released with %0d tiles of block %0d still to issue", s, issued[slot_block[s]],
                   slot_block[s]);
            errors++;
          end
          busy[s] = 1'b0;
        end
      end
      if (slot_release != 4'd0 && (slot_release & (slot_release - 4'd1)) != 4'd0) begin
        $error("slot_release %b is not one-hot", slot_release);
        errors++;
      end

      if (res_valid && res_ready) begin
        add_beats(offered - 1, res_slot, res_id, res_cand);
        res_valid <= 1'b0;
      end else if (!res_valid && offered < blocks && busy != 4'b1111 && ($urandom % 100) >= res_gap_percent) begin
        int slot;
        slot = 0;
        while (busy[slot]) begin
          slot++;
        end
        busy[slot] = 1'b1;
        if (from_model) begin
          logic [2063:0] line;
          line = model_blocks[offered];
          slot_ref[slot] <= line[969:0];
          slot_cb_ref[slot] <= line[1459:970];
          slot_cr_ref[slot] <= line[1949:1460];
          slot_dc[slot] <= line[1959:1950];
          slot_cb_dc[slot] <= line[1969:1960];
          slot_cr_dc[slot] <= line[1979:1970];
          res_id <= '{shape: line[1983:1980], bx: line[1987:1984], by: line[1991:1988], tag: line[1997:1992]};
          for (int k = 0; k < 3; k++) begin
            res_cand[k] <= line[1998 + 5*k +: 5];
          end
        end else begin
          for (int i = 0; i < REF_LEN; i++) begin
            slot_ref[slot][SAMPLE_BITS*i +: SAMPLE_BITS] <= SAMPLE_BITS'($urandom);
          end
          for (int i = 0; i < CREF_LEN; i++) begin
            slot_cb_ref[slot][SAMPLE_BITS*i +: SAMPLE_BITS] <= SAMPLE_BITS'($urandom);
            slot_cr_ref[slot][SAMPLE_BITS*i +: SAMPLE_BITS] <= SAMPLE_BITS'($urandom);
          end
          slot_dc[slot] <= SAMPLE_BITS'($urandom);
          slot_cb_dc[slot] <= SAMPLE_BITS'($urandom);
          slot_cr_dc[slot] <= SAMPLE_BITS'($urandom);
          res_id <= random_block();
          for (int k = 0; k < 3; k++) begin
            res_cand[k] <= 5'($urandom % NUM_CANDS);
          end
        end
        slot_block[slot] <= offered;
        res_valid <= 1'b1;
        res_slot <= 2'(slot);
        offered <= offered + 1;
      end

      slot_busy <= busy;
    end
  end

  // port beats against the expected order and the lane output
  logic                  held_valid = 1'b0;
  logic [TILE_BITS-1:0]  held_data;
  logic [INFO_BITS-1:0]  held_info;
  logic                  held_last;
  int                    beats_sent = 0;
  int                    first_beat = -1;
  int                    last_beat = 0;

  always @(posedge clk) begin
    if (rst) begin
      pred_ready <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      if (held_valid && (!pred_valid || pred_data != held_data || pred_info != held_info || pred_last != held_last)) begin
        $error("pred beat changed before it was taken");
        errors++;
      end
      held_valid <= pred_valid && !pred_ready;
      held_data <= pred_data;
      held_info <= pred_info;
      held_last <= pred_last;

      if (pred_valid && pred_ready) begin
        beat_t                beat;
        logic [TILE_BITS-1:0] tile;
        beat = port_expect.pop_front();
        tile = lane_tiles.pop_front();
        if (pred_info != beat.info || pred_last != beat.last) begin
          $error("block %0d beat: info %h last %0b, expected %h last %0b", beat.block, pred_info, pred_last,
                 beat.info, beat.last);
          errors++;
        end
        if (pred_data != tile) begin
          $error("block %0d beat %h: data is not the lane's tile", beat.block, beat.info);
          errors++;
        end
        if (from_model) begin
          logic [31:0] folded;
          folded = pred_data[31:0] ^ pred_data[63:32] ^ pred_data[95:64] ^ pred_data[127:96] ^ pred_data[159:128];
          signature = {signature[26:0], signature[31:27]} ^ folded ^ pred_info[31:0];
          block_beats++;
          if (pred_last) begin
            if (signature != model_blocks[beat.block][2044:2013] || block_beats != int'(model_blocks[beat.block][2060:2045])) begin
              $error("block %0d: signature %h over %0d beats, reference model %h over %0d", beat.block, signature,
                     block_beats, model_blocks[beat.block][2044:2013], model_blocks[beat.block][2060:2045]);
              errors++;
            end
            signature = '0;
            block_beats = 0;
          end
        end
        beats_sent++;
        if (first_beat < 0) begin
          first_beat = cycle;
        end
        last_beat = cycle;
      end

      pred_ready <= ($urandom % 100) < pred_ready_percent;
    end
  end

  // run
  initial begin
    void'($value$plusargs("blocks=%d", blocks));
    void'($value$plusargs("pred_ready=%d", pred_ready_percent));
    void'($value$plusargs("res_gap=%d", res_gap_percent));
    void'($value$plusargs("long=%d", long_percent));
    void'($value$plusargs("reset_at=%d", reset_at));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    if ($value$plusargs("cases=%s", case_dir)) begin
      from_model = 1'b1;
      for (int b = 0; b < 4096; b++) begin
        model_blocks[b] = '1;
      end
      $readmemh({case_dir, "/blocks.hex"}, model_blocks);
      blocks = 0;
      while (blocks < 4096 && model_blocks[blocks] != '1) begin
        blocks++;
      end
      $display("imd_finalist_tb: %0d blocks of the reference model from %s", blocks, case_dir);
    end

    $display("imd_finalist_tb: %0d blocks, pred_ready %0d%%, long shapes %0d%%, seed %0d", blocks,
             pred_ready_percent, long_percent, seed);

    repeat (5) @(posedge clk);
    rst <= 1'b0;

    while (offered < blocks || port_expect.size() != 0 || res_valid) begin
      @(posedge clk);
      if (reset_at >= 0 && cycle >= reset_at) begin
        break;
      end
      if (cycle > 4000 + blocks * 2000) begin
        $error("watchdog: %0d beats still expected", port_expect.size());
        errors++;
        break;
      end
      if (cycle % 10000 == 0) begin
        $display("  cycle %0d: %0d beats sent", cycle, beats_sent);
      end
    end

    if (reset_at >= 0) begin
      $display("imd_finalist_tb: reset at cycle %0d with %0d beats outstanding", cycle, port_expect.size());
      rst <= 1'b1;
      repeat (3) begin
        @(posedge clk);
        if (pred_valid || res_ready || slot_release != 4'd0) begin
          $error("pred_valid, res_ready or slot_release high in reset");
          errors++;
        end
      end
      rst <= 1'b0;
      @(posedge clk);
      if (pred_valid) begin
        $error("pred_valid high in the first cycle after reset");
        errors++;
      end
    end else begin
      repeat (30) @(posedge clk);
      if (pred_valid || lane_tiles.size() != 0) begin
        $error("beats beyond the blocks sent");
        errors++;
      end
      $display("imd_finalist_tb: %0d beats in %0d cycles from first to last", beats_sent, last_beat - first_beat + 1);
    end

    if (errors == 0) begin
      $display("imd_finalist_tb: PASS, %0d beats", beats_sent);
    end else begin
      $display("imd_finalist_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
