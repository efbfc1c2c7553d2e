// Fabric side and original buffer unit testbench

`timescale 1ps / 1ps

module imd_orig_buffer_tb;

  import imd_pkg::*;

  localparam int CORE_HALF = 357;
  localparam int FABRIC_HALF = 500;
  localparam int TIMEOUT_CYCLES = 400000;

  typedef struct {
    logic [1:0]           kind;
    logic [TILE_BITS-1:0] data;
  } beat_t;

  typedef struct {
    ctu_cfg_t             cfg;
    logic [TILE_BITS-1:0] tiles [256];
  } ctu_t;

  // clocks and pins
  logic                 core_clk = 1'b0;
  logic                 fabric_clk = 1'b0;
  logic                 core_rst_n = 1'b0;
  logic                 fabric_rst_n = 1'b0;

  logic [TILE_BITS-1:0] s_axis_tdata = '0;
  logic                 s_axis_tvalid = 1'b0;
  logic                 s_axis_tready;
  logic [1:0]           s_axis_tuser = 2'b00;

  logic                 ctu_valid;
  ctu_cfg_t             ctu_cfg;
  logic                 ctu_release = 1'b0;
  logic                 orig_rd_en = 1'b0;
  logic [7:0]           orig_rd_addr = '0;
  logic [TILE_BITS-1:0] orig_rd_data;

  // units between the DUT parts
  logic                 core_sync_rst;
  logic                 fabric_sync_rst;
  logic                 core_rst;
  logic                 fabric_rst;
  logic [1:0]           bank_free;
  logic                 write_en;
  logic                 write_bank;
  logic [7:0]           write_addr;
  logic [TILE_BITS-1:0] write_data;
  logic                 ctu_done;
  ctu_cfg_t             ctu_done_cfg;

  imd_reset_sync u_core_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (core_sync_rst)
  );

  imd_reset_sync u_fabric_reset_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .rst   (fabric_sync_rst)
  );

  imd_ingest u_ingest (
    .clk           (fabric_clk),
    .rst           (fabric_rst),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tuser  (s_axis_tuser),
    .bank_free     (bank_free),
    .write_en      (write_en),
    .write_bank    (write_bank),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .ctu_done      (ctu_done),
    .ctu_done_cfg  (ctu_done_cfg)
  );

  imd_orig_buffer u_orig (
    .test_en         (1'b0),
    .fabric_clk      (fabric_clk),
    .fabric_sync_rst (fabric_sync_rst),
    .fabric_rst      (fabric_rst),
    .bank_free       (bank_free),
    .write_en        (write_en),
    .write_bank      (write_bank),
    .write_addr      (write_addr),
    .write_data      (write_data),
    .ctu_done        (ctu_done),
    .ctu_done_cfg    (ctu_done_cfg),
    .core_clk        (core_clk),
    .core_sync_rst   (core_sync_rst),
    .core_rst        (core_rst),
    .ctu_valid       (ctu_valid),
    .ctu_cfg         (ctu_cfg),
    .ctu_release     (ctu_release),
    .orig_rd_en      (orig_rd_en),
    .orig_rd_addr    (orig_rd_addr),
    .orig_rd_data    (orig_rd_data)
  );

  // run settings
  int unsigned seed = 1;
  int          phase = 0;
  int          errors = 0;
  int          random_resets = 8;

  // Start the fabric clock at the chosen phase
  initial begin
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  initial begin
    void'($value$plusargs("phase=%d", phase));
    #(phase);
    forever #(FABRIC_HALF) fabric_clk = ~fabric_clk;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t ps: %s", $time, message);
    if (errors > 20) begin
      $display("FAIL: too many errors");
      $finish;
    end
  endtask

  // Stream source

  beat_t program_beats [$];
  beat_t offered;
  logic  offering = 1'b0;
  logic  source_hold = 1'b0;
  int    source_idle_pct = 10;
  int    accepted_beats = 0;
  logic  accepted_now;

  function automatic logic [TILE_BITS-1:0] random_tile();
    return {$urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic beat_t config_beat(input logic picture, input int width, input int height,
                                        input int lambda);
    beat_t beat;
    beat.kind = picture ? 2'b11 : 2'b01;
    beat.data = random_tile();
    beat.data[12:0] = 13'(width);
    beat.data[15:13] = 3'd0;
    beat.data[28:16] = 13'(height);
    beat.data[31:29] = 3'd0;
    beat.data[47:32] = 16'(lambda);
    return beat;
  endfunction

  // Queue a picture start and some CTUs, with a lambda change before some of them
  task automatic add_picture(input int width, input int height, input int ctus);
    beat_t beat;
    program_beats.push_back(config_beat(1'b1, width, height, $urandom_range(1, 65535)));
    for (int c = 0; c < ctus; c++) begin
      if ($urandom_range(0, 2) == 0) begin
        program_beats.push_back(config_beat(1'b0, 0, 0, $urandom_range(1, 65535)));
      end
      for (int t = 0; t < 256; t++) begin
        beat.kind = 2'b00;
        beat.data = random_tile();
        program_beats.push_back(beat);
      end
    end
  endtask

  // Queue beats that the ingest must drop: tiles, a lambda change and a reserved beat
  task automatic add_junk(input int count);
    beat_t beat;
    for (int i = 0; i < count; i++) begin
      beat.kind = (i % 5 == 3) ? 2'b10 : ((i % 7 == 4) ? 2'b01 : 2'b00);
      beat.data = random_tile();
      program_beats.push_back(beat);
    end
  endtask

  // Ingest reference

  // The reference follows the ingest cycle by cycle from what was accepted and from the unit
  // reset, and keeps every CTU that was handed to the core.
  ctu_t  expected [$];
  ctu_t  building;
  ctu_t  finished;
  logic  finished_pending = 1'b0;
  beat_t pending;
  logic  pending_valid = 1'b0;
  logic  locked = 1'b0;
  int    tile_count = 0;
  int    last_column = 0;
  ctu_cfg_t model_cfg;
  int    handed_ctus = 0;
  int    dropped_after_accept = 0;
  time   last_pin_reset = 0;

  task automatic model_process(input beat_t beat);
    if (beat.kind == 2'b11 && tile_count == 0) begin
      locked = 1'b1;
      model_cfg.width = beat.data[12:0];
      model_cfg.height = beat.data[28:16];
      model_cfg.lambda = beat.data[47:32];
      model_cfg.ctu_x = '0;
      model_cfg.ctu_y = '0;
      model_cfg.pic_start = 1'b1;
      last_column = (int'(beat.data[12:0]) - 1) / 64;
    end else if (beat.kind == 2'b01 && tile_count == 0 && locked) begin
      model_cfg.lambda = beat.data[47:32];
    end else if (beat.kind == 2'b00 && locked) begin
      building.tiles[tile_count] = beat.data;
      tile_count++;
      if (tile_count == 256) begin
        building.cfg = model_cfg;
        finished = building;
        finished_pending = 1'b1;
        tile_count = 0;
        model_cfg.pic_start = 1'b0;
        if (int'(model_cfg.ctu_x) == last_column) begin
          model_cfg.ctu_x = '0;
          model_cfg.ctu_y = model_cfg.ctu_y + 7'd1;
        end else begin
          model_cfg.ctu_x = model_cfg.ctu_x + 6'd1;
        end
      end
    end
  endtask

  always @(negedge fabric_clk) begin
    // Drive the stream half a cycle ahead of the edge that samples it
    if (!offering && !source_hold && program_beats.size() > 0
        && $urandom_range(0, 99) >= source_idle_pct) begin
      offered = program_beats.pop_front();
      offering = 1'b1;
    end
    s_axis_tvalid <= offering;
    s_axis_tuser <= offering ? offered.kind : 2'b00;
    s_axis_tdata <= offering ? offered.data : random_tile();
    accepted_now = offering & s_axis_tready;
    if (accepted_now) begin
      offering = 1'b0;
      accepted_beats++;
    end

    // Hand over the CTU finished in the last cycle
    if (finished_pending && !fabric_rst) begin
      expected.push_back(finished);
      handed_ctus++;
    end
    finished_pending = 1'b0;

    // Process the beat in the input register
    if (fabric_rst) begin
      if (pending_valid) begin
        dropped_after_accept++;
        if ($time - last_pin_reset > 40 * FABRIC_HALF) begin
          fail("an accepted beat was dropped with no reset near");
        end
      end
      locked = 1'b0;
      tile_count = 0;
    end else if (pending_valid) begin
      model_process(pending);
    end

    // Capture the handshake of this cycle
    pending_valid = accepted_now & ~fabric_rst;
    pending = offered;
    if (accepted_now && fabric_rst) begin
      dropped_after_accept++;
      if ($time - last_pin_reset > 40 * FABRIC_HALF) begin
        fail("a beat was accepted while the ingest is in reset");
      end
    end

    // Every CTU handed before the toggles are cleared is discarded.
    if (u_orig.fabric_clear) begin
      expected.delete();
    end
  end

  // Core consumer

  typedef enum {IDLE, READ, HOLD, RELEASE} consumer_t;

  consumer_t    consumer = IDLE;
  ctu_t         current;
  int           order [256];
  int           issued = 0;
  int           returned = 0;
  int           hold_left = 0;
  int           read_idle_pct = 20;
  int           hold_min = 5;
  int           hold_max = 40;
  int           read_addr_line [2];
  logic         read_line [2] = '{1'b0, 1'b0};
  int           checked_ctus = 0;
  ctu_cfg_t     held_cfg;

  task automatic shuffle_order();
    int j;
    int swap;
    for (int i = 0; i < 256; i++) begin
      order[i] = i;
    end
    for (int i = 255; i > 0; i--) begin
      j = $urandom_range(0, i);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
  endtask

  always @(negedge core_clk) begin
    ctu_release <= 1'b0;
    orig_rd_en <= 1'b0;

    // check the read issued two cycles ago
    if (read_line[1] && consumer != IDLE) begin
      if (orig_rd_data !== current.tiles[read_addr_line[1]]) begin
        fail($sformatf("tile %0d of CTU (%0d, %0d) reads %h, expected %h", read_addr_line[1],
                       current.cfg.ctu_x, current.cfg.ctu_y, orig_rd_data,
                       current.tiles[read_addr_line[1]]));
      end
      returned++;
    end
    read_line[1] = read_line[0];
    read_addr_line[1] = read_addr_line[0];
    read_line[0] = 1'b0;

    if (core_rst) begin
      consumer = IDLE;
      read_line[1] = 1'b0;
    end else begin
      case (consumer)
        IDLE: begin
          if (ctu_valid) begin
            if (expected.size() == 0) begin
              fail("the core was given a CTU that was never handed over");
              current.cfg = ctu_cfg;
            end else begin
              current = expected.pop_front();
            end
            if (ctu_cfg !== current.cfg) begin
              fail($sformatf("configuration %h, expected %h", ctu_cfg, current.cfg));
            end
            held_cfg = ctu_cfg;
            shuffle_order();
            issued = 0;
            returned = 0;
            consumer = READ;
          end
        end
        READ: begin
          if (issued < 256 && $urandom_range(0, 99) >= read_idle_pct) begin
            orig_rd_en <= 1'b1;
            orig_rd_addr <= 8'(order[issued]);
            read_line[0] = 1'b1;
            read_addr_line[0] = order[issued];
            issued++;
          end
          if (returned == 256) begin
            hold_left = $urandom_range(hold_min, hold_max);
            consumer = HOLD;
          end
        end
        HOLD: begin
          if (hold_left == 0) begin
            ctu_release <= 1'b1;
            consumer = RELEASE;
          end else begin
            hold_left--;
          end
        end
        RELEASE: begin
          if (ctu_valid) begin
            fail("ctu_valid did not fall after the release");
          end
          checked_ctus++;
          $display("ctu %0d ok: x %0d y %0d pic_start %0d lambda %0d", checked_ctus,
                   current.cfg.ctu_x, current.cfg.ctu_y, current.cfg.pic_start,
                   current.cfg.lambda);
          consumer = IDLE;
        end
        default: consumer = IDLE;
      endcase
      if (consumer != IDLE && ctu_valid && ctu_cfg !== held_cfg) begin
        fail("ctu_cfg changed while ctu_valid was high");
      end
    end
  end

  // Checks on the hand-off

  int  core_reset_cycles = 0;
  int  fabric_reset_cycles = 0;
  int  fabric_reset_core_cycles = 0;
  int  ready_low_cycles = 0;
  logic core_rst_seen = 1'b1;
  logic fabric_rst_seen = 1'b1;

  always @(negedge fabric_clk) begin
    // Ready must follow a reset of either domain within a few cycles.
    fabric_reset_cycles = fabric_sync_rst ? fabric_reset_cycles + 1 : 0;
    if (fabric_reset_cycles > 2 && s_axis_tready) begin
      fail("s_axis_tready is high during the fabric reset");
    end
    if (core_reset_cycles > 10 && s_axis_tready) begin
      fail("s_axis_tready is high during the core reset");
    end
    if (!s_axis_tready) begin
      ready_low_cycles++;
    end

    // Write only to a bank that the fabric side holds
    if (write_en && !fabric_rst && !bank_free[write_bank]) begin
      fail($sformatf("tile written to bank %0d while the core holds it", write_bank));
    end

    // The full toggles are clear when the fabric side starts
    if (fabric_rst_seen && !fabric_rst && u_orig.full_toggle != 2'b00) begin
      fail("full toggles not cleared when the fabric side started");
    end
    fabric_rst_seen = fabric_rst;
  end

  always @(negedge core_clk) begin
    core_reset_cycles = core_sync_rst ? core_reset_cycles + 1 : 0;

    // The free toggles are clear when the core side starts
    if (core_rst_seen && !core_rst && u_orig.free_toggle != 2'b00) begin
      fail("free toggles not cleared when the core side started");
    end
    core_rst_seen = core_rst;

    // Every core unit is held in reset while a fabric reset is absorbed
    fabric_reset_core_cycles = fabric_sync_rst ? fabric_reset_core_cycles + 1 : 0;
    if (fabric_reset_core_cycles > 8 && !core_rst) begin
      fail("core_rst is low during a fabric reset");
    end
  end

  // Scenarios

  task automatic wait_fabric(input int cycles);
    repeat (cycles) @(posedge fabric_clk);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Wait for the stream to drain and every handed CTU to be checked
  task automatic wait_drained(input string label);
    int cycles = 0;
    while (program_beats.size() > 0 || offering || expected.size() > 0 || consumer != IDLE
           || ctu_valid || finished_pending || tile_count != 0) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > TIMEOUT_CYCLES) begin
        fail($sformatf("%s: timed out with %0d beats left, %0d CTUs expected", label,
                       program_beats.size(), expected.size()));
        return;
      end
    end
    $display("%s: drained after %0d core cycles, %0d CTUs checked", label, cycles, checked_ctus);
  endtask

  // Wait until both domains run again after a reset
  task automatic wait_running(input string label);
    int cycles = 0;
    int running = 0;
    int started = 0;
    while (running < 64) begin
      @(posedge core_clk);
      cycles++;
      if (core_rst || fabric_rst || !core_rst_n || !fabric_rst_n) begin
        running = 0;
        started = cycles;
      end else begin
        running++;
      end
      if (cycles > 4000) begin
        fail($sformatf("%s: the domains did not come out of reset", label));
        return;
      end
    end
    $display("%s: both domains run %0d core cycles after the pin was released", label, started);
  endtask

  // Wait for the core units to be reset
  task automatic wait_flush(input string label);
    int cycles = 0;
    while (!core_rst) begin
      @(negedge core_clk);
      cycles++;
      if (cycles > 100) begin
        fail($sformatf("%s: the reset did not reach the core units", label));
        return;
      end
    end
  endtask

  // Pulse a reset pin at a time that is not aligned to either clock
  task automatic pulse_reset(input logic core, input int length_ps);
    #($urandom_range(1, 997));
    last_pin_reset = $time;
    if (core) begin
      core_rst_n = 1'b0;
    end else begin
      fabric_rst_n = 1'b0;
    end
    #(length_ps);
    if (core) begin
      core_rst_n = 1'b1;
    end else begin
      fabric_rst_n = 1'b1;
    end
    last_pin_reset = $time;
  endtask

  // Reset one domain alone
  task automatic single_reset(input string label, input logic core, input int length_ps);
    $display("%s: %s reset for %0d ps after %0d beats", label, core ? "core" : "fabric", length_ps,
             accepted_beats);
    fork
      pulse_reset(core, length_ps);
      wait_flush(label);
    join
    wait_running(label);
  endtask

  // Restart the stream after a reset: a few beats to drop, then a new picture
  task automatic restart_stream(input logic source_reset, input int width, input int height,
                                input int ctus);
    if (source_reset) begin
      offering = 1'b0;
    end
    program_beats.delete();
    add_junk($urandom_range(1, 6));
    add_picture(width, height, ctus);
  endtask

  // Offer a picture start through the reset, so that it meets the first cycle of ready
  task automatic first_cycle_check(input string label, input logic core, input int length_ps);
    int first_ready = -1;
    int cycles = 0;
    $display("%s: %s reset with a picture start waiting", label, core ? "core" : "fabric");
    source_idle_pct = 0;
    source_hold = 1'b1;
    wait (s_axis_tready);
    @(negedge fabric_clk);
    offering = 1'b0;
    program_beats.delete();
    add_picture(136, 72, 3);
    fork
      pulse_reset(core, length_ps);
      wait_flush(label);
    join

    // Offer the picture start while ready is low and hold it
    wait (!s_axis_tready);
    source_hold = 1'b0;
    while (!s_axis_tready) begin
      @(negedge fabric_clk);
      cycles++;
    end
    @(negedge fabric_clk);
    if (!u_ingest.beat_valid || u_ingest.beat_kind != 2'b11) begin
      fail($sformatf("%s: the beat offered in the first ready cycle was not taken", label));
    end else begin
      $display("%s: picture start taken in the first ready cycle, %0d fabric cycles after the reset",
               label, cycles);
    end
    source_idle_pct = 10;
    wait_running(label);
    wait_drained(label);
  endtask

  initial begin
    int width;
    int height;
    int length;
    logic core;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("phase=%d", phase));
    void'($value$plusargs("random=%d", random_resets));
    void'($urandom(seed));
    $display("imd_orig_buffer_tb: seed %0d, fabric clock phase %0d ps", seed, phase);

    // power-up: both pins low together
    #(20 * 1000);
    core_rst_n = 1'b1;
    #($urandom_range(0, 3000));
    fabric_rst_n = 1'b1;
    last_pin_reset = $time;
    wait_running("power-up");

    // normal traffic with lambda changes and a second picture
    $display("traffic: two pictures");
    add_picture(200, 136, 7);
    add_picture(64, 64, 1);
    add_picture(4096, 2160, 3);
    wait_drained("traffic");

    // back-pressure: a slow core fills both banks
    $display("back-pressure: slow core");
    ready_low_cycles = 0;
    hold_min = 1500;
    hold_max = 2500;
    read_idle_pct = 70;
    add_picture(320, 64, 5);
    wait_drained("back-pressure");
    $display("back-pressure: ready low for %0d fabric cycles", ready_low_cycles);
    if (ready_low_cycles < 2000) begin
      fail("back-pressure did not hold ready low");
    end
    hold_min = 5;
    hold_max = 40;
    read_idle_pct = 20;

    // each reset alone in mid-traffic, short and long
    for (int i = 0; i < 4; i++) begin
      core = (i % 2) == 0;
      length = (i < 2) ? (core ? 800 : 1100) : 400 * 1000;
      add_picture(192, 128, 6);
      repeat ($urandom_range(300, 900)) @(posedge fabric_clk);
      single_reset($sformatf("reset %0d", i), core, length);
      restart_stream(!core, 256, 64, 4);
      wait_drained($sformatf("reset %0d", i));
    end

    // a beat offered in the first cycle after each reset ends
    first_cycle_check("first cycle, core", 1'b1, 900);
    first_cycle_check("first cycle, fabric", 1'b0, 3000);

    // resets timed at the hand-off
    for (int i = 0; i < 6; i++) begin
      core = (i % 2) == 1;
      add_picture(128, 128, 4);
      @(posedge ctu_done);
      repeat ($urandom_range(0, 8)) @(posedge fabric_clk);
      single_reset($sformatf("hand-off %0d", i), core, $urandom_range(core ? 800 : 1100, 6000));
      restart_stream(!core, 128, 64, 2);
      wait_drained($sformatf("hand-off %0d", i));
    end

    // resets at the release
    for (int i = 0; i < 4; i++) begin
      core = (i % 2) == 0;
      add_picture(256, 256, 5);
      @(posedge ctu_release);
      repeat ($urandom_range(0, 4)) @(posedge core_clk);
      single_reset($sformatf("release %0d", i), core, $urandom_range(core ? 800 : 1100, 4000));
      restart_stream(!core, 64, 128, 2);
      wait_drained($sformatf("release %0d", i));
    end

    // random resets with a random core pace
    for (int i = 0; i < random_resets; i++) begin
      core = $urandom_range(0, 1) == 1;
      hold_max = $urandom_range(5, 3000);
      read_idle_pct = $urandom_range(0, 80);
      width = 64 * $urandom_range(1, 8) - 8 * $urandom_range(0, 7);
      height = 8 * $urandom_range(1, 40);
      add_picture(width, height, 5);
      repeat ($urandom_range(10, 3000)) @(posedge fabric_clk);
      single_reset($sformatf("random %0d", i), core, $urandom_range(1100, 20000));
      restart_stream(!core, width, height, 3);
      wait_drained($sformatf("random %0d", i));
    end
    hold_max = 40;
    read_idle_pct = 20;

    // overlapping resets
    $display("overlap: fabric reset while the core recovers");
    add_picture(128, 64, 4);
    repeat (700) @(posedge fabric_clk);
    fork
      pulse_reset(1'b1, 2000);
      begin
        #(6000);
        pulse_reset(1'b0, 1500);
      end
    join
    wait_running("overlap");
    restart_stream(1'b1, 128, 64, 2);
    wait_drained("overlap");

    // a second reset just as the first round trip ends
    for (int i = 0; i < 64; i++) begin
      core = (i % 2) == 0;
      pulse_reset(core, 1500);

      // Assert the pin again a little before or after our status clears
      if (core) begin
        @(posedge u_orig.fabric_echo);
      end else begin
        @(posedge u_orig.core_echo);
      end
      #((i / 2) * 250);
      pulse_reset(core, core ? 800 : 1100);
      repeat (8) @(posedge core_clk);
      wait_running($sformatf("again %0d", i));
      if (i % 8 == 7) begin
        restart_stream(!core, 128, 64, 2);
        wait_drained($sformatf("again %0d", i));
      end
    end

    // both pins low together
    $display("both: both pins low together");
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    last_pin_reset = $time;
    #(10 * 1000);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    last_pin_reset = $time;
    wait_running("both");
    restart_stream(1'b1, 64, 64, 2);
    wait_drained("both");

    $display("%0d CTUs checked, %0d beats accepted, %0d accepted beats dropped by a reset",
             checked_ctus, accepted_beats, dropped_after_accept);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
