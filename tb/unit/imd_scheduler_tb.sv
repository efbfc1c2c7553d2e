// Scheduler unit testbench

module imd_scheduler_tb;
  import imd_pkg::*;

  typedef struct packed {
    longint     due;
    logic [3:0] shape;
    logic [3:0] bx;
    logic [3:0] by;
  } recon_event_t;

  typedef struct packed {
    longint     due;
    logic [1:0] slot;
  } release_event_t;

  logic                clk;
  logic                rst;
  logic                ctu_valid;
  ctu_cfg_t            ctu_cfg;
  logic                tag_clear;
  logic                ctu_release;
  logic                ctu_start;
  logic [TAG_BITS-1:0] ctu_tag;
  logic                ctu_end;
  logic                ctu_end_done;
  logic                gather_valid;
  logic                gather_ready;
  block_id_t           gather_block;
  logic [1:0]          gather_slot;
  logic                gather_last;
  logic                recon_done_valid;
  logic [3:0]          recon_done_shape;
  logic [3:0]          recon_done_bx;
  logic [3:0]          recon_done_by;
  logic [3:0]          slot_release;

  imd_scheduler u_dut (
    .clk(clk),
    .rst(rst),
    .ctu_valid(ctu_valid),
    .ctu_cfg(ctu_cfg),
    .tag_clear(tag_clear),
    .ctu_release(ctu_release),
    .ctu_start(ctu_start),
    .ctu_tag(ctu_tag),
    .ctu_end(ctu_end),
    .ctu_end_done(ctu_end_done),
    .gather_valid(gather_valid),
    .gather_ready(gather_ready),
    .gather_block(gather_block),
    .gather_slot(gather_slot),
    .gather_last(gather_last),
    .recon_done_valid(recon_done_valid),
    .recon_done_shape(recon_done_shape),
    .recon_done_bx(recon_done_bx),
    .recon_done_by(recon_done_by),
    .slot_release(slot_release)
  );

  // run settings
  int     paced;
  int     lanes;
  int     reset_at;
  int     seed;
  int     errors;
  longint cycle;

  // CTU list of the original buffer
  ctu_cfg_t ctu_list [$];
  int       ctu_next;
  int       ctu_gap;
  logic     ctu_taken;
  logic     ctu_hold;
  int       release_lag;

  // CTU in the engine
  ctu_cfg_t   current;
  logic       in_ctu;
  logic       ending;
  int         end_wait;
  logic [TAG_BITS-1:0] next_tag;
  logic [TAG_BITS-1:0] current_tag;
  int         expect_total;
  int         issued_total;
  int         recon_total;
  int         ctu_done;
  longint     ctu_begin;
  longint     ctu_cycles [$];
  int         restart;
  logic       rst_held;
  logic       seen_last;
  bit         issued [NUM_SHAPES][16][16];
  bit         rebuilt [NUM_SHAPES][16][16];
  longint     rebuilt_at [NUM_SHAPES][16][16];
  longint     gathers_total;
  longint     gathers_prompt;
  int         last_morton [NUM_SHAPES];
  logic [3:0] slot_busy;

  // neighbour path and finalist stand-ins
  recon_event_t   recon_queue [$];
  release_event_t release_queue [$];
  longint         builder_free;
  longint         search_free;
  longint         finalist_free;
  longint         recon_free;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  function automatic int morton(input int x, input int y);
    int m;
    m = 0;
    for (int k = 0; k < 4; k++) begin
      m |= ((x >> k) & 1) << (2 * k);
      m |= ((y >> k) & 1) << (2 * k + 1);
    end
    return m;
  endfunction

  function automatic int shape_width(input int s);
    return 1 << shape_log2w(4'(s));
  endfunction

  function automatic int shape_height(input int s);
    return 1 << shape_log2h(4'(s));
  endfunction

  // a block wholly inside the picture
  function automatic bit in_picture(input ctu_cfg_t cfg, input int s, input int bx, input int by);
    int left;
    int top;
    left = int'(cfg.ctu_x) * 64 + bx * 4;
    top = int'(cfg.ctu_y) * 64 + by * 4;
    return (left + shape_width(s) <= int'(cfg.width)) && (top + shape_height(s) <= int'(cfg.height));
  endfunction

  function automatic int searched_blocks(input ctu_cfg_t cfg);
    int total;
    total = 0;
    for (int s = 0; s < NUM_SHAPES; s++) begin
      for (int by = 0; by < 16; by += shape_height(s) / 4) begin
        for (int bx = 0; bx < 16; bx += shape_width(s) / 4) begin
          if (in_picture(cfg, s, bx, by)) begin
            total++;
          end
        end
      end
    end
    return total;
  endfunction

  // add the CTUs of one picture in raster order
  task automatic add_picture(input int width, input int height);
    ctu_cfg_t cfg;
    for (int y = 0; y * 64 < height; y++) begin
      for (int x = 0; x * 64 < width; x++) begin
        cfg.width = 13'(width);
        cfg.height = 13'(height);
        cfg.lambda = 16'($urandom_range(0, 65535));
        cfg.ctu_x = 6'(x);
        cfg.ctu_y = 7'(y);
        cfg.pic_start = (x == 0) && (y == 0);
        ctu_list.push_back(cfg);
      end
    end
  endtask

  task automatic fail(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // Check the availability rule: every neighbour of the same shape that lies
  // in this CTU, comes earlier in z-scan order and is wholly inside the
  // picture must be reconstructed. Neighbours in the CTU to the left belong
  // to a CTU that ended before this one started.
  task automatic check_neighbours(input int s, input int bx, input int by);
    int step_x;
    int step_y;
    int nx;
    int ny;
    int offset_x [5];
    int offset_y [5];
    longint latest;
    step_x = shape_width(s) / 4;
    step_y = shape_height(s) / 4;
    offset_x = '{-1, -1, 0, -1, 1};
    offset_y = '{0, 1, -1, -1, -1};
    latest = -1;
    for (int n = 0; n < 5; n++) begin
      nx = bx + offset_x[n] * step_x;
      ny = by + offset_y[n] * step_y;
      if (nx >= 0 && ny >= 0 && nx < 16 && ny < 16) begin
        if (morton(nx, ny) < morton(bx, by) && in_picture(current, s, nx, ny)) begin
          assert (rebuilt[s][nx][ny])
          else fail($sformatf("shape %0d block (%0d,%0d) issued before neighbour (%0d,%0d)", s, bx, by, nx, ny));
          if (rebuilt[s][nx][ny] && rebuilt_at[s][nx][ny] > latest) begin
            latest = rebuilt_at[s][nx][ny];
          end
        end
      end
    end

    // The gather was taken in the cycle before this one. It must follow the
    // cycle of its last neighbour's recon_done, which the intake reports a
    // cycle ahead of that block's last frontier words.
    gathers_total++;
    if (latest >= 0) begin
      assert (cycle - latest >= 2)
      else fail($sformatf("shape %0d block (%0d,%0d) gathered in the cycle of its neighbour's recon_done", s, bx, by));
      if (cycle - latest == 2) begin
        gathers_prompt++;
      end
    end
  endtask

  // Plan the lanes, finalist lane and stand-in for one block. The paced
  // times follow the cycle model: 4 cycles to build the references, rounds
  // of one block on the lanes, 8 cycles of lane and 4 of ranker latency, one
  // finalist tile a cycle, the 16-cycle turnaround and one recon tile a
  // cycle. recon_done comes 4 cycles after the last recon tile, so that the
  // dependent gather is taken 6 cycles after it, as in the model.
  task automatic plan_block(input int s, input int bx, input int by, input int slot);
    longint tiles;
    longint chroma;
    longint beats;
    longint rounds;
    longint search_start;
    longint finalist_start;
    longint last_pred;
    longint recon_start;
    recon_event_t recon;
    release_event_t release_slot;
    tiles = shape_width(s) * shape_height(s) / 16;
    chroma = shape_has_chroma(4'(s)) ? tiles / 2 : 0;
    beats = 3 * (tiles + chroma);
    rounds = (NUM_CANDS + lanes - 1) / lanes;
    recon.shape = 4'(s);
    recon.bx = 4'(bx);
    recon.by = 4'(by);
    release_slot.slot = 2'(slot);
    if (paced != 0) begin
      builder_free = cycle + 4;
      search_start = builder_free > search_free ? builder_free : search_free;
      search_free = search_start + rounds * tiles;
      finalist_start = search_free - 1 + 12 > finalist_free ? search_free - 1 + 12 : finalist_free;
      finalist_free = finalist_start + beats;
      last_pred = finalist_start + 8 + beats - 1;
      recon_start = last_pred + 16 > recon_free ? last_pred + 16 : recon_free;
      recon_free = recon_start + tiles + chroma;
      release_slot.due = last_pred - 1;
      recon.due = recon_free - 1 + 4;
    end else begin
      release_slot.due = cycle + longint'($urandom_range(10, 40));
      recon.due = cycle + longint'($urandom_range(20, 60));

      // hold back one block in twenty, so that its shape runs ahead of it
      if ($urandom_range(0, 19) == 0) begin
        recon.due += longint'($urandom_range(100, 600));
      end
    end
    recon_queue.push_back(recon);
    release_queue.push_back(release_slot);
  endtask

  // take a gathered block
  task automatic take_block();
    int s;
    int bx;
    int by;
    s = int'(gather_block.shape);
    bx = int'(gather_block.bx);
    by = int'(gather_block.by);
    if (!in_ctu || ending) begin
      fail("gather outside a CTU");
      return;
    end
    if (gather_block.tag != ctu_tag || ctu_tag != current_tag) begin
      fail($sformatf("gather tag %02h, CTU tag %02h", gather_block.tag, ctu_tag));
    end
    if (s >= NUM_SHAPES || bx % (shape_width(s) / 4) != 0 || by % (shape_height(s) / 4) != 0) begin
      fail($sformatf("gather of a misaligned block, shape %0d (%0d,%0d)", s, bx, by));
      return;
    end
    if (!in_picture(current, s, bx, by)) begin
      fail($sformatf("shape %0d block (%0d,%0d) is not inside the picture", s, bx, by));
    end
    if (issued[s][bx][by]) begin
      fail($sformatf("shape %0d block (%0d,%0d) issued twice", s, bx, by));
    end
    if (morton(bx, by) <= last_morton[s]) begin
      fail($sformatf("shape %0d block (%0d,%0d) out of z-scan order", s, bx, by));
    end
    if (slot_busy[gather_slot]) begin
      fail($sformatf("slot %0d given while in use", gather_slot));
    end
    check_neighbours(s, bx, by);
    issued[s][bx][by] = 1'b1;
    last_morton[s] = morton(bx, by);
    slot_busy[gather_slot] = 1'b1;
    issued_total++;
    if (gather_last != (issued_total == expect_total)) begin
      fail($sformatf("gather_last %0d on block %0d of %0d", gather_last, issued_total, expect_total));
    end
    if (gather_last) begin
      seen_last = 1'b1;
    end
    plan_block(s, bx, by, int'(gather_slot));
  endtask

  // release the earliest due event of each queue
  task automatic play_events();
    int pick;
    recon_done_valid <= 1'b0;
    slot_release <= 4'd0;
    pick = -1;
    foreach (recon_queue[k]) begin
      if (recon_queue[k].due <= cycle && (pick < 0 || recon_queue[k].due < recon_queue[pick].due)) begin
        pick = k;
      end
    end
    if (pick >= 0) begin
      recon_done_valid <= 1'b1;
      recon_done_shape <= recon_queue[pick].shape;
      recon_done_bx <= recon_queue[pick].bx;
      recon_done_by <= recon_queue[pick].by;
      rebuilt[recon_queue[pick].shape][recon_queue[pick].bx][recon_queue[pick].by] = 1'b1;
      rebuilt_at[recon_queue[pick].shape][recon_queue[pick].bx][recon_queue[pick].by] = cycle;
      recon_total++;
      recon_queue.delete(pick);
    end
    pick = -1;
    foreach (release_queue[k]) begin
      if (release_queue[k].due <= cycle && (pick < 0 || release_queue[k].due < release_queue[pick].due)) begin
        pick = k;
      end
    end
    if (pick >= 0) begin
      slot_release <= 4'd1 << release_queue[pick].slot;
      slot_busy[release_queue[pick].slot] = 1'b0;
      release_queue.delete(pick);
    end
  endtask

  // clear the state of a CTU
  task automatic open_ctu();
    current = ctu_cfg;
    in_ctu = 1'b1;
    ending = 1'b0;
    seen_last = 1'b0;
    expect_total = searched_blocks(ctu_cfg);
    issued_total = 0;
    recon_total = 0;
    for (int s = 0; s < NUM_SHAPES; s++) begin
      last_morton[s] = -1;
      for (int x = 0; x < 16; x++) begin
        for (int y = 0; y < 16; y++) begin
          issued[s][x][y] = 1'b0;
          rebuilt[s][x][y] = 1'b0;
        end
      end
    end
  endtask

  // check a finished CTU
  task automatic close_ctu();
    int missing;
    missing = 0;
    for (int s = 0; s < NUM_SHAPES; s++) begin
      for (int by = 0; by < 16; by += shape_height(s) / 4) begin
        for (int bx = 0; bx < 16; bx += shape_width(s) / 4) begin
          if (in_picture(current, s, bx, by) && !(issued[s][bx][by] && rebuilt[s][bx][by])) begin
            missing++;
          end
        end
      end
    end
    if (missing != 0 || issued_total != expect_total || recon_total != expect_total) begin
      fail($sformatf("CTU ended with %0d of %0d blocks issued, %0d reconstructed", issued_total, expect_total, recon_total));
    end
    if (!seen_last) begin
      fail("CTU ended without gather_last");
    end
    $display("ctu %0d at (%0d,%0d) of %0dx%0d tag %02h: %0d blocks in %0d cycles", ctu_done, current.ctu_x, current.ctu_y,
             current.width, current.height, ctu_tag, expect_total, cycle - ctu_begin);

    ctu_done++;
  endtask

  // restart every stand-in after a reset
  task automatic reset_models();
    ctu_taken = 1'b0;
    ctu_hold = 1'b0;
    ctu_gap = 3;
    in_ctu = 1'b0;
    ending = 1'b0;
    end_wait = 0;
    ctu_begin = -1;
    release_lag = 0;
    slot_busy = 4'd0;
    recon_queue.delete();
    release_queue.delete();
    builder_free = 0;
    search_free = 0;
    finalist_free = 0;
    recon_free = 0;
  endtask

  // check every cycle
  always @(posedge clk) begin
    cycle++;
    if (rst) begin
      if (rst_held && (ctu_start || gather_valid || ctu_end || ctu_release)) begin
        fail("output active in reset");
      end
      rst_held = 1'b1;
      ctu_valid <= 1'b0;
      ctu_cfg <= '0;
      gather_ready <= 1'b0;
      recon_done_valid <= 1'b0;
      recon_done_shape <= 4'd0;
      recon_done_bx <= 4'd0;
      recon_done_by <= 4'd0;
      slot_release <= 4'd0;
      ctu_end_done <= 1'b0;
    end else begin
      rst_held = 1'b0;

      // original buffer
      if (ctu_start) begin
        if (!ctu_valid || in_ctu || ctu_hold || ctu_cfg != ctu_list[ctu_next]) begin
          fail("ctu_start without a held CTU");
        end
        if (ctu_begin >= 0) begin
          ctu_cycles.push_back(cycle - ctu_begin);
        end
        ctu_begin = cycle;
        if (ctu_tag != next_tag) begin
          fail($sformatf("CTU tag %02h, expected %02h", ctu_tag, next_tag));
        end
        current_tag = next_tag;
        next_tag = next_tag + 1'b1;
        open_ctu();
        ctu_taken = 1'b1;
      end
      if (ctu_release) begin
        if (!ctu_taken || in_ctu) begin
          fail("ctu_release before the CTU ended");
        end
        ctu_taken = 1'b0;
        ctu_next++;
        ctu_hold = 1'b1;
        release_lag = $urandom_range(0, 1);
        ctu_gap = $urandom_range(0, 1) == 0 ? 0 : $urandom_range(1, 6);
      end

      // Lower ctu_valid, or show the next CTU, in the first or the second
      // cycle after the release.
      if (ctu_hold) begin
        if (release_lag > 0) begin
          release_lag--;
        end else if (ctu_gap > 0) begin
          ctu_valid <= 1'b0;
          ctu_gap--;
        end else begin
          ctu_valid <= ctu_next < ctu_list.size();
          if (ctu_next < ctu_list.size()) begin
            ctu_cfg <= ctu_list[ctu_next];
          end
          ctu_hold = 1'b0;
        end
      end else if (!ctu_valid && !ctu_taken && ctu_next < ctu_list.size()) begin
        ctu_valid <= 1'b1;
        ctu_cfg <= ctu_list[ctu_next];
      end

      // neighbour path
      if (gather_valid && gather_ready) begin
        take_block();
      end
      gather_ready <= paced != 0 ? cycle + 1 >= builder_free : $urandom_range(0, 3) != 0;
      play_events();

      // CTU end and above-line copy
      ctu_end_done <= 1'b0;
      if (ctu_end) begin
        if (!in_ctu || ending) begin
          fail("ctu_end outside a CTU");
        end
        ending = 1'b1;
        end_wait = paced != 0 ? 4 : $urandom_range(1, 8);
      end else if (ending) begin
        end_wait--;
        if (end_wait == 0) begin
          ctu_end_done <= 1'b1;
          close_ctu();
          in_ctu = 1'b0;
          ending = 1'b0;
        end
      end
    end
  end

  // run
  initial begin
    if (!$value$plusargs("paced=%d", paced)) begin
      paced = 0;
    end
    if (!$value$plusargs("lanes=%d", lanes)) begin
      lanes = LANES;
    end
    if (!$value$plusargs("reset_at=%d", reset_at)) begin
      reset_at = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    errors = 0;
    cycle = 0;
    gathers_total = 0;
    gathers_prompt = 0;
    ctu_done = 0;
    ctu_next = 0;
    next_tag = '0;
    rst_held = 1'b0;
    reset_models();

    // pictures
    if (paced != 0) begin
      add_picture(320, 64);
    end else begin
      add_picture(72, 112);
      add_picture(128, 64);
      add_picture(136, 120);
      add_picture(64, 8);
      add_picture(4096, 8);
    end
    $display("seed %0d, %0s, %0d CTUs", seed, paced != 0 ? $sformatf("paced at %0d lanes", lanes) : "random delays", ctu_list.size());

    rst = 1'b1;
    tag_clear = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    tag_clear = 1'b0;

    // reset in mid-traffic, then start over with the next picture
    if (reset_at > 0) begin
      repeat (reset_at) @(negedge clk);
      $display("reset at cycle %0d in CTU %0d with %0d blocks issued", cycle, ctu_done, issued_total);
      rst = 1'b1;
      @(negedge clk);
      reset_models();
      restart = ctu_next + 1;
      while (restart < ctu_list.size() && !ctu_list[restart].pic_start) begin
        restart++;
      end
      ctu_next = restart;
      ctu_cycles.delete();
      repeat (5) @(negedge clk);
      rst = 1'b0;
    end

    fork
      begin
        wait (ctu_next == ctu_list.size() && !in_ctu);
      end
      begin
        repeat (4000000) @(posedge clk);
        fail("timeout");
      end
    join_any
    repeat (10) @(posedge clk);

    // report the CTU start to start cycles after the first CTU
    if (paced != 0 && ctu_cycles.size() > 1) begin
      longint steady;
      steady = 0;
      for (int k = 1; k < ctu_cycles.size(); k++) begin
        steady += ctu_cycles[k];
      end
      $display("steady ctu_cycles %0d at %0d lanes over %0d CTUs", steady / (ctu_cycles.size() - 1), lanes, ctu_cycles.size() - 1);
    end
    $display("gathers %0d, %0d of them in the cycle after their last neighbour's recon_done", gathers_total,
             gathers_prompt);
    if (errors == 0) begin
      $display("PASS %0d CTUs", ctu_done);
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
