// Neighbour path unit testbench

module imd_neighbour_tb;

  import imd_pkg::*;

  localparam int SCRIPT_BITS = 256;
  localparam int EXPECT_BITS = 2048;
  localparam int MAX_SCRIPT = 200000;
  localparam int MAX_EXPECT = 20000;
  localparam int GATHER_LATENCY_MAX = 7;

  // a slot's arrays and modes are stable from this many cycles after its block first shows on blk_*
  localparam int SLOT_LEAD = 4;

  localparam logic [3:0] COMMAND_CTU = 4'd1;
  localparam logic [3:0] COMMAND_GATHER = 4'd2;
  localparam logic [3:0] COMMAND_BEAT = 4'd3;
  localparam logic [3:0] COMMAND_WAIT = 4'd4;
  localparam logic [3:0] COMMAND_END = 4'd5;
  localparam logic [3:0] COMMAND_RESET = 4'd6;
  localparam logic [3:0] COMMAND_FINISH = 4'd15;

  logic clk = 1'b0;
  logic rst = 1'b1;

  logic                 recon_valid = 1'b0;
  logic                 recon_ready;
  logic [TILE_BITS-1:0] recon_data = '0;
  logic                 recon_last = 1'b0;
  logic [INFO_BITS-1:0] recon_info = '0;
  ctu_cfg_t             ctu_cfg = '0;
  logic                 ctu_start = 1'b0;
  logic [TAG_BITS-1:0]  ctu_tag = '0;
  logic                 ctu_end = 1'b0;
  logic                 ctu_end_done;
  logic                 gather_valid = 1'b0;
  logic                 gather_ready;
  block_id_t            gather_block = '0;
  logic [1:0]           gather_slot = '0;
  logic                 gather_last = 1'b0;
  logic                 recon_done_valid;
  logic [3:0]           recon_done_shape;
  logic [3:0]           recon_done_bx;
  logic [3:0]           recon_done_by;
  logic [REF_LEN*SAMPLE_BITS-1:0]  slot_ref [4];
  logic [SAMPLE_BITS-1:0]          slot_dc [4];
  logic [CREF_LEN*SAMPLE_BITS-1:0] slot_cb_ref [4];
  logic [CREF_LEN*SAMPLE_BITS-1:0] slot_cr_ref [4];
  logic [SAMPLE_BITS-1:0]          slot_cb_dc [4];
  logic [SAMPLE_BITS-1:0]          slot_cr_dc [4];
  logic [6:0]                      slot_mode_left [4];
  logic [6:0]                      slot_mode_above [4];
  logic                 blk_valid;
  logic                 blk_ready = 1'b0;
  logic [1:0]           blk_slot;
  block_id_t            blk_id;
  logic [15:0]          blk_lambda;
  logic                 blk_last;
  logic [3:0]           slot_release = '0;

  logic [SCRIPT_BITS-1:0] script [MAX_SCRIPT];
  logic [EXPECT_BITS-1:0] expect_lines [MAX_EXPECT];
  logic [31:0]            counts [2];

  string    folder;
  int       seed = 1;
  int       stall = 0;
  int       verbose = 0;
  int       cycle = 0;
  int       errors = 0;
  int       checked = 0;
  int       expected_index = 0;
  logic [15:0] lambda = '0;
  logic [3:0]  slot_free = 4'hf;
  int       release_at [4] = '{-1, -1, -1, -1};
  bit       holding [4] = '{0, 0, 0, 0};
  int       hold_from [4];
  int       hold_line [4];
  int       hold_key [4];
  bit       hold_checked [4];
  bit       hold_failed [4];
  int       accept_cycle [$];
  int       head_cycle = -1;
  int       gather_latency_min = 1000;
  int       gather_latency_max = 0;
  int       gather_latency_sum = 0;
  int       recon_latency_min = 1000;
  int       recon_latency_max = 0;
  int       last_beat_cycle [int];
  bit       done_seen [int];
  bit       done_expected [int];
  bit       delivered [int];
  int       forwarded = 0;
  int       recon_stalls = 0;
  int       done_at [int];
  int       request_cycle = -1;
  bit       request_gather = 1'b0;
  block_id_t request_block = '0;
  int       luma_owed [int];
  int       chroma_owed [int];
  int       luma_pushed [int];
  int       chroma_pushed [int];
  int       luma_holder [int];
  int       chroma_holder [int];
  int       order_slack_min = 1000;
  int       slack_min [NUM_SHAPES][4];

  imd_neighbour dut (
    .clk              (clk),
    .rst              (rst),
    .test_en          (1'b0),
    .recon_valid      (recon_valid),
    .recon_ready      (recon_ready),
    .recon_data       (recon_data),
    .recon_last       (recon_last),
    .recon_info       (recon_info),
    .ctu_cfg          (ctu_cfg),
    .ctu_start        (ctu_start),
    .ctu_tag          (ctu_tag),
    .ctu_end          (ctu_end),
    .ctu_end_done     (ctu_end_done),
    .gather_valid     (gather_valid),
    .gather_ready     (gather_ready),
    .gather_block     (gather_block),
    .gather_slot      (gather_slot),
    .gather_last      (gather_last),
    .recon_done_valid (recon_done_valid),
    .recon_done_shape (recon_done_shape),
    .recon_done_bx    (recon_done_bx),
    .recon_done_by    (recon_done_by),
    .slot_ref         (slot_ref),
    .slot_dc          (slot_dc),
    .slot_cb_ref      (slot_cb_ref),
    .slot_cr_ref      (slot_cr_ref),
    .slot_cb_dc       (slot_cb_dc),
    .slot_cr_dc       (slot_cr_dc),
    .slot_mode_left   (slot_mode_left),
    .slot_mode_above  (slot_mode_above),
    .blk_valid        (blk_valid),
    .blk_ready        (blk_ready),
    .blk_slot         (blk_slot),
    .blk_id           (blk_id),
    .blk_lambda       (blk_lambda),
    .blk_last         (blk_last),
    .slot_release     (slot_release)
  );

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Count reads served from the write queues and beats held back
  always @(negedge clk) begin
    if (!rst && (dut.u_luma_port.hit || dut.u_chroma_port.hit)) begin
      forwarded++;
    end
    if (!rst && recon_valid && !recon_ready) begin
      recon_stalls++;
    end
  end

  function automatic int block_key(input logic [5:0] tag, input logic [3:0] shape,
                                   input logic [3:0] bx, input logic [3:0] by);
    return int'({tag, shape, bx, by});
  endfunction

  // Check one frontier lookup against the words still on their way to the
  // queue. Only a request taken after the owner's recon_done may depend on it.
  function automatic void check_lookup(input string store, input int address, input bit owed, input int owner,
                                       input bit pushed, input int holder, input int pushed_cycle);
    int slack;
    int side;
    if (owed && done_at.exists(owner) && done_at[owner] < request_cycle) begin
      $display("ERROR %0d: %0s frontier word %0d looked up before its push, block %h done in cycle %0d",
               cycle, store, address, owner, done_at[owner]);
      errors++;
    end

    // note the margin of words that the request may depend on, by side
    if (!owed && pushed && request_gather && done_at.exists(holder) && done_at[holder] < request_cycle) begin
      slack = cycle - pushed_cycle;
      side = neighbour_side(holder);
      order_slack_min = slack < order_slack_min ? slack : order_slack_min;
      if (side >= 0 && (slack_min[request_block.shape][side] < 0 || slack < slack_min[request_block.shape][side])) begin
        slack_min[request_block.shape][side] = slack;
      end
    end
  endfunction

  // Side of the requested block that a word's block lies on: left, above,
  // above-right or below-left
  function automatic int neighbour_side(input int holder);
    int bx;
    int by;
    int width;
    int height;
    bx = (holder >> 4) & 15;
    by = holder & 15;
    width = 1 << (shape_log2w(request_block.shape) - 2);
    height = 1 << (shape_log2h(request_block.shape) - 2);
    if (by == int'(request_block.by) + height) begin
      return 3;
    end
    if (bx == int'(request_block.bx) + width) begin
      return 2;
    end
    if (by == int'(request_block.by)) begin
      return 0;
    end
    if (bx == int'(request_block.bx)) begin
      return 1;
    end
    return -1;
  endfunction

  // Note each gather and above-line copy at the edge that takes it
  always @(posedge clk) begin
    if (!rst && ((gather_valid && gather_ready) || ctu_end)) begin
      request_cycle = cycle;
      request_gather = !ctu_end;
      request_block = gather_block;
    end
  end

  // Follow every frontier word from the beat that completes it to its push
  always @(negedge clk) begin
    if (rst) begin
      luma_owed.delete();
      chroma_owed.delete();
      luma_pushed.delete();
      chroma_pushed.delete();
      luma_holder.delete();
      chroma_holder.delete();
      request_cycle = -1;
    end else begin
      int owner;
      int address;

      // look up, against words pushed in this cycle as well
      if (dut.u_luma_port.reading) begin
        address = int'(dut.u_luma_port.lookup_address);
        check_lookup("luma", address, luma_owed.exists(address), luma_owed.exists(address) ? luma_owed[address] : 0,
                     luma_pushed.exists(address), luma_pushed.exists(address) ? luma_holder[address] : 0,
                     luma_pushed.exists(address) ? luma_pushed[address] : 0);
      end
      if (dut.u_chroma_port.reading) begin
        address = int'(dut.u_chroma_port.lookup_address);
        check_lookup("chroma", address, chroma_owed.exists(address),
                     chroma_owed.exists(address) ? chroma_owed[address] : 0, chroma_pushed.exists(address),
                     chroma_pushed.exists(address) ? chroma_holder[address] : 0,
                     chroma_pushed.exists(address) ? chroma_pushed[address] : 0);
      end

      // push
      for (int word = 0; word < 4; word++) begin
        bit chroma;
        bit push;
        chroma = word >= 2;
        address = int'(word % 2 == 0 ? dut.u_intake.push_col_address : dut.u_intake.push_row_address);
        case (word)
          0: push = dut.u_intake.push_luma_col;
          1: push = dut.u_intake.push_luma_row;
          2: push = dut.u_intake.push_chroma_col;
          default: push = dut.u_intake.push_chroma_row;
        endcase
        if (push && !chroma) begin
          luma_holder[address] = luma_owed.exists(address) ? luma_owed[address] : -1;
          luma_owed.delete(address);
          luma_pushed[address] = cycle;
        end
        if (push && chroma) begin
          address = address % 128;
          chroma_holder[address] = chroma_owed.exists(address) ? chroma_owed[address] : -1;
          chroma_owed.delete(address);
          chroma_pushed[address] = cycle;
        end
      end

      // complete words in the beat taken now
      owner = block_key(dut.u_intake.tag, dut.u_intake.shape, dut.u_intake.bx, dut.u_intake.by);
      if (dut.u_intake.take && dut.u_intake.col_done) begin
        if (dut.u_intake.is_luma) begin
          luma_owed[int'(dut.u_intake.col_address)] = owner;
        end else begin
          chroma_owed[int'(dut.u_intake.col_address[6:0])] = owner;
        end
      end
      if (dut.u_intake.take && dut.u_intake.row_done) begin
        if (dut.u_intake.is_luma) begin
          luma_owed[int'(dut.u_intake.row_address)] = owner;
        end else begin
          chroma_owed[int'(dut.u_intake.row_address[6:0])] = owner;
        end
      end
    end
  end

  function automatic bit chance(input int percent);
    return $urandom_range(99) < percent;
  endfunction

  // Compare one descriptor with the model
  task automatic check_descriptor(input logic [EXPECT_BITS-1:0] line);
    string where;
    where = $sformatf("block shape %0d at (%0d, %0d)", blk_id.shape, blk_id.bx, blk_id.by);
    if (blk_id != line[17:0] || blk_slot != line[21:20] || blk_last != line[24]) begin
      $display("ERROR %s: descriptor id %h slot %0d last %0d, expected id %h slot %0d last %0d",
               where, blk_id, blk_slot, blk_last, line[17:0], line[21:20], line[24]);
      errors++;
    end
    if (blk_lambda != lambda) begin
      $display("ERROR %s: lambda %0d, expected %0d", where, blk_lambda, lambda);
      errors++;
    end
  endtask

  // Compare a slot's arrays and modes with the model, returning the number of mismatches
  function automatic int check_slot(input int slot, input logic [EXPECT_BITS-1:0] line, input bit report);
    int        wrong;
    string     where;
    block_id_t id;
    wrong = 0;
    id = line[17:0];
    where = $sformatf("slot %0d of block shape %0d at (%0d, %0d), cycle %0d", slot, id.shape, id.bx, id.by, cycle);
    if (slot_mode_left[slot] != line[38:32] || slot_mode_above[slot] != line[46:40]) begin
      if (report) begin
        $display("ERROR %s: modes left %0d above %0d, expected %0d and %0d", where,
                 slot_mode_left[slot], slot_mode_above[slot], line[38:32], line[46:40]);
      end
      wrong++;
    end
    for (int i = 0; i < REF_LEN; i++) begin
      if (slot_ref[slot][10 * i +: 10] != line[60 + 10 * i +: 10]) begin
        if (report) begin
          $display("ERROR %s: luma entry %0d is %0d, expected %0d", where, i,
                   slot_ref[slot][10 * i +: 10], line[60 + 10 * i +: 10]);
        end
        wrong++;
      end
    end
    if (slot_dc[slot] != line[1030 +: 10]) begin
      if (report) begin
        $display("ERROR %s: luma DC %0d, expected %0d", where, slot_dc[slot], line[1030 +: 10]);
      end
      wrong++;
    end
    if (line[28]) begin
      for (int i = 0; i < CREF_LEN; i++) begin
        if (slot_cb_ref[slot][10 * i +: 10] != line[1040 + 10 * i +: 10]) begin
          if (report) begin
            $display("ERROR %s: Cb entry %0d is %0d, expected %0d", where, i,
                     slot_cb_ref[slot][10 * i +: 10], line[1040 + 10 * i +: 10]);
          end
          wrong++;
        end
        if (slot_cr_ref[slot][10 * i +: 10] != line[1540 + 10 * i +: 10]) begin
          if (report) begin
            $display("ERROR %s: Cr entry %0d is %0d, expected %0d", where, i,
                     slot_cr_ref[slot][10 * i +: 10], line[1540 + 10 * i +: 10]);
          end
          wrong++;
        end
      end
      if (slot_cb_dc[slot] != line[1530 +: 10] || slot_cr_dc[slot] != line[2030 +: 10]) begin
        if (report) begin
          $display("ERROR %s: chroma DC %0d %0d, expected %0d %0d", where, slot_cb_dc[slot],
                   slot_cr_dc[slot], line[1530 +: 10], line[2030 +: 10]);
        end
        wrong++;
      end
    end
    return wrong;
  endfunction

  // Search side: take descriptors, check them, check each slot from SLOT_LEAD
  // cycles after its block first shows until its release, release slots later
  always @(negedge clk) begin
    logic ready_now;
    ready_now = stall == 0 || chance(70);
    blk_ready <= ready_now;
    slot_release <= '0;
    for (int n = 0; n < 4; n++) begin
      if (!rst && holding[n] && cycle >= hold_from[n]) begin
        if (!hold_checked[n]) begin
          delivered[hold_key[n]] = 1'b1;
          hold_checked[n] = 1'b1;
          checked++;
        end
        if (check_slot(n, expect_lines[hold_line[n]], !hold_failed[n]) != 0) begin
          if (!hold_failed[n]) begin
            $display("ERROR slot %0d does not hold the model's arrays %0d cycles after its block showed",
                     n, cycle - hold_from[n] + SLOT_LEAD);
          end
          hold_failed[n] = 1'b1;
          errors++;
        end
      end
    end
    for (int n = 0; n < 4; n++) begin
      if (release_at[n] == cycle) begin
        slot_release[n] <= 1'b1;
        slot_free[n] <= 1'b1;
        release_at[n] = -1;
        holding[n] = 1'b0;
      end
    end
    if (!rst && blk_valid && head_cycle < 0) begin
      head_cycle = cycle;
    end
    if (!rst && blk_valid && ready_now) begin
      if (expected_index >= int'(counts[1])) begin
        $display("ERROR unexpected block descriptor");
        errors++;
      end else begin
        if (stall == 0 && accept_cycle.size() > 0) begin
          int latency;
          latency = head_cycle - accept_cycle[0];
          gather_latency_min = latency < gather_latency_min ? latency : gather_latency_min;
          gather_latency_max = latency > gather_latency_max ? latency : gather_latency_max;
          gather_latency_sum += latency;
        end
        if (accept_cycle.size() > 0) begin
          void'(accept_cycle.pop_front());
        end
        if (verbose != 0) begin
          $display("%0d: block %h slot %0d", cycle, blk_id, blk_slot);
        end
        check_descriptor(expect_lines[expected_index]);
        holding[blk_slot] = 1'b1;
        hold_from[blk_slot] = head_cycle + SLOT_LEAD;
        hold_line[blk_slot] = expected_index;
        hold_key[blk_slot] = block_key(blk_id.tag, blk_id.shape, blk_id.bx, blk_id.by);
        hold_checked[blk_slot] = 1'b0;
        hold_failed[blk_slot] = 1'b0;
        release_at[blk_slot] = (cycle > hold_from[blk_slot] ? cycle : hold_from[blk_slot]) + 1
                               + (stall != 0 ? $urandom_range(20) : 0);
        expected_index++;
      end
      head_cycle = -1;
    end
  end

  // Reconstruction done events
  always @(negedge clk) begin
    if (!rst && recon_done_valid) begin
      int key;
      key = block_key(ctu_tag, recon_done_shape, recon_done_bx, recon_done_by);
      if (!done_expected.exists(key)) begin
        $display("ERROR recon_done for shape %0d at (%0d, %0d) without its last beat",
                 recon_done_shape, recon_done_bx, recon_done_by);
        errors++;
      end else begin
        int latency;
        latency = cycle - last_beat_cycle[key];
        recon_latency_min = latency < recon_latency_min ? latency : recon_latency_min;
        recon_latency_max = latency > recon_latency_max ? latency : recon_latency_max;
        if (latency != 1) begin
          $display("ERROR recon_done for shape %0d at (%0d, %0d) %0d cycles after the last beat, expected 1",
                   recon_done_shape, recon_done_bx, recon_done_by, latency);
          errors++;
        end
        done_expected.delete(key);
      end
      done_seen[key] = 1'b1;
      done_at[key] = cycle;
    end
  end

  task automatic step();
    @(negedge clk);
  endtask

  task automatic do_gather(input logic [SCRIPT_BITS-1:0] line);
    int slot;
    slot = int'(line[21:20]);
    while (!slot_free[slot]) begin
      step();
    end
    slot_free[slot] = 1'b0;
    gather_valid = 1'b1;
    gather_block = line[17:0];
    gather_slot = line[21:20];
    gather_last = line[24];
    while (!gather_ready) begin
      step();
    end
    accept_cycle.push_back(cycle);
    if (verbose != 0) begin
      $display("%0d: gather %h slot %0d", cycle, line[17:0], slot);
    end
    step();
    gather_valid = 1'b0;
  endtask

  task automatic do_beat(input logic [SCRIPT_BITS-1:0] line);
    logic [INFO_BITS-1:0] info;
    int key;
    info = line[193:160];
    key = block_key(info[5:0], info[9:6], info[13:10], info[17:14]);

    // A block returns only after the search has taken it
    while (!line[200] && !delivered.exists(key)) begin
      step();
    end
    while (stall != 0 && chance(30)) begin
      step();
    end
    recon_valid = 1'b1;
    recon_data = line[159:0];
    recon_info = info;
    recon_last = line[196];
    while (!recon_ready) begin
      step();
    end
    if (line[196] && !line[200]) begin
      done_expected[key] = 1'b1;
      last_beat_cycle[key] = cycle;
    end
    step();
    recon_valid = 1'b0;
  endtask

  task automatic do_wait(input logic [SCRIPT_BITS-1:0] line);
    int key;
    int limit;
    key = block_key(ctu_tag, line[11:8], line[7:4], line[3:0]);
    limit = cycle + 2000;
    while (!done_seen.exists(key)) begin
      if (cycle > limit) begin
        $display("ERROR no recon_done for shape %0d at (%0d, %0d)", line[11:8], line[7:4], line[3:0]);
        errors++;
        $finish;
      end
      step();
    end

    // Gather no earlier than the scheduler could, in the cycle after recon_done
    while (cycle <= done_at[key]) begin
      step();
    end
  endtask

  task automatic do_end();
    int limit;
    // The scheduler ends a CTU only when every block is reconstructed and searched
    while (expected_index < int'(counts[1]) && accept_cycle.size() > 0) begin
      step();
    end
    ctu_end = 1'b1;
    step();
    ctu_end = 1'b0;
    limit = cycle + 200;
    while (!ctu_end_done) begin
      if (cycle > limit) begin
        $display("ERROR no ctu_end_done");
        errors++;
        $finish;
      end
      step();
    end
    if (done_expected.size() != 0) begin
      $display("ERROR %0d blocks without recon_done at the CTU's end", done_expected.size());
      errors++;
    end
    done_seen.delete();
    $display("CTU %0d done at cycle %0d, %0d blocks checked", ctu_tag, cycle, checked);
  endtask

  // Reset in mid-traffic, then start over with the next picture
  task automatic do_reset(input logic [SCRIPT_BITS-1:0] line);
    int start;
    repeat ($urandom_range(12)) step();
    rst = 1'b1;
    recon_valid = 1'b0;
    gather_valid = 1'b0;
    step();
    repeat (4) begin
      step();
      if (recon_ready || gather_ready || blk_valid || recon_done_valid || ctu_end_done) begin
        $display("ERROR port active during reset");
        errors++;
      end
    end
    accept_cycle.delete();
    done_expected.delete();
    done_seen.delete();
    done_at.delete();
    last_beat_cycle.delete();
    delivered.delete();
    expected_index = int'(line[31:0]);
    checked = expected_index;
    slot_free = 4'hf;
    release_at = '{-1, -1, -1, -1};
    holding = '{0, 0, 0, 0};
    head_cycle = -1;
    rst = 1'b0;
    start = cycle;
    step();
    while (!recon_ready || !gather_ready) begin
      step();
    end
    $display("reset at cycle %0d: recon_ready and gather_ready high %0d cycles after it ends",
             start, cycle - start);
  endtask

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      folder = "build/neighbour/edges";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall=%d", stall));
    void'($value$plusargs("verbose=%d", verbose));
    void'($urandom(seed));
    foreach (slack_min[shape, kind]) begin
      slack_min[shape][kind] = -1;
    end
    counts = '{0, 0};
    $readmemh({folder, "/counts.hex"}, counts);
    if (counts[0] == 0 || counts[1] == 0) begin
      $display("FAIL no case in %s", folder);
      $finish;
    end
    $readmemh({folder, "/script.hex"}, script, 0, int'(counts[0]) - 1);
    $readmemh({folder, "/expect.hex"}, expect_lines, 0, int'(counts[1]) - 1);
    $display("case %s: %0d script lines, %0d gathers, stall %0d, seed %0d", folder,
             counts[0], counts[1], stall, seed);

    // Reset, then run the script
    repeat (5) step();
    rst = 1'b0;
    step();
    for (int pc = 0; pc < int'(counts[0]); pc++) begin
      logic [SCRIPT_BITS-1:0] line;
      line = script[pc];
      case (line[SCRIPT_BITS-1 -: 4])
        COMMAND_CTU: begin
          ctu_cfg = line[55:0];
          ctu_tag = line[69:64];
          lambda = line[29:14];
          ctu_start = 1'b1;
          step();
          ctu_start = 1'b0;
        end
        COMMAND_GATHER: do_gather(line);
        COMMAND_BEAT: do_beat(line);
        COMMAND_WAIT: do_wait(line);
        COMMAND_END: do_end();
        COMMAND_RESET: do_reset(line);
        COMMAND_FINISH: pc = int'(counts[0]);
        default: begin
          $display("ERROR unknown script line %0d", pc);
          errors++;
        end
      endcase
    end

    repeat (20) step();
    if (checked != int'(counts[1])) begin
      $display("ERROR %0d of %0d blocks checked", checked, counts[1]);
      errors++;
    end
    $display("recon_done latency %0d to %0d cycles after the last beat", recon_latency_min,
             recon_latency_max);
    $display("%0d reads forwarded from the write queues, %0d cycles of recon_ready low", forwarded,
             recon_stalls);
    $display("frontier lookups at least %0d cycles after the push of a word from a block done before the gather",
             order_slack_min);
    $display("  shape  left  above  above-right  below-left");
    for (int shape = 0; shape < NUM_SHAPES; shape++) begin
      $display("  %5d  %4d  %5d  %11d  %10d", shape, slack_min[shape][0], slack_min[shape][1], slack_min[shape][2],
               slack_min[shape][3]);
    end
    if (stall == 0 && checked > 0) begin
      $display("blk_valid latency %0d to %0d cycles after gather, mean %0.2f", gather_latency_min,
               gather_latency_max, real'(gather_latency_sum) / checked);
      if (gather_latency_max > GATHER_LATENCY_MAX) begin
        $display("ERROR blk_valid %0d cycles after a gather, over the %0d of the gather timing",
                 gather_latency_max, GATHER_LATENCY_MAX);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("PASS %0d blocks, %0d cycles", checked, cycle);
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20000000;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
