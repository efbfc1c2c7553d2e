// Lampanga-IMD top-level testbench

module lampanga_imd_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import imd_pkg::*;
  import lampanga_imd_tb_pkg::*;

  // case and queue capacities
  localparam int MAX_BEATS = 32768;
  localparam int MAX_TILES = 32768;
  localparam int MAX_BLOCKS = 16384;
  localparam int MAX_PICTURES = 64;
  localparam int MAX_CTUS = 1024;
  localparam int QUEUE_TILES = 8192;
  localparam int QUEUE_BLOCKS = 2048;
  localparam int BLOCK_IDS = 1 << 18;

  // stand-in turnaround in core cycles
  localparam int RECON_TURNAROUND = 16;

  // Judge the ports only some edges after a reset pin falls. The pin passes a three-flop
  // synchroniser and a port register first, and a core reset also crosses to the fabric side.
  localparam int RESET_GRACE = 6;
  localparam int CROSS_GRACE = 10;

  // reset lengths in cycles of the reset domain
  localparam int POWER_UP_RESET = 20;
  localparam int SHORT_RESET = 2;
  localparam int LONG_RESET = 40;

  // triggers, waits and limits
  localparam int TRIGGER_BLOCKS = 24;
  localparam int TRIGGER_RETURNS = 6;
  localparam int TRIGGER_WAIT = 2000;
  localparam int FILL_WAIT = 100;
  localparam int SETTLE_WAIT = 200;
  localparam int LATE_WAIT = 6000;
  localparam int RELEASE_WAIT = 400;
  localparam int IDLE_LIMIT = 40000;
  localparam int CTU_LIMIT = 150000;
  localparam int ERROR_LIMIT = 10;
  localparam int ERROR_WAIT = 2000;
  localparam int DRAIN_WAIT = 3000;

  // neighbour loop run: cases, beats of a returned finalist, settle and idle cycles, goal
  localparam int MAX_LOOP_CASES = 16;
  localparam int HELD_TILES = 48;
  localparam int LOOP_SETTLE = 32;
  localparam int LOOP_IDLE = 2000;
  localparam int LOOP_GOAL = 10;

  // Cycles from the last search item of a block out of the lane to its rank beat: cost lane,
  // ranker, and the result queue with the port register.
  localparam int COST_LATENCY = 7;
  localparam int RANKER_LATENCY = 3;
  localparam int RESULT_LATENCY = 2;

  // Tags within this many steps after a phase's first tag belong to the phase, tags before it
  // to discarded CTUs.
  localparam int TAG_SPAN = 32;

  // late_return run: the 4x4 block at (52,4) of the first CTU, tag counted from the picture
  localparam logic [17:0] LATE_BLOCK = {4'd1, 4'd13, 4'd13, 6'd0};
  localparam int READY_WAIT = 4000;

  // held_beats run: cycles of ready low after the fabric pin falls, wait for the waiting beats
  localparam int HELD_LOW_WAIT = 100;
  localparam int OFFER_WAIT = 2000;

  // long back-pressure in the stalls run, each once, after this many blocks on its port
  localparam int LONG_STALL = 2000;
  localparam int PRED_STALL_AFTER = 40;
  localparam int RANK_STALL_AFTER = 120;

  // design ports
  logic core_clk;
  logic core_rst_n;
  logic fabric_clk;
  logic fabric_rst_n;
  logic [TILE_BITS-1:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic s_axis_tlast;
  logic [1:0] s_axis_tuser;
  logic pred_valid;
  logic pred_ready;
  logic [TILE_BITS-1:0] pred_data;
  logic pred_last;
  logic [INFO_BITS-1:0] pred_info;
  logic recon_valid;
  logic recon_ready;
  logic [TILE_BITS-1:0] recon_data;
  logic recon_last;
  logic [INFO_BITS-1:0] recon_info;
  logic rank_valid;
  logic rank_ready;
  logic [95:0] rank_data;
  logic rank_last;
  logic [RANK_INFO_BITS-1:0] rank_info;
  logic scan_en;
  logic scan_mode;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

  lampanga_imd dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .pred_valid(pred_valid),
    .pred_ready(pred_ready),
    .pred_data(pred_data),
    .pred_last(pred_last),
    .pred_info(pred_info),
    .recon_valid(recon_valid),
    .recon_ready(recon_ready),
    .recon_data(recon_data),
    .recon_last(recon_last),
    .recon_info(recon_info),
    .rank_valid(rank_valid),
    .rank_ready(rank_ready),
    .rank_data(rank_data),
    .rank_last(rank_last),
    .rank_info(rank_info),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  int seed;
  real core_period;
  real fabric_period;
  real fabric_phase;
  bit workload_run;
  bit stall_run;
  bit long_stall_run;
  bit reset_run;
  bit loop_run;
  bit late_run;
  bit held_run;
  int late_order;
  bit settings_ready;
  bit powered_up;
  bit run_finished;

  // case files
  logic [167:0] stream_memory [MAX_BEATS];
  logic [TILE_BITS-1:0] original_memory [MAX_TILES];
  logic [167:0] expect_memory [MAX_BLOCKS];
  logic [31:0] meta_memory [8];
  bit ctu_first_line [MAX_BEATS];
  logic [5:0] first_tag;
  int stream_beats;
  int stream_tiles;
  int stream_ctus;
  int expected_blocks;
  int expected_ctus;
  int pictures;
  int picture_beat [MAX_PICTURES];
  int picture_ctu [MAX_PICTURES];
  int picture_hold [MAX_PICTURES];
  bit picture_core_busy [MAX_PICTURES];
  bit picture_core_done [MAX_PICTURES];
  int expect_index [BLOCK_IDS];
  int tag_expected [64];
  int tag_ranked [64];
  bit expect_ranked [MAX_BLOCKS];
  bit expect_predicted [MAX_BLOCKS];

  // reset plan
  int reset_count;
  bit reset_in_core [4];
  bit reset_is_long [4];
  bit reset_skips [4];
  bit reset_after_release [4];
  int phase;
  bit phase_base_pending;
  int phase_base;
  int phase_pred_blocks;
  int phase_pred_beats;
  int phase_ctus_ranked;
  bit reset_armed;
  bit reset_fire;
  int trigger_wait;
  bit tready_low_seen;
  int reset_fabric_edges;

  // error and progress accounting
  int errors;
  int core_cycle;
  int fabric_cycle;
  int first_error_cycle;
  int last_progress_cycle;
  int cycle_limit;
  bit drain_started;
  int drain_start_cycle;
  int ranked_blocks;
  int predicted_blocks;
  int pred_beats_taken;
  int recon_beats_taken;
  int returned_blocks;
  int late_returns;
  int stale_blocks;
  int ctu_finished;
  int ctu_finish_cycle [MAX_CTUS];

  // reset tracking
  bit core_pin_previous;
  bit fabric_pin_previous;
  int core_low_edges;
  int core_quiet_edges;
  int fabric_quiet_edges;
  bit core_reset_acted;
  int fabric_low_edges;
  int core_low_fabric_edges;
  bit fabric_reset_acted;

  // stream driver
  int stream_index;
  int stream_hold;
  int stream_gap;
  bit stream_jump_pending;
  int stream_jump_target;
  int stream_taken;
  bit first_offer_watch;
  bit first_offer_active;
  bit first_offer_waited;
  int first_offer_cycle;
  logic [31:0] stream_random;

  // prediction tracker
  bit pred_open;
  logic [17:0] pred_block;
  int pred_beat;
  int pred_rank_size;
  int pred_total;
  logic [31:0] pred_signature;
  logic [6:0] pred_mode [3];
  bit pred_checked;
  int pred_expect;
  int pred_ordinal;
  int pred_return_rank;
  logic [21:0] rank_mode_table [BLOCK_IDS];
  logic [21:0] pred_mode_table [BLOCK_IDS];

  // CTU tags: the newest seen, and the first of the phase
  int ctus_begun;
  logic [5:0] tag_last_seen;
  int tag_last_begun;
  logic [5:0] phase_floor;
  int phase_floor_begun;
  bit phase_tag_exact;
  bit phase_tag_known;
  logic [5:0] phase_tag_base;

  // beats of discarded CTUs once a reset has taken effect
  int fabric_effect_cycles;
  int discard_wait;
  bit discard_closed;
  bit pred_held_allowed;
  bit rank_held_allowed;

  // late_return run: the held return and its injection
  bit inject_pending;
  bit inject_active;
  bit inject_taken;
  bit late_target_seen;
  int late_base_cycle;

  // held_beats run: ready control
  typedef enum int {HELD_RUN, HELD_STOP, HELD_WAIT, HELD_FIRE, HELD_LOW} held_state_t;
  held_state_t held_state;
  bit held_ready;
  int held_draw;
  int held_count;

  // rank sequence
  bit rank_sequence_valid;
  logic [5:0] rank_sequence_tag;
  bit rank_sequence_closed;

  // handshake snapshots
  bit pred_waiting;
  logic [TILE_BITS+INFO_BITS:0] pred_previous;
  bit rank_waiting;
  logic [96+RANK_INFO_BITS:0] rank_previous;

  // reconstruction stand-in
  logic [TILE_BITS-1:0] queue_data [QUEUE_TILES];
  logic [INFO_BITS-1:0] queue_info [QUEUE_TILES];
  bit queue_last [QUEUE_TILES];
  int queue_tile_write;
  int queue_tile_read;
  int block_tile_start;
  int queue_block_due [QUEUE_BLOCKS];
  bit queue_block_late [QUEUE_BLOCKS];
  int queue_block_write;
  int queue_block_read;
  bit recon_active;
  bit stand_in_paused;
  bit late_gate_open;
  bit late_after_start;
  int late_gate_deadline;
  int pred_low_burst;
  int rank_low_burst;
  bit pred_long_done;
  bit rank_long_done;
  int long_stall_ranked;
  int long_stall_predicted;
  int long_stall_pred_end;
  int long_stall_rank_end;
  logic [31:0] core_random;

  // neighbour loop cases
  logic [63:0] loop_memory [MAX_LOOP_CASES];
  int loop_cases;
  int loop_case;
  bit loop_held [MAX_LOOP_CASES];
  logic [TILE_BITS-1:0] held_data [MAX_LOOP_CASES][HELD_TILES];
  logic [INFO_BITS-1:0] held_info [MAX_LOOP_CASES][HELD_TILES];
  int held_tiles [MAX_LOOP_CASES];
  bit loop_released;
  int loop_settle;
  int loop_release_cycle;
  int loop_recon_cycle;
  int loop_worst;

  // fields of a loop.hex line
  function automatic logic [17:0] held_block(input int c);
    return loop_memory[c][17:0];
  endfunction

  function automatic logic [17:0] waiting_block(input int c);
    return loop_memory[c][35:18];
  endfunction

  function automatic string neighbour_name(input int c);
    case (loop_memory[c][39:36])
      4'd0: return "left";
      4'd1: return "above";
      4'd2: return "above-right";
      default: return "below-left";
    endcase
  endfunction

  function automatic int ranked_before_return(input int c);
    return int'(loop_memory[c][63:40]);
  endfunction

  function automatic int held_case(input logic [17:0] block);
    for (int c = 0; c < loop_cases; c++) begin
      if (held_block(c) == block) begin
        return c;
      end
    end
    return -1;
  endfunction

  function automatic int waiting_case(input logic [17:0] block);
    for (int c = 0; c < loop_cases; c++) begin
      if (waiting_block(c) == block) begin
        return c;
      end
    end
    return -1;
  endfunction

  // cycles from a block's first search item out of the lane to its rank beat
  function automatic int lane_to_rank(input logic [3:0] shape);
    return (NUM_CANDS + LANES - 1) / LANES * luma_tiles(shape) - 1 + COST_LATENCY + RANKER_LATENCY + RESULT_LATENCY;
  endfunction

  function automatic string shape_name(input logic [3:0] shape);
    return $sformatf("%0dx%0d", 4 * tile_columns(shape), 4 * tile_rows(shape));
  endfunction

  // error reporting
  task automatic report_error(input string message);
    $display("[%0d] ERROR %0s", core_cycle, message);
    if (errors == 0) begin
      first_error_cycle = core_cycle;
    end
    errors = errors + 1;
  endtask

  task automatic finish_run();
    int ctu_cycles;
    int span;
    if (run_finished) begin
      return;
    end
    run_finished = 1'b1;
    $display("[%0d] %0d of %0d blocks ranked, %0d predicted in %0d beats, %0d blocks returned in %0d beats, %0d stream beats taken",
             core_cycle, ranked_blocks, expected_blocks, predicted_blocks, pred_beats_taken, returned_blocks,
             recon_beats_taken, stream_taken);
    if (reset_run) begin
      $display("[%0d] %0d blocks of discarded CTUs predicted after a reset, %0d returned after the new CTU started",
               core_cycle, stale_blocks, late_returns);
    end

    if (late_run && !inject_taken && errors == 0) begin
      report_error("the held return was never taken on recon_*");
    end

    // report the throughput figures
    if (workload_run) begin
      $display("FIGURE lanes %0d", LANES);
      if (ctu_finished >= 2) begin
        span = ctu_finish_cycle[ctu_finished - 1] - ctu_finish_cycle[0];
        ctu_cycles = (span + (ctu_finished - 1) / 2) / (ctu_finished - 1);
        $display("FIGURE ctu_cycles %0d", ctu_cycles);
        $display("[%0d] %0d core cycles a CTU over %0d CTUs after the first, goal %0d", core_cycle,
                 ctu_cycles, ctu_finished - 1, 103936 / LANES + 2080);
      end else if (errors == 0) begin
        report_error($sformatf("ctu_cycles needs two finished CTUs, %0d seen", ctu_finished));
      end
    end

    // report the neighbour loop, the worst of its cases
    if (loop_run) begin
      if (loop_case < loop_cases && errors == 0) begin
        report_error($sformatf("%0d of %0d neighbour loop cases measured", loop_case, loop_cases));
      end
      $display("FIGURE neighbour_loop %0d", loop_worst);
      if (loop_worst > LOOP_GOAL) begin
        $display("[%0d] neighbour loop %0d cycles, over the goal of %0d", core_cycle, loop_worst, LOOP_GOAL);
      end
    end

    // The loop goal is judged by sign-off from the figure. A failing run would drop the
    // figure and stop coverage, mutation and gate-level checks, which need every run to pass.
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("[%0d] %0d errors", core_cycle, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // case file loading
  function automatic bit file_present(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_cases();
    string folder;
    int tags_seen;
    logic [17:0] block;
    logic [3:0] shape;
    bit tag_present [64];

    folder = {"tests/cases/", test_name, "/"};
    tags_seen = 0;
    foreach (tag_present[t]) begin
      tag_present[t] = 1'b0;
    end

    // check that the case folder is complete
    if (!file_present({folder, "stream.hex"}) || !file_present({folder, "expect.hex"})
        || !file_present({folder, "meta.hex"})) begin
      report_error($sformatf("case folder %0s lacks stream.hex, expect.hex or meta.hex", folder));
      return;
    end
    foreach (meta_memory[i]) begin
      meta_memory[i] = '0;
    end
    $readmemh({folder, "stream.hex"}, stream_memory);
    $readmemh({folder, "expect.hex"}, expect_memory);
    $readmemh({folder, "meta.hex"}, meta_memory);

    // walk the stream for pictures and tiles
    stream_beats = -1;
    for (int i = 0; i < MAX_BEATS; i++) begin
      if (&stream_memory[i] === 1'b1) begin
        stream_beats = i;
        break;
      end
    end
    if (stream_beats < 0) begin
      report_error("stream.hex has no end line or exceeds the bench capacity");
      return;
    end
    for (int i = 0; i < stream_beats; i++) begin
      ctu_first_line[i] = 1'b0;
      if (stream_memory[i][165:164] === 2'b00) begin
        ctu_first_line[i] = (stream_tiles % 256 == 0);
        if (stream_tiles < MAX_TILES) begin
          original_memory[stream_tiles] = stream_memory[i][TILE_BITS-1:0];
        end
        stream_tiles = stream_tiles + 1;
      end else if (stream_memory[i][165:164] === 2'b11) begin
        if (pictures == MAX_PICTURES) begin
          report_error("stream.hex holds more pictures than the bench can plan");
          return;
        end
        // A picture start inside a CTU is dropped by the engine, so it starts no picture here.
        if (stream_tiles % 256 != 0) begin
          $display("[0] picture start at stream line %0d falls inside a CTU and must be dropped", i + 1);
          continue;
        end
        picture_beat[pictures] = i;
        picture_ctu[pictures] = stream_tiles / 256;
        pictures = pictures + 1;
      end
    end
    if (stream_tiles % 256 != 0 || stream_tiles > MAX_TILES || pictures == 0) begin
      report_error($sformatf("stream.hex holds %0d tiles in %0d pictures, not whole CTUs", stream_tiles, pictures));
      return;
    end
    stream_ctus = stream_tiles / 256;

    // hold the stream where the reset of each picture should find it
    for (int p = 0; p < pictures; p++) begin
      int end_beat;
      int tiles_seen;
      int hold_tile;
      end_beat = (p + 1 < pictures) ? picture_beat[p + 1] : stream_beats;
      tiles_seen = 0;
      for (int i = picture_beat[p]; i < end_beat; i++) begin
        tiles_seen = tiles_seen + (stream_memory[i][165:164] === 2'b00 ? 1 : 0);
      end

      // Choose the middle of the second CTU, or of the only CTU before a fabric reset. A reset
      // after a release waits there until the core has finished and returned the first bank.
      hold_tile = tiles_seen;
      if (reset_run && tiles_seen >= 512) begin
        hold_tile = 384;
      end else if (reset_run && tiles_seen >= 256 && !reset_in_core[p % 4]) begin
        hold_tile = 128;
      end
      picture_core_done[p] = reset_run && reset_after_release[p % 4] && hold_tile >= 256;
      picture_core_busy[p] = (hold_tile >= 256) && !picture_core_done[p];
      picture_hold[p] = end_beat;
      tiles_seen = 0;
      for (int i = picture_beat[p]; i < end_beat; i++) begin
        if (stream_memory[i][165:164] === 2'b00) begin
          if (tiles_seen == hold_tile) begin
            picture_hold[p] = i;
            break;
          end
          tiles_seen = tiles_seen + 1;
        end
      end
    end

    // index the expected blocks
    expected_blocks = -1;
    for (int i = 0; i < MAX_BLOCKS; i++) begin
      if (&expect_memory[i] === 1'b1) begin
        expected_blocks = i;
        break;
      end
    end
    if (expected_blocks <= 0) begin
      report_error("expect.hex has no blocks, no end line, or exceeds the bench capacity");
      return;
    end
    for (int i = 0; i < expected_blocks; i++) begin
      block = expect_memory[i][167:150];
      shape = block_shape(block);
      if (int'(shape) >= NUM_SHAPES || int'(expect_memory[i][21:6]) != block_beats(shape)) begin
        report_error($sformatf("expect.hex line %0d: shape %0d with %0d beats", i + 1, shape, expect_memory[i][21:6]));
        return;
      end
      if (expect_index[block] >= 0) begin
        report_error($sformatf("expect.hex lists %0s twice", block_name(block)));
        return;
      end
      expect_index[block] = i;
      tag_expected[block_tag(block)] = tag_expected[block_tag(block)] + 1;
      if (!tag_present[block_tag(block)]) begin
        tag_present[block_tag(block)] = 1'b1;
        tags_seen = tags_seen + 1;
      end
    end
    expected_ctus = tags_seen;

    // plan the resets, one in every picture but the last, or two or four in late_return
    if (reset_run || held_run) begin
      reset_count = pictures - 1;
      if (reset_count == 0) begin
        report_error("a reset run needs a picture after the reset");
        return;
      end
    end
    if (late_run) begin
      reset_count = (late_order == 2) ? 4 : 2;
      if (pictures != 5) begin
        report_error($sformatf("late_return needs 5 pictures, the stream has %0d", pictures));
        return;
      end
    end

    // compare with meta.hex, whose word 5 may give the number of resets
    if (meta_memory[5] != 0 && int'(meta_memory[5]) != reset_count) begin
      report_error($sformatf("meta.hex asks for %0d resets, the stream has pictures for %0d", meta_memory[5], reset_count));
      return;
    end
    if (int'(meta_memory[0]) != stream_beats || int'(meta_memory[1]) != expected_blocks
        || (int'(meta_memory[2]) != stream_ctus && int'(meta_memory[2]) != expected_ctus)
        || meta_memory[3] > 63) begin
      report_error($sformatf("meta.hex gives %0d beats, %0d blocks, %0d CTUs, first tag %0d; the files give %0d, %0d, %0d",
                             meta_memory[0], meta_memory[1], meta_memory[2], meta_memory[3],
                             stream_beats, expected_blocks, stream_ctus));
      return;
    end
    first_tag = 6'(meta_memory[3]);

    // read the neighbour loop cases
    if (loop_run) begin
      if (!file_present({folder, "loop.hex"})) begin
        report_error($sformatf("case folder %0s lacks loop.hex", folder));
        return;
      end
      $readmemh({folder, "loop.hex"}, loop_memory);
      loop_cases = -1;
      for (int i = 0; i < MAX_LOOP_CASES; i++) begin
        if (&loop_memory[i] === 1'b1) begin
          loop_cases = i;
          break;
        end
      end
      if (loop_cases <= 0) begin
        report_error("loop.hex has no cases, no end line, or exceeds the bench capacity");
        return;
      end
      for (int c = 0; c < loop_cases; c++) begin
        if (expect_index[held_block(c)] < 0 || expect_index[waiting_block(c)] < 0) begin
          report_error($sformatf("loop.hex line %0d names a block that expect.hex lacks", c + 1));
          return;
        end
      end
    end
    $display("[0] %0s: %0d stream beats, %0d pictures, %0d CTUs, %0d checked blocks in %0d CTUs, %0d resets",
             test_name, stream_beats, pictures, stream_ctus, expected_blocks, expected_ctus, reset_count);
  endtask

  // settings and case files
  initial begin : settings
    settings_ready = 1'b0;
    powered_up = 1'b0;
    run_finished = 1'b0;
    errors = 0;
    core_cycle = 0;
    fabric_cycle = 0;
    first_error_cycle = 0;
    last_progress_cycle = 0;
    drain_started = 1'b0;
    drain_start_cycle = 0;
    ranked_blocks = 0;
    predicted_blocks = 0;
    pred_beats_taken = 0;
    recon_beats_taken = 0;
    returned_blocks = 0;
    late_returns = 0;
    stale_blocks = 0;
    ctu_finished = 0;
    stream_beats = 0;
    stream_tiles = 0;
    stream_ctus = 0;
    expected_blocks = 0;
    expected_ctus = 0;
    pictures = 0;
    reset_count = 0;
    phase = 0;
    phase_base_pending = 1'b1;
    phase_base = -1;
    phase_pred_blocks = 0;
    phase_pred_beats = 0;
    phase_ctus_ranked = 0;
    reset_armed = 1'b0;
    reset_fire = 1'b0;
    trigger_wait = 0;
    tready_low_seen = 1'b0;
    reset_fabric_edges = 0;
    foreach (expect_index[i]) begin
      expect_index[i] = -1;
    end
    foreach (rank_mode_table[i]) begin
      rank_mode_table[i] = '0;
      pred_mode_table[i] = '0;
    end
    foreach (tag_expected[t]) begin
      tag_expected[t] = 0;
      tag_ranked[t] = 0;
    end
    foreach (expect_ranked[i]) begin
      expect_ranked[i] = 1'b0;
      expect_predicted[i] = 1'b0;
    end
    // Power-up resets both domains, so the first CTU must carry tag 0.
    ctus_begun = 0;
    tag_last_seen = 6'h3f;
    tag_last_begun = 0;
    phase_floor = 6'h3f;
    phase_floor_begun = 0;
    phase_tag_exact = 1'b1;
    phase_tag_known = 1'b0;
    phase_tag_base = '0;
    first_tag = '0;
    discard_wait = 0;
    discard_closed = 1'b0;
    pred_held_allowed = 1'b0;
    rank_held_allowed = 1'b0;
    inject_pending = 1'b0;
    inject_active = 1'b0;
    inject_taken = 1'b0;
    late_target_seen = 1'b0;
    late_base_cycle = 0;
    held_state = HELD_RUN;
    held_ready = 1'b1;
    held_draw = 0;
    held_count = 0;
    loop_cases = 0;
    loop_case = 0;
    loop_released = 1'b0;
    loop_settle = 0;
    loop_release_cycle = 0;
    loop_recon_cycle = -1;
    loop_worst = 0;
    foreach (loop_held[c]) begin
      loop_held[c] = 1'b0;
      held_tiles[c] = 0;
    end

    // read the plusargs
    test_name = "workload";
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("[0] no +test given, running workload");
    end
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
      $display("[0] seed %0d", seed);
    end
    core_period = 0.714;
    if (!$value$plusargs("period_ns=%f", core_period) || core_period <= 0.0) begin
      core_period = 0.714;
    end
    fabric_period = 1.0;
    fabric_phase = 0.1 + (((seed * 7919) % 800 + 800) % 800) / 1000.0;
    if ($value$plusargs("fabric_phase_ns=%f", fabric_phase)) begin
      $display("[0] fabric phase %0.3f ns", fabric_phase);
    end
    stream_random = 32'h9e3779b9 ^ seed;
    core_random = 32'h85ebca6b ^ (seed * 3);
    if (stream_random == 0) begin
      stream_random = 32'h1;
    end
    if (core_random == 0) begin
      core_random = 32'h1;
    end

    // choose the run's behaviour
    workload_run = (test_name == "workload");
    stall_run = (test_name == "stalls") || (test_name == "narrow");
    long_stall_run = (test_name == "stalls");
    reset_run = (test_name == "domain_resets") || (test_name == "reset_phases");
    loop_run = (test_name == "neighbour_loop");
    late_run = (test_name == "late_return");
    held_run = (test_name == "held_beats");

    // late_return: seed 1 resets the core then the fabric, seed 2 the reverse, seed 3 four times
    late_order = ((seed - 1) % 3 + 3) % 3;

    // Reset a domain in each picture but the last: in reset_phases alternately and short or
    // long; in domain_resets the core, then the fabric, then the fabric after the bank is back.
    for (int r = 0; r < 4; r++) begin
      if (test_name == "reset_phases") begin
        reset_in_core[r] = (r % 2 == 0);
        reset_is_long[r] = (r >= 2);
        reset_skips[r] = 1'b0;
        reset_after_release[r] = 1'b0;
      end else begin
        reset_in_core[r] = (r == 0);
        reset_is_long[r] = 1'b1;
        reset_skips[r] = 1'b1;
        reset_after_release[r] = (r == 2);
      end
    end

    load_cases();
    if (errors > 0) begin
      finish_run();
    end
    cycle_limit = (stream_ctus + 2) * CTU_LIMIT * (stall_run ? 2 : 1);
    fabric_effect_cycles = 5 + int'($ceil(4.0 * fabric_period / core_period));
    $display("[0] core period %0.3f ns, fabric period %0.3f ns at phase %0.3f ns", core_period, fabric_period,
             fabric_phase);
    if (stall_run) begin
      $display("[0] random stalls on pred_ready, rank_ready, recon_valid and the stream");
    end
    settings_ready = 1'b1;
  end

  // clocks
  initial begin : core_clock
    core_clk = 1'b0;
    wait (settings_ready);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin : fabric_clock
    fabric_clk = 1'b0;
    wait (settings_ready);
    #(fabric_phase);
    forever begin
      #(fabric_period / 2.0);
      fabric_clk = ~fabric_clk;
    end
  end

  // static scan inputs
  assign scan_en = 1'b0;
  assign scan_mode = 1'b0;
  assign scan_in = '0;

  // resets
  logic [31:0] sequence_random;

  function automatic real random_fraction();
    sequence_random = next_random(sequence_random);
    return (5 + sequence_random % 90) / 100.0;
  endfunction

  function automatic int random_below(input int limit);
    sequence_random = next_random(sequence_random);
    return int'(sequence_random % limit);
  endfunction

  task automatic pulse_reset(input bit core_domain, input int cycles);
    if (core_domain) begin
      @(posedge core_clk);
    end else begin
      @(posedge fabric_clk);
    end
    #(random_fraction() * (core_domain ? core_period : fabric_period));
    hold_reset_pin(core_domain, cycles);
  endtask

  // drive one pin low now for the given cycles of its own clock and a fraction
  task automatic hold_reset_pin(input bit core_domain, input int cycles);
    real period;
    period = core_domain ? core_period : fabric_period;
    tready_low_seen = 1'b0;
    reset_fabric_edges = 0;
    if (core_domain) begin
      core_rst_n = 1'b0;
    end else begin
      fabric_rst_n = 1'b0;
    end
    #((cycles + random_fraction()) * period);
    if (core_domain) begin
      core_rst_n = 1'b1;
    end else begin
      fabric_rst_n = 1'b1;
    end
  endtask

  // wait for s_axis_tready to fall and rise again after the last reset
  task automatic await_stream_ready();
    do begin
      @(negedge fabric_clk);
    end while (reset_fabric_edges < CROSS_GRACE || (!tready_low_seen && reset_fabric_edges < RELEASE_WAIT));
    if (!tready_low_seen) begin
      report_error($sformatf("s_axis_tready did not fall within %0d fabric cycles of the reset", RELEASE_WAIT));
    end
    while (s_axis_tready !== 1'b1 && reset_fabric_edges < READY_WAIT) begin
      @(negedge fabric_clk);
    end
    if (s_axis_tready !== 1'b1) begin
      report_error($sformatf("s_axis_tready did not rise within %0d fabric cycles of the reset", READY_WAIT));
    end
  endtask

  // send one picture of the stream and hold the stream at the next one
  task automatic release_picture(input int p, input int next);
    stream_jump_target = picture_beat[p];
    stream_jump_pending = 1'b1;
    stream_hold = (next < pictures) ? picture_beat[next] : -1;
    first_offer_watch = 1'b1;
    $display("[%0d] stream resumes with picture %0d at line %0d", core_cycle, p, picture_beat[p] + 1);
  endtask

  // wait until the core-side bench fires the pending reset
  task automatic await_reset_fire();
    reset_fire = 1'b0;
    reset_armed = 1'b1;
    wait (reset_fire);
    reset_armed = 1'b0;
  endtask

  initial begin : reset_sequence
    int kind;
    kind = 0;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    wait (settings_ready);
    sequence_random = 32'hc2b2ae35 ^ (seed * 5);
    if (sequence_random == 0) begin
      sequence_random = 32'h1;
    end

    // release both power-up resets at once, so that neither domain counts as a survivor
    repeat (POWER_UP_RESET) @(posedge core_clk);
    #(random_fraction() * core_period);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    powered_up = 1'b1;
    $display("[%0d] power-up reset released", core_cycle);

    // reset one domain in every picture but the last
    for (int p = 0; reset_run && p < reset_count; p++) begin
      kind = p % 4;
      reset_fire = 1'b0;
      reset_armed = 1'b1;
      wait (reset_fire);
      reset_armed = 1'b0;
      $display("[%0d] %0s %0s reset in picture %0d%0s", core_cycle, reset_is_long[kind] ? "long" : "short",
               reset_in_core[kind] ? "core" : "fabric", p,
               picture_core_done[p] ? ", after the core returned a bank" : "");
      pulse_reset(reset_in_core[kind], reset_is_long[kind] ? LONG_RESET : SHORT_RESET);

      // wait for s_axis_tready to fall before the next beat is offered
      do begin
        @(negedge fabric_clk);
      end while (reset_fabric_edges < CROSS_GRACE || (!tready_low_seen && reset_fabric_edges < RELEASE_WAIT));
      if (reset_skips[kind]) begin
        stream_jump_target = picture_beat[p + 1];
        stream_jump_pending = 1'b1;
      end
      stream_hold = (p + 1 < reset_count) ? picture_hold[p + 1] : -1;
      first_offer_watch = 1'b1;
      if (reset_skips[kind] || stream_index == picture_beat[p + 1]) begin
        $display("[%0d] stream resumes with the picture start at line %0d", core_cycle, picture_beat[p + 1] + 1);
      end else begin
        $display("[%0d] stream resumes at line %0d, the rest of picture %0d to be dropped", core_cycle,
                 stream_index + 1, p);
      end
    end
  end

  // late_return: resets while a return of the first CTU is held back
  initial begin : late_sequence
    bit core_first;
    bit core_domain;
    int cycles;
    wait (settings_ready);
    if (late_run && errors == 0) begin
      wait (powered_up);
      await_reset_fire();
      if (late_order < 2) begin
        // Keep the pins at least 4 core cycles apart, so that each counts as a reset of one domain.
        core_first = (late_order == 0);
        cycles = 4 + random_below(10);
        $display("[%0d] %0s reset for 3 cycles, then the %0s reset %0d core cycles after it ends", core_cycle,
                 core_first ? "core" : "fabric", core_first ? "fabric" : "core", cycles);
        pulse_reset(core_first, 3);
        #((cycles + random_fraction()) * core_period);
        hold_reset_pin(!core_first, 3);
        await_stream_ready();
        release_picture(4, 5);
      end else begin
        for (int r = 0; r < 4; r++) begin
          if (r > 0) begin
            await_reset_fire();
          end

          // End with a core reset, after which a count restarted by the core would repeat tag 0.
          core_domain = (r == 3) ? 1'b1 : (random_below(2) == 1);
          cycles = 2 + random_below(7);
          $display("[%0d] reset %0d of 4: %0s reset for %0d cycles", core_cycle, r + 1, core_domain ? "core" : "fabric",
                   cycles);
          pulse_reset(core_domain, cycles);
          await_stream_ready();
          release_picture(r + 1, r + 2);
        end
      end
    end
  end

  // held_beats: fabric resets while a prediction beat and a rank beat wait
  initial begin : held_sequence
    int cycles;
    wait (settings_ready);
    if (held_run && errors == 0) begin
      wait (powered_up);
      for (int p = 0; p < reset_count; p++) begin
        await_reset_fire();
        cycles = 2 + random_below(9);
        $display("[%0d] fabric reset for %0d fabric cycles in picture %0d", core_cycle, cycles, p);
        pulse_reset(1'b0, cycles);
        await_stream_ready();
        release_picture(p + 1, p + 2);
      end
    end
  end

  // stream driver and fabric-side checks
  initial begin
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 2'b00;
    stream_index = 0;
    stream_hold = -1;
    stream_gap = 0;
    stream_jump_pending = 1'b0;
    stream_jump_target = 0;
    stream_taken = 0;
    first_offer_watch = 1'b0;
    first_offer_active = 1'b0;
    first_offer_waited = 1'b0;
    first_offer_cycle = 0;
    fabric_low_edges = 0;
    core_low_fabric_edges = 0;
    fabric_reset_acted = 1'b0;
    wait (settings_ready);
    if (reset_count > 0) begin
      stream_hold = (late_run || held_run) ? picture_beat[1] : picture_hold[0];
    end
  end

  always @(posedge fabric_clk) begin
    bit taken;
    bit holding;
    if (settings_ready && !run_finished) begin
      fabric_cycle = fabric_cycle + 1;
      reset_fabric_edges = reset_fabric_edges + 1;
      fabric_low_edges = fabric_rst_n ? 0 : fabric_low_edges + 1;
      core_low_fabric_edges = core_rst_n ? 0 : core_low_fabric_edges + 1;
      if (fabric_low_edges > RESET_GRACE) begin
        fabric_reset_acted = 1'b1;
      end

      // check s_axis_tready against both resets
      if (fabric_reset_acted && $isunknown(s_axis_tready)) begin
        report_error("s_axis_tready is unknown after reset");
      end
      if ((fabric_low_edges > RESET_GRACE || core_low_fabric_edges > CROSS_GRACE) && s_axis_tready !== 1'b0) begin
        report_error($sformatf("s_axis_tready is high while the %0s reset is asserted",
                               fabric_low_edges > RESET_GRACE ? "fabric" : "core"));
      end
      if (s_axis_tready !== 1'b1) begin
        tready_low_seen = 1'b1;
      end

      // take the offered beat
      taken = s_axis_tvalid && (s_axis_tready === 1'b1);
      holding = s_axis_tvalid && !taken;
      if (taken) begin
        if (stream_memory[stream_index][165:164] == 2'b11 && phase_base_pending) begin
          for (int p = 0; p < pictures; p++) begin
            if (picture_beat[p] == stream_index) begin
              phase_base = picture_ctu[p];
            end
          end
          phase_base_pending = 1'b0;
        end
        if (first_offer_active && first_offer_waited) begin
          $display("[%0d] first stream beat after the reset held %0d fabric cycles, taken in the first cycle of s_axis_tready high",
                   core_cycle, fabric_cycle - first_offer_cycle);
        end else if (first_offer_active) begin
          $display("[%0d] first stream beat after the reset taken at once, s_axis_tready was already high", core_cycle);
        end
        first_offer_active = 1'b0;
        ctus_begun = ctus_begun + (ctu_first_line[stream_index] ? 1 : 0);
        stream_index = stream_index + 1;
        stream_taken = stream_taken + 1;
        last_progress_cycle = core_cycle;
        stream_gap = 0;
        if (stall_run) begin
          stream_random = next_random(stream_random);
          stream_gap = (stream_random[2:0] == 3'd0) ? 16 + int'(stream_random[9:4]) : int'(stream_random[5:3]);
        end
      end
      if (holding && s_axis_tready !== 1'b1) begin
        first_offer_waited = first_offer_waited | first_offer_active;
      end

      // offer the next beat
      if (stream_jump_pending && !holding) begin
        stream_index = stream_jump_target;
        stream_jump_pending = 1'b0;
      end
      if (!holding) begin
        if (stream_gap > 0) begin
          stream_gap = stream_gap - 1;
          s_axis_tvalid <= 1'b0;
        end else if (powered_up && stream_index < stream_beats && stream_index != stream_hold) begin
          s_axis_tvalid <= 1'b1;
          s_axis_tdata <= stream_memory[stream_index][TILE_BITS-1:0];
          s_axis_tlast <= stream_memory[stream_index][160];
          s_axis_tuser <= stream_memory[stream_index][165:164];
          if (first_offer_watch) begin
            first_offer_watch = 1'b0;
            first_offer_active = 1'b1;
            first_offer_waited = 1'b0;
            first_offer_cycle = fabric_cycle;
          end
        end else begin
          s_axis_tvalid <= 1'b0;
        end
      end
    end
  end

  // reset phases seen from the core side
  task automatic clear_mode_tables();
    foreach (rank_mode_table[i]) begin
      rank_mode_table[i] = '0;
      pred_mode_table[i] = '0;
    end
  endtask

  task automatic begin_reset_phase(input bit core_domain);
    int waiting;
    int first_late;
    phase = phase + 1;
    phase_base_pending = 1'b1;
    phase_pred_blocks = 0;
    phase_pred_beats = 0;
    phase_ctus_ranked = 0;
    trigger_wait = 0;
    rank_sequence_valid = 1'b0;
    clear_mode_tables();

    // The next CTU must follow the newest tag seen, within the CTUs sent since.
    phase_floor = tag_last_seen;
    phase_floor_begun = tag_last_begun;
    phase_tag_exact = held_run;
    phase_tag_known = 1'b0;

    // A fabric reset may let beats through until it takes effect, then only the waiting beat.
    if (core_domain) begin
      discard_wait = 0;
      discard_closed = 1'b1;
      pred_held_allowed = 1'b0;
      rank_held_allowed = 1'b0;
    end else if (core_rst_n) begin
      discard_wait = fabric_effect_cycles;
      discard_closed = 1'b0;
    end

    // drop the prediction block that the core reset cut
    if (core_domain && pred_open) begin
      queue_tile_write = block_tile_start;
      pred_open = 1'b0;
    end

    // hold back the later half of the pending returns until the new CTU starts
    waiting = queue_block_write - queue_block_read - (recon_active ? 1 : 0);
    first_late = queue_block_write - waiting / 2;
    for (int b = first_late; b < queue_block_write; b++) begin
      queue_block_late[b % QUEUE_BLOCKS] = 1'b1;
    end
    late_gate_open = 1'b0;
    late_after_start = 1'b0;
    late_gate_deadline = core_cycle + LATE_WAIT;
    $display("[%0d] %0s reset asserted: phase %0d, tags after %0d expected next, %0d returns pending, %0d held back",
             core_cycle, core_domain ? "core" : "fabric", phase, phase_floor, waiting, waiting / 2);
  endtask

  task automatic track_core_pins();
    bit core_event;
    bit fabric_event;
    core_event = powered_up && !core_rst_n && core_pin_previous;
    fabric_event = powered_up && !fabric_rst_n && fabric_pin_previous;
    core_pin_previous = core_rst_n;
    fabric_pin_previous = fabric_rst_n;
    core_low_edges = core_rst_n ? 0 : core_low_edges + 1;
    core_quiet_edges = core_rst_n ? core_quiet_edges + 1 : 0;
    fabric_quiet_edges = fabric_rst_n ? fabric_quiet_edges + 1 : 0;
    if (core_low_edges > RESET_GRACE) begin
      core_reset_acted = 1'b1;
    end
    if (core_event) begin
      begin_reset_phase(1'b1);
    end
    if (fabric_event) begin
      begin_reset_phase(1'b0);
    end
  endtask

  // core-side port rules
  task automatic check_core_ports();
    bit exempt;

    // check the ports behind a core reset
    if (core_low_edges > RESET_GRACE) begin
      if (pred_valid !== 1'b0 || rank_valid !== 1'b0 || recon_ready !== 1'b0) begin
        report_error($sformatf("core reset asserted but pred_valid %b, rank_valid %b, recon_ready %b",
                               pred_valid, rank_valid, recon_ready));
      end
    end

    // check for unknown controls
    if (has_unknown(256'({pred_valid, rank_valid, recon_ready}))) begin
      report_error($sformatf("unknown control after reset: pred_valid %b, rank_valid %b, recon_ready %b",
                             pred_valid, rank_valid, recon_ready));
    end
    if (pred_valid === 1'b1 && has_unknown(256'({pred_last, pred_info}))) begin
      report_error($sformatf("unknown field in a valid prediction beat: pred_last %b, pred_info %h", pred_last, pred_info));
    end
    if (rank_valid === 1'b1 && has_unknown(256'({rank_last, rank_info}))) begin
      report_error($sformatf("unknown field in a valid rank beat: rank_last %b, rank_info %h", rank_last, rank_info));
    end

    // check that waiting beats are held, also through a fabric reset; a core reset may withdraw them
    exempt = !core_rst_n || core_quiet_edges < RESET_GRACE;
    if (pred_waiting && !exempt) begin
      if (pred_valid !== 1'b1) begin
        report_error("pred_valid fell before pred_ready took the beat");
      end else if ({pred_data, pred_info, pred_last} !== pred_previous) begin
        report_error("pred beat changed while pred_ready was low");
      end
    end
    if (rank_waiting && !exempt) begin
      if (rank_valid !== 1'b1) begin
        report_error("rank_valid fell before rank_ready took the beat");
      end else if ({rank_data, rank_info, rank_last} !== rank_previous) begin
        report_error("rank beat changed while rank_ready was low");
      end
    end
  endtask

  // keep the newest tag offered on either port, and the CTUs sent until then
  task automatic note_tag(input logic [5:0] tag);
    int step;
    if ($isunknown(tag) || !core_rst_n || core_quiet_edges < RESET_GRACE) begin
      return;
    end
    step = tag_distance(tag_last_seen, tag);
    if (step > 0 && step < TAG_SPAN) begin
      tag_last_seen = tag;
      tag_last_begun = ctus_begun;
    end
  endtask

  task automatic snapshot_core_ports();
    if (pred_valid === 1'b1) begin
      note_tag(block_tag(pred_info[17:0]));
    end
    if (rank_valid === 1'b1) begin
      note_tag(block_tag(rank_info));
    end
    pred_waiting = (pred_valid === 1'b1) && (pred_ready !== 1'b1);
    pred_previous = {pred_data, pred_info, pred_last};
    rank_waiting = (rank_valid === 1'b1) && (rank_ready !== 1'b1);
    rank_previous = {rank_data, rank_info, rank_last};
  endtask

  // block checks common to both ports
  function automatic string geometry_fault(input logic [17:0] block);
    logic [3:0] shape;
    shape = block_shape(block);
    if ($isunknown(block)) begin
      return "unknown block fields";
    end
    if (int'(shape) >= NUM_SHAPES) begin
      return $sformatf("shape %0d out of range", shape);
    end
    if (int'(block_x(block)) % tile_columns(shape) != 0 || int'(block_x(block)) + tile_columns(shape) > 16
        || int'(block_y(block)) % tile_rows(shape) != 0 || int'(block_y(block)) + tile_rows(shape) > 16) begin
      return "block not on its shape's grid";
    end
    return "";
  endfunction

  // Learn the phase's first tag from the first beat of a CTU newer than the floor. Before the
  // stream has sent the new picture start, such a CTU was started and then discarded by the reset.
  task automatic place_tag(input logic [5:0] tag);
    int step;
    int window;
    if (phase_tag_known) begin
      return;
    end
    step = tag_distance(phase_floor, tag);
    if (step == 0 || step >= TAG_SPAN) begin
      return;
    end
    if (phase_base_pending) begin
      phase_floor = tag;
      return;
    end
    window = ctus_begun - phase_floor_begun + 1;
    if (phase_tag_exact && step != 1) begin
      report_error($sformatf("first CTU of phase %0d carries tag %0d, expected %0d", phase, tag, 6'(phase_floor + 1)));
    end else if (step > window) begin
      report_error($sformatf("first CTU of phase %0d carries tag %0d, more than %0d CTUs after tag %0d", phase, tag,
                             window, phase_floor));
    end
    phase_tag_known = 1'b1;
    phase_tag_base = tag;
    $display("[%0d] phase %0d starts at tag %0d, the newest tag before it was %0d", core_cycle, phase, tag, phase_floor);
  endtask

  // Return the held block once the new picture's first beat has appeared. Take any tag here,
  // so that a wrong tag rule still meets the late return.
  task automatic start_late_return();
    if (!late_run || phase != reset_count || phase_base_pending || late_base_cycle > 0) begin
      return;
    end
    if (!loop_held[0]) begin
      report_error($sformatf("no held return of %0s to send", block_name(LATE_BLOCK)));
    end
    inject_pending = loop_held[0];
    late_base_cycle = core_cycle;
  endtask

  function automatic bit tag_current(input logic [5:0] tag);
    return phase_tag_known && tag_distance(phase_tag_base, tag) < TAG_SPAN;
  endfunction

  // the block with its tag counted from the phase's first CTU, as in expect.hex
  function automatic logic [17:0] relative_block(input logic [17:0] block);
    return {block[17:6], 6'(block_tag(block) - phase_tag_base + first_tag)};
  endfunction

  function automatic bit block_checked(input logic [17:0] block);
    return (phase == reset_count) && tag_current(block_tag(block));
  endfunction

  // check for beats of discarded CTUs once a reset has taken effect
  task automatic check_discarded(input bit rank_port, input logic [17:0] block);
    string port;
    if (!discard_closed || tag_current(block_tag(block))) begin
      return;
    end
    port = rank_port ? "rank" : "prediction";
    if (rank_port ? rank_held_allowed : pred_held_allowed) begin
      $display("[%0d] waiting %0s beat of %0s taken after the reset", core_cycle, port, block_name(block));
    end else begin
      report_error($sformatf("%0s beat of %0s, a discarded CTU, after the reset took effect", port, block_name(block)));
    end
    if (rank_port) begin
      rank_held_allowed = 1'b0;
    end else begin
      pred_held_allowed = 1'b0;
    end
  endtask

  function automatic logic [6:0] expected_mode(input int index, input int rank);
    return expect_memory[index][54 + 32 * rank + 25 +: 7];
  endfunction

  // cross-check the modes of blocks that expect.hex does not cover
  task automatic match_modes(input logic [17:0] block, input logic [20:0] modes, input bit from_rank);
    logic [21:0] other;
    other = from_rank ? pred_mode_table[block] : rank_mode_table[block];
    if (other[21]) begin
      if (other[20:0] !== modes) begin
        report_error($sformatf("%0s: prediction modes %h differ from rank modes %h", block_name(block),
                               from_rank ? other[20:0] : modes, from_rank ? modes : other[20:0]));
      end
      if (from_rank) begin
        pred_mode_table[block] = '0;
      end else begin
        rank_mode_table[block] = '0;
      end
    end else if (from_rank) begin
      if (rank_mode_table[block][21]) begin
        report_error($sformatf("%0s ranked twice", block_name(block)));
      end
      rank_mode_table[block] = {1'b1, modes};
    end else begin
      if (pred_mode_table[block][21]) begin
        report_error($sformatf("%0s predicted twice", block_name(block)));
      end
      pred_mode_table[block] = {1'b1, modes};
    end
  endtask

  // map a CTU tag of the phase to its CTU in the stream
  function automatic int ctu_of_tag(input logic [5:0] tag);
    if (!tag_current(tag) || phase_base < 0) begin
      return -1;
    end
    return phase_base + tag_distance(phase_tag_base, tag);
  endfunction

  // prediction port
  task automatic open_pred_block(input logic [17:0] block);
    string fault;
    fault = geometry_fault(block);
    if (fault != "") begin
      report_error($sformatf("prediction beat with info %h: %0s", pred_info, fault));
      return;
    end
    pred_open = 1'b1;
    pred_block = block;
    pred_beat = 0;
    pred_rank_size = rank_beats(block_shape(block));
    pred_total = block_beats(block_shape(block));
    pred_signature = '0;
    // Choose the returned rank from the tag counted from the phase's first CTU, as the model
    // does for the checked picture. From power-up the two tags are equal.
    pred_return_rank = returned_rank(tag_current(block_tag(block)) ? relative_block(block) : block);
    block_tile_start = queue_tile_write;
    pred_ordinal = ctu_of_tag(block_tag(block));
    pred_checked = block_checked(block);
    pred_expect = -1;
    if (pred_checked) begin
      pred_expect = expect_index[relative_block(block)];
      if (pred_expect < 0) begin
        report_error($sformatf("unexpected prediction block %0s", block_name(block)));
        pred_checked = 1'b0;
      end else if (expect_predicted[pred_expect]) begin
        report_error($sformatf("%0s predicted twice", block_name(block)));
        pred_checked = 1'b0;
      end
    end

    if (late_run && phase == reset_count && tag_current(block_tag(block)) && relative_block(block) == LATE_BLOCK) begin
      late_target_seen = 1'b1;
    end

    // release the held-back returns once the new CTU has started
    if (!late_gate_open && tag_current(block_tag(block)) && phase > 0) begin
      late_gate_open = 1'b1;
      late_after_start = 1'b1;
      $display("[%0d] first prediction after the reset, %0s", core_cycle, block_name(block));
    end
  endtask

  task automatic capture_return(input int component, input int tile);
    logic [TILE_BITS-1:0] original;
    int slot;
    int index;
    original = '0;
    if (component == 0) begin
      index = pred_ordinal * 256 + int'(morton_index(4'(int'(block_x(pred_block)) + tile % tile_columns(block_shape(pred_block))),
                                                     4'(int'(block_y(pred_block)) + tile / tile_columns(block_shape(pred_block)))));
      if (pred_ordinal >= 0 && index < stream_tiles) begin
        original = original_memory[index];
      end else if (pred_checked) begin
        report_error($sformatf("no original tile for %0s (tag maps to CTU %0d)", block_name(pred_block), pred_ordinal));
      end
    end
    if (queue_tile_write - queue_tile_read >= QUEUE_TILES) begin
      report_error("reconstruction queue of the bench overflowed");
      return;
    end
    slot = queue_tile_write % QUEUE_TILES;
    queue_data[slot] = (component == 0) ? luma_return(original, pred_data) : chroma_return(pred_data);
    queue_info[slot] = pred_info;
    queue_last[slot] = 1'b0;
    queue_tile_write = queue_tile_write + 1;
  endtask

  task automatic close_pred_block();
    int slot;
    pred_open = 1'b0;
    if (pred_checked) begin
      if (pred_signature !== expect_memory[pred_expect][53:22]) begin
        report_error($sformatf("%0s: prediction signature %h, expected %h", block_name(pred_block), pred_signature,
                               expect_memory[pred_expect][53:22]));
      end
      expect_predicted[pred_expect] = 1'b1;
      predicted_blocks = predicted_blocks + 1;
    end else begin
      match_modes(pred_block, {pred_mode[0], pred_mode[1], pred_mode[2]}, 1'b0);
      stale_blocks = stale_blocks + (tag_current(block_tag(pred_block)) ? 0 : 1);
    end
    if (tag_current(block_tag(pred_block))) begin
      phase_pred_blocks = phase_pred_blocks + 1;
    end

    // keep back the return of the late_return block in the first picture
    if (late_run && phase == 0 && !loop_held[0] && tag_current(block_tag(pred_block))
        && relative_block(pred_block) == LATE_BLOCK) begin
      hold_return(0);
      return;
    end

    // keep back the return of a loop case's held block
    if (loop_run && held_case(pred_block) >= 0 && !loop_held[held_case(pred_block)]) begin
      hold_return(held_case(pred_block));
      return;
    end

    // queue the returned finalist
    if (queue_tile_write == block_tile_start || queue_block_write - queue_block_read >= QUEUE_BLOCKS) begin
      report_error("reconstruction queue of the bench has no room or no tiles for the block");
      queue_tile_write = block_tile_start;
      return;
    end
    queue_last[(queue_tile_write - 1) % QUEUE_TILES] = 1'b1;
    slot = queue_block_write % QUEUE_BLOCKS;
    queue_block_due[slot] = core_cycle + RECON_TURNAROUND;
    queue_block_late[slot] = !late_gate_open && !tag_current(block_tag(pred_block));
    queue_block_write = queue_block_write + 1;
  endtask

  task automatic take_pred_beat();
    logic [17:0] block;
    int rank;
    int offset;
    int component;
    int tile;
    logic [6:0] mode;
    block = pred_info[17:0];
    pred_beats_taken = pred_beats_taken + 1;
    last_progress_cycle = core_cycle;
    place_tag(block_tag(block));
    start_late_return();
    check_discarded(1'b0, block);
    if (tag_current(block_tag(block))) begin
      phase_pred_beats = phase_pred_beats + 1;
    end
    if (pred_open && block !== pred_block) begin
      if (!tag_current(block_tag(pred_block)) && tag_current(block_tag(block))) begin
        $display("[%0d] %0s of a discarded CTU cut after %0d of %0d beats", core_cycle, block_name(pred_block),
                 pred_beat, pred_total);
      end else begin
        report_error($sformatf("prediction beat of %0s inside %0s after %0d of %0d beats", block_name(block),
                               block_name(pred_block), pred_beat, pred_total));
      end
      queue_tile_write = block_tile_start;
      pred_open = 1'b0;
    end
    if (!pred_open) begin
      open_pred_block(block);
      if (!pred_open) begin
        return;
      end
    end

    // check the beat order: ranks, then luma, Cb and Cr tiles
    rank = pred_beat / pred_rank_size;
    offset = pred_beat % pred_rank_size;
    component = 0;
    tile = offset;
    if (offset >= luma_tiles(block_shape(block))) begin
      component = 1 + (offset - luma_tiles(block_shape(block))) / chroma_tiles(block_shape(block));
      tile = (offset - luma_tiles(block_shape(block))) % chroma_tiles(block_shape(block));
    end
    if (int'(pred_info[19:18]) != component || int'(pred_info[24:20]) != tile || int'(pred_info[26:25]) != rank) begin
      report_error($sformatf("%0s beat %0d: component %0d tile %0d rank %0d, expected %0d, %0d, %0d", block_name(block),
                             pred_beat, pred_info[19:18], pred_info[24:20], pred_info[26:25], component, tile, rank));
    end

    // check the mode of each rank
    mode = pred_info[33:27];
    if (offset == 0) begin
      if (candidate_of_mode(mode) < 0) begin
        report_error($sformatf("%0s rank %0d: mode %0d is not a candidate", block_name(block), rank, mode));
      end
      for (int r = 0; r < rank; r++) begin
        if (pred_mode[r] == mode) begin
          report_error($sformatf("%0s: mode %0d sent for ranks %0d and %0d", block_name(block), mode, r, rank));
        end
      end
      pred_mode[rank] = mode;
    end else if (mode !== pred_mode[rank]) begin
      report_error($sformatf("%0s beat %0d: mode %0d inside rank %0d of mode %0d", block_name(block), pred_beat, mode,
                             rank, pred_mode[rank]));
    end
    if (pred_checked && mode !== expected_mode(pred_expect, rank)) begin
      report_error($sformatf("%0s rank %0d: mode %0d, the rank beat's mode is %0d", block_name(block), rank, mode,
                             expected_mode(pred_expect, rank)));
    end

    pred_signature = next_signature(pred_signature, pred_data,
                                    tag_current(block_tag(block)) ? {pred_info[INFO_BITS-1:18], relative_block(block)} : pred_info);
    if (rank == pred_return_rank) begin
      capture_return(component, tile);
    end
    pred_beat = pred_beat + 1;

    // check pred_last against the beat count
    if (pred_last === 1'b1 && pred_beat != pred_total) begin
      report_error($sformatf("%0s: pred_last after %0d of %0d beats", block_name(block), pred_beat, pred_total));
      queue_tile_write = block_tile_start;
      pred_open = 1'b0;
    end else if (pred_beat == pred_total) begin
      if (pred_last !== 1'b1) begin
        report_error($sformatf("%0s: no pred_last on beat %0d", block_name(block), pred_total));
      end
      close_pred_block();
    end
  endtask

  // neighbour loop
  task automatic hold_return(input int c);
    int tiles;
    tiles = queue_tile_write - block_tile_start;
    if (tiles <= 0 || tiles > HELD_TILES) begin
      report_error($sformatf("%0s: %0d returned tiles cannot be held", block_name(pred_block), tiles));
      return;
    end
    for (int i = 0; i < tiles; i++) begin
      held_data[c][i] = queue_data[(block_tile_start + i) % QUEUE_TILES];
      held_info[c][i] = queue_info[(block_tile_start + i) % QUEUE_TILES];
    end
    held_tiles[c] = tiles;
    queue_tile_write = block_tile_start;
    loop_held[c] = 1'b1;
    $display("[%0d] case %0d: return of %0s held back", core_cycle, c, block_name(pred_block));
  endtask

  // Return the case's held block once every block that does not wait on a held one is ranked,
  // predicted and returned, and the ports have been idle for a while.
  task automatic step_loop();
    bit drained;
    int slot;
    if (!loop_run || loop_case >= loop_cases || loop_released) begin
      return;
    end
    drained = loop_held[loop_case] && ranked_blocks == ranked_before_return(loop_case)
              && predicted_blocks == ranked_before_return(loop_case) && !pred_open
              && queue_block_read == queue_block_write && !recon_active && !recon_valid;
    loop_settle = drained ? loop_settle + 1 : 0;
    if (loop_settle < LOOP_SETTLE) begin
      if (core_cycle - last_progress_cycle > LOOP_IDLE) begin
        report_error($sformatf("case %0d: engine idle with %0d blocks ranked and %0d predicted, %0d expected before the return of %0s%0s",
                               loop_case, ranked_blocks, predicted_blocks, ranked_before_return(loop_case),
                               block_name(held_block(loop_case)), loop_held[loop_case] ? "" : ", which was never predicted"));
        finish_run();
      end
      return;
    end

    // queue the held tiles as a block due now
    for (int i = 0; i < held_tiles[loop_case]; i++) begin
      slot = queue_tile_write % QUEUE_TILES;
      queue_data[slot] = held_data[loop_case][i];
      queue_info[slot] = held_info[loop_case][i];
      queue_last[slot] = (i == held_tiles[loop_case] - 1);
      queue_tile_write = queue_tile_write + 1;
    end
    slot = queue_block_write % QUEUE_BLOCKS;
    queue_block_due[slot] = core_cycle;
    queue_block_late[slot] = 1'b0;
    queue_block_write = queue_block_write + 1;
    loop_released = 1'b1;
    loop_release_cycle = core_cycle;
    loop_recon_cycle = -1;
    $display("[%0d] case %0d, %0s neighbour on %0s: %0d blocks ranked, returning %0s, on which %0s waits", core_cycle,
             loop_case, neighbour_name(loop_case), shape_name(block_shape(held_block(loop_case))), ranked_blocks,
             block_name(held_block(loop_case)), block_name(waiting_block(loop_case)));
  endtask

  // note the cycle in which the held block's last tile is taken
  task automatic watch_loop_return(input int slot);
    if (loop_run && loop_released && loop_recon_cycle < 0 && queue_last[slot]
        && queue_info[slot][17:0] == held_block(loop_case)) begin
      loop_recon_cycle = core_cycle;
    end
  endtask

  // measure the loop at the waiting block's rank beat
  task automatic measure_loop(input logic [17:0] block);
    int c;
    int span;
    int offset;
    int figure;
    if (!loop_run) begin
      return;
    end
    c = waiting_case(block);
    if (loop_case >= loop_cases) begin
      return;
    end
    if (c >= loop_case && (!loop_released || loop_recon_cycle < 0)) begin
      report_error($sformatf("case %0d: %0s ranked before the return of %0s", c, block_name(block),
                             block_name(held_block(c))));
      return;
    end
    if (loop_released && c != loop_case) begin
      report_error($sformatf("case %0d: rank beat of %0s while %0s waits on the return of %0s", loop_case,
                             block_name(block), block_name(waiting_block(loop_case)), block_name(held_block(loop_case))));
      return;
    end
    if (c != loop_case) begin
      return;
    end

    // take off the search of the block itself, which no neighbour holds up
    span = core_cycle - loop_recon_cycle;
    offset = lane_to_rank(block_shape(block));
    figure = span - offset;
    if (figure > loop_worst) begin
      loop_worst = figure;
    end
    $display("[%0d] case %0d, %0s neighbour on %0s: return took %0d cycles, its last tile taken in cycle %0d", core_cycle,
             loop_case, neighbour_name(loop_case), shape_name(block_shape(block)), loop_recon_cycle - loop_release_cycle,
             loop_recon_cycle);
    $display("[%0d] case %0d: rank beat %0d cycles after that tile, %0d of them from the first of %0d search items to the rank beat, loop %0d cycles",
             core_cycle, loop_case, span, offset, (NUM_CANDS + LANES - 1) / LANES * luma_tiles(block_shape(block)), figure);
    loop_case = loop_case + 1;
    loop_released = 1'b0;
    loop_settle = 0;
  endtask

  // rank port
  task automatic take_rank_beat();
    logic [17:0] block;
    logic [5:0] tag;
    string fault;
    int index;
    int candidate [3];
    logic [24:0] cost [3];
    bit last_expected;
    block = rank_info;
    tag = block_tag(block);
    last_progress_cycle = core_cycle;
    fault = geometry_fault(block);
    if (fault != "") begin
      report_error($sformatf("rank beat with info %h: %0s", rank_info, fault));
      return;
    end
    place_tag(tag);
    start_late_return();
    check_discarded(1'b1, block);
    measure_loop(block);

    // check the three entries: candidates, best first, ties by candidate index
    for (int i = 0; i < 3; i++) begin
      candidate[i] = candidate_of_mode(rank_data[32 * i + 25 +: 7]);
      cost[i] = rank_data[32 * i +: 25];
      if (candidate[i] < 0) begin
        report_error($sformatf("%0s rank %0d: mode %0d is not a candidate", block_name(block), i, rank_data[32 * i + 25 +: 7]));
      end
    end
    for (int i = 0; i < 2; i++) begin
      if (cost[i] > cost[i + 1] || (cost[i] == cost[i + 1] && candidate[i] >= candidate[i + 1])) begin
        report_error($sformatf("%0s: entries %0d and %0d out of order (%0d mode %0d, %0d mode %0d)", block_name(block), i, i + 1,
                               cost[i], rank_data[32 * i + 25 +: 7], cost[i + 1], rank_data[32 * (i + 1) + 25 +: 7]));
      end
    end

    // check that the phase's CTUs follow each other
    if (tag_current(tag)) begin
      if (rank_sequence_valid && rank_sequence_closed && tag != 6'(rank_sequence_tag + 1)) begin
        report_error($sformatf("CTU tag %0d follows %0d on the rank port", tag, rank_sequence_tag));
      end
      if (rank_sequence_valid && !rank_sequence_closed && tag != rank_sequence_tag) begin
        report_error($sformatf("rank beat of %0s before rank_last of tag %0d", block_name(block), rank_sequence_tag));
      end
      rank_sequence_valid = 1'b1;
      rank_sequence_tag = tag;
      rank_sequence_closed = (rank_last === 1'b1);
      if (rank_last === 1'b1) begin
        phase_ctus_ranked = phase_ctus_ranked + 1;
      end
    end

    if (!block_checked(block)) begin
      match_modes(block, {rank_data[31:25], rank_data[63:57], rank_data[95:89]}, 1'b1);
      return;
    end

    // compare with expect.hex, whose tags count from the phase's first CTU
    block = relative_block(block);
    tag = block_tag(block);
    index = expect_index[block];
    if (index < 0) begin
      report_error($sformatf("unexpected rank beat for %0s", block_name(block)));
      return;
    end
    if (expect_ranked[index]) begin
      report_error($sformatf("%0s ranked twice", block_name(block)));
      return;
    end
    expect_ranked[index] = 1'b1;
    ranked_blocks = ranked_blocks + 1;
    tag_ranked[tag] = tag_ranked[tag] + 1;
    if (rank_data !== expect_memory[index][149:54]) begin
      report_error($sformatf("%0s: rank_data %h, expected %h", block_name(block), rank_data, expect_memory[index][149:54]));
    end
    last_expected = (tag_ranked[tag] == tag_expected[tag]);
    if (rank_last !== last_expected) begin
      report_error($sformatf("%0s: rank_last %b on block %0d of %0d of its CTU", block_name(block), rank_last,
                             tag_ranked[tag], tag_expected[tag]));
    end
    if (last_expected) begin
      if (ctu_finished < MAX_CTUS) begin
        ctu_finish_cycle[ctu_finished] = core_cycle;
      end
      ctu_finished = ctu_finished + 1;
      $display("[%0d] CTU tag %0d ranked, %0d blocks, %0d of %0d checked blocks so far", core_cycle,
               6'(tag + phase_tag_base - first_tag), tag_expected[tag], ranked_blocks, expected_blocks);
    end
  endtask

  // reconstruction stand-in
  task automatic take_recon_beat();
    int slot;
    recon_beats_taken = recon_beats_taken + 1;
    last_progress_cycle = core_cycle;
    if (inject_active) begin
      inject_active = 1'b0;
      inject_taken = 1'b1;
      $display("[%0d] held return of %0s taken, %0d cycles after the new CTU's first beat", core_cycle,
               block_name(held_info[0][0][17:0]), core_cycle - late_base_cycle);
      if (late_target_seen) begin
        report_error($sformatf("held return taken after the new CTU's %0s was predicted", block_name(LATE_BLOCK)));
      end
      return;
    end
    slot = queue_tile_read % QUEUE_TILES;
    watch_loop_return(slot);
    queue_tile_read = queue_tile_read + 1;
    if (queue_last[slot]) begin
      if (queue_block_late[queue_block_read % QUEUE_BLOCKS] && late_after_start) begin
        late_returns = late_returns + 1;
      end
      recon_active = 1'b0;
      queue_block_read = queue_block_read + 1;
      returned_blocks = returned_blocks + 1;
    end
  endtask

  task automatic drive_recon(input bit taken);
    int slot;
    int head;
    bit gap;
    if (recon_valid && !taken) begin
      return;
    end
    if (!late_gate_open && core_cycle >= late_gate_deadline) begin
      late_gate_open = 1'b1;
      $display("[%0d] no new CTU after the reset, returning the held-back blocks", core_cycle);
    end

    // send the held return between two blocks, ahead of the queue
    if (inject_pending && !recon_active) begin
      inject_pending = 1'b0;
      inject_active = 1'b1;
      recon_valid <= 1'b1;
      recon_data <= held_data[0][0];
      recon_info <= held_info[0][0];
      recon_last <= 1'b1;
      $display("[%0d] sending the held return of %0s", core_cycle, block_name(held_info[0][0][17:0]));
      return;
    end

    // start the next block when it is due
    head = queue_block_read % QUEUE_BLOCKS;
    if (!recon_active && !stand_in_paused && queue_block_read != queue_block_write && queue_block_due[head] <= core_cycle + 1
        && (late_gate_open || !queue_block_late[head])) begin
      recon_active = 1'b1;
    end

    // leave random gaps in stall runs
    gap = 1'b0;
    if (stall_run) begin
      core_random = next_random(core_random);
      gap = (core_random[1:0] == 2'd0);
    end
    if (recon_active && !gap) begin
      slot = queue_tile_read % QUEUE_TILES;
      recon_valid <= 1'b1;
      recon_data <= queue_data[slot];
      recon_info <= queue_info[slot];
      recon_last <= queue_last[slot];
    end else begin
      recon_valid <= 1'b0;
    end
  endtask

  // held_beats: stop both readies after some prediction beats, then fire a fabric reset
  task automatic step_held();
    if (!held_run) begin
      return;
    end
    case (held_state)
      HELD_RUN: begin
        if (held_draw == 0) begin
          core_random = next_random(core_random);
          held_draw = 1 + int'(core_random % 20);
        end
        if (phase < reset_count && phase_pred_beats >= held_draw) begin
          held_ready = 1'b0;
          held_count = 0;
          held_state = HELD_STOP;
          $display("[%0d] pred_ready and rank_ready low after %0d prediction beats of phase %0d", core_cycle,
                   phase_pred_beats, phase);
        end
      end
      HELD_STOP: begin
        held_count = held_count + 1;
        if ((pred_valid === 1'b1 && rank_valid === 1'b1) || held_count >= OFFER_WAIT) begin
          if (pred_valid !== 1'b1 || rank_valid !== 1'b1) begin
            $display("[%0d] no beat waits on %0s", core_cycle, pred_valid !== 1'b1 ? "pred_*" : "rank_*");
          end
          core_random = next_random(core_random);
          held_count = 1 + int'(core_random % 20);
          held_state = HELD_WAIT;
        end
      end
      HELD_WAIT: begin
        held_count = held_count - 1;
        if (held_count == 0) begin
          reset_fire = 1'b1;
          held_state = HELD_FIRE;
        end
      end
      HELD_FIRE: begin
        if (!fabric_rst_n) begin
          held_count = HELD_LOW_WAIT;
          held_state = HELD_LOW;
        end
      end
      default: begin
        held_count = held_count - 1;
        if (held_count == 0) begin
          held_ready = 1'b1;
          held_draw = 0;
          held_state = HELD_RUN;
        end
      end
    endcase
  endtask

  task automatic drive_readies();
    if (held_run) begin
      pred_ready <= held_ready;
      rank_ready <= held_ready;
      return;
    end
    if (!stall_run) begin
      pred_ready <= 1'b1;
      rank_ready <= 1'b1;
      return;
    end
    core_random = next_random(core_random);

    // Hold each ready low once for long enough to fill every queue behind its port.
    // Report what the other port moved meanwhile.
    if (long_stall_run && !pred_long_done && predicted_blocks >= PRED_STALL_AFTER) begin
      pred_long_done = 1'b1;
      pred_low_burst = LONG_STALL;
      long_stall_ranked = ranked_blocks;
      long_stall_pred_end = core_cycle + LONG_STALL;
      $display("[%0d] pred_ready held low for %0d cycles", core_cycle, LONG_STALL);
    end
    if (long_stall_run && !rank_long_done && ranked_blocks >= RANK_STALL_AFTER && pred_low_burst == 0) begin
      rank_long_done = 1'b1;
      rank_low_burst = LONG_STALL;
      long_stall_predicted = predicted_blocks;
      long_stall_rank_end = core_cycle + LONG_STALL;
      $display("[%0d] rank_ready held low for %0d cycles", core_cycle, LONG_STALL);
    end
    if (pred_long_done && core_cycle == long_stall_pred_end) begin
      $display("[%0d] pred_ready rises, %0d blocks ranked during the stall", core_cycle,
               ranked_blocks - long_stall_ranked);
    end
    if (rank_long_done && core_cycle == long_stall_rank_end) begin
      $display("[%0d] rank_ready rises, %0d blocks predicted during the stall", core_cycle,
               predicted_blocks - long_stall_predicted);
    end

    // stall pred_ready in short bursts and single cycles
    if (pred_low_burst > 0) begin
      pred_low_burst = pred_low_burst - 1;
      pred_ready <= 1'b0;
    end else if (core_random[5:0] == 6'd0) begin
      pred_low_burst = 8 + int'(core_random[11:6]);
      pred_ready <= 1'b0;
    end else begin
      pred_ready <= (core_random[14:12] < 3'd5);
    end

    // stall rank_ready long enough to fill the ranker's queue
    if (rank_low_burst > 0) begin
      rank_low_burst = rank_low_burst - 1;
      rank_ready <= 1'b0;
    end else if (core_random[22:15] == 8'd0) begin
      rank_low_burst = 100 + int'(core_random[30:23]);
      rank_ready <= 1'b0;
    end else begin
      rank_ready <= (core_random[31:30] != 2'd0);
    end
  endtask

  // core-side initial values
  initial begin
    pred_ready = 1'b0;
    rank_ready = 1'b0;
    recon_valid = 1'b0;
    recon_data = '0;
    recon_info = '0;
    recon_last = 1'b0;
    core_pin_previous = 1'b0;
    fabric_pin_previous = 1'b0;
    core_low_edges = 0;
    core_quiet_edges = 0;
    fabric_quiet_edges = 0;
    core_reset_acted = 1'b0;
    pred_open = 1'b0;
    pred_block = '0;
    pred_beat = 0;
    pred_rank_size = 1;
    pred_total = 0;
    pred_signature = '0;
    pred_checked = 1'b0;
    pred_expect = -1;
    pred_ordinal = -1;
    pred_return_rank = 0;
    foreach (pred_mode[r]) begin
      pred_mode[r] = '0;
    end
    rank_sequence_valid = 1'b0;
    rank_sequence_tag = '0;
    rank_sequence_closed = 1'b0;
    pred_waiting = 1'b0;
    pred_previous = '0;
    rank_waiting = 1'b0;
    rank_previous = '0;
    queue_tile_write = 0;
    queue_tile_read = 0;
    block_tile_start = 0;
    queue_block_write = 0;
    queue_block_read = 0;
    recon_active = 1'b0;
    stand_in_paused = 1'b0;
    late_gate_open = 1'b1;
    late_after_start = 1'b0;
    late_gate_deadline = 0;
    pred_low_burst = 0;
    rank_low_burst = 0;
    pred_long_done = 1'b0;
    rank_long_done = 1'b0;
    long_stall_ranked = 0;
    long_stall_predicted = 0;
    long_stall_pred_end = 0;
    long_stall_rank_end = 0;
  end

  // core-side bench
  always @(posedge core_clk) begin
    bit core_running;
    bit recon_taken;
    bit idle;
    if (settings_ready && !run_finished) begin
      core_cycle = core_cycle + 1;

      // Ignore pred and rank beats from a core reset until its synchroniser has surely let
      // go. Beats the engine sends before the reset reaches its logic belong to cut blocks.
      core_running = core_pin_previous && core_quiet_edges >= RESET_GRACE;

      // close the window in which a fabric reset still lets beats through
      if (discard_wait > 0) begin
        discard_wait = discard_wait - 1;
        if (discard_wait == 0) begin
          discard_closed = 1'b1;
          pred_held_allowed = (pred_valid === 1'b1);
          rank_held_allowed = (rank_valid === 1'b1);
        end
      end

      // take the beats of the cycle that just ended
      if (core_reset_acted) begin
        check_core_ports();
        if (core_running && pred_valid === 1'b1 && pred_ready === 1'b1) begin
          take_pred_beat();
        end
        if (core_running && rank_valid === 1'b1 && rank_ready === 1'b1) begin
          take_rank_beat();
        end
      end
      recon_taken = recon_valid && (recon_ready === 1'b1);
      if (recon_taken) begin
        take_recon_beat();
      end
      track_core_pins();
      snapshot_core_ports();
      step_loop();
      step_held();
      drive_recon(recon_taken);
      drive_readies();

      // Fire the pending reset with the core busy on the picture, with the fabric mid-CTU, or
      // with the core idle after it has returned a bank.
      // Pause the returns before a core-side reset, so that some are still due after it.
      stand_in_paused = 1'b0;
      if (late_run && reset_armed && !reset_fire) begin
        // Fire once the engine is idle with the first picture's block held back, or with the
        // phase's picture ranked and every block returned.
        idle = (phase == 0 ? loop_held[0] : phase_ctus_ranked > 0) && !pred_open && !recon_active && !recon_valid
               && queue_block_read == queue_block_write && pred_valid !== 1'b1 && rank_valid !== 1'b1;
        trigger_wait = idle && core_cycle - last_progress_cycle >= SETTLE_WAIT ? trigger_wait + 1 : 0;
        reset_fire = (trigger_wait > 0);
      end
      if (reset_run && reset_armed && !reset_fire) begin
        if (picture_core_done[phase]) begin
          idle = phase_ctus_ranked > 0 && stream_index == stream_hold && !s_axis_tvalid && !recon_active
                 && !recon_valid && queue_block_read == queue_block_write && pred_valid !== 1'b1;
          trigger_wait = idle ? trigger_wait + 1 : 0;
          reset_fire = (trigger_wait >= SETTLE_WAIT);
        end else if (!picture_core_busy[phase]) begin
          trigger_wait = trigger_wait + ((stream_index == stream_hold && !s_axis_tvalid) ? 1 : 0);
          reset_fire = (trigger_wait >= FILL_WAIT);
        end else if (phase_pred_blocks >= TRIGGER_BLOCKS) begin
          trigger_wait = trigger_wait + 1;
          reset_fire = (queue_block_write - queue_block_read >= TRIGGER_RETURNS && stream_index == stream_hold
                        && !s_axis_tvalid) || trigger_wait >= TRIGGER_WAIT;
          stand_in_paused = !reset_fire;
        end
      end

      // finish when every expected block is seen and the returns have drained
      if (phase == reset_count && ranked_blocks == expected_blocks && predicted_blocks == expected_blocks) begin
        if (!drain_started) begin
          drain_started = 1'b1;
          drain_start_cycle = core_cycle;
          $display("[%0d] every expected block ranked and predicted", core_cycle);
        end
        if ((queue_block_read == queue_block_write && !recon_valid) || core_cycle - drain_start_cycle > DRAIN_WAIT) begin
          finish_run();
        end
      end

      // watchdog
      if (core_cycle - last_progress_cycle > IDLE_LIMIT) begin
        report_error($sformatf("watchdog: no beat on any port for %0d core cycles, %0d of %0d blocks ranked, %0d predicted",
                               IDLE_LIMIT, ranked_blocks, expected_blocks, predicted_blocks));
        finish_run();
      end
      if (core_cycle > cycle_limit) begin
        report_error($sformatf("watchdog: run exceeded %0d core cycles", cycle_limit));
        finish_run();
      end
      if (errors > 0 && (errors >= ERROR_LIMIT || core_cycle - first_error_cycle > ERROR_WAIT)) begin
        finish_run();
      end
    end
  end

`ifdef WHITE_BOX
  // Check that a slot holds still from a lane's first read of it to its release
  localparam int SLOT_BITS = (REF_LEN + 2 * CREF_LEN + 3) * SAMPLE_BITS + 14;

  bit                   slot_read_seen [4];
  logic [SLOT_BITS-1:0] slot_read_value [4];
  int                   slot_read_cycle [4];
  string                slot_reader [4];

  function automatic logic [SLOT_BITS-1:0] slot_contents(input int s);
    return {dut.slot_ref[s], dut.slot_dc[s], dut.slot_cb_ref[s], dut.slot_cb_dc[s], dut.slot_cr_ref[s],
            dut.slot_cr_dc[s], dut.slot_mode_left[s], dut.slot_mode_above[s]};
  endfunction

  task automatic check_slot_read(input logic [3:0] select, input string reader);
    for (int s = 0; s < 4; s++) begin
      if (select[s]) begin
        if (!slot_read_seen[s]) begin
          slot_read_seen[s] = 1'b1;
          slot_read_value[s] = slot_contents(s);
          slot_read_cycle[s] = core_cycle;
          slot_reader[s] = reader;
        end else if (slot_contents(s) != slot_read_value[s]) begin
          report_error($sformatf("%0s read slot %0d after it changed, first read by %0s in cycle %0d", reader, s,
                                 slot_reader[s], slot_read_cycle[s]));
        end
      end
    end
  endtask

  // From two lanes up the search takes its rounds from the interleaving issue.
  logic [3:0] search_select;

  if (LANES == 1) begin : g_search_select
    assign search_select = dut.u_search.u_issue.ref_select[3];
  end else begin : g_rounds_select
    assign search_select = dut.u_search.g_rounds.u_rounds.ref_select[3];
  end

  always @(posedge core_clk) begin
    if (dut.core_rst) begin
      for (int s = 0; s < 4; s++) begin
        slot_read_seen[s] = 1'b0;
      end
    end else begin
      // take the reads of the cycle that just ended, then the release
      if (dut.u_search.g_lane[0].u_lane.valid_pipe[2]) begin
        check_slot_read(search_select, "search lane");
      end
      if (dut.u_search.modes_due[3]) begin
        check_slot_read(4'd1 << dut.u_search.modes_slot[3], "search mode bits");
      end
      if (dut.u_finalist.u_lane.valid_pipe[2]) begin
        check_slot_read(dut.u_finalist.u_issue.luma_select | dut.u_finalist.u_issue.cb_select
                        | dut.u_finalist.u_issue.cr_select, "finalist lane");
      end
      for (int s = 0; s < 4; s++) begin
        if (dut.slot_release[s]) begin
          if (slot_read_seen[s] && slot_contents(s) != slot_read_value[s]) begin
            report_error($sformatf("slot %0d released after it changed, first read by %0s in cycle %0d", s,
                                   slot_reader[s], slot_read_cycle[s]));
          end
          slot_read_seen[s] = 1'b0;
        end
      end
    end
  end
`endif

endmodule
