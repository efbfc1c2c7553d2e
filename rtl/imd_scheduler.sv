// Coding-order scheduler

module imd_scheduler
  import imd_pkg::*;
#(
  parameter int LANES = imd_pkg::LANES
) (
  input  logic                clk,
  input  logic                rst,

  input  logic                ctu_valid,
  input  ctu_cfg_t            ctu_cfg,
  input  logic                tag_clear,
  output logic                ctu_release,

  output logic                ctu_start,
  output logic [TAG_BITS-1:0] ctu_tag,
  output logic                ctu_end,
  input  logic                ctu_end_done,

  output logic                gather_valid,
  input  logic                gather_ready,
  output block_id_t           gather_block,
  output logic [1:0]          gather_slot,
  output logic                gather_last,

  input  logic                recon_done_valid,
  input  logic [3:0]          recon_done_shape,
  input  logic [3:0]          recon_done_bx,
  input  logic [3:0]          recon_done_by,

  input  logic [3:0]          slot_release
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    RUN,
    FLUSH,
    RELEASE,
    SETTLE
  } state_t;

  // Four reference slots of full length from two lanes up, else three of which only slot 0 is full
  localparam int SLOTS = (LANES > 1) ? 4 : 3;

  state_t                  state;
  logic [TAG_BITS-1:0]     tag_next;
  logic [4:0]              width_units;
  logic [4:0]              height_units;
  logic [13:0]             width_left;
  logic [13:0]             height_left;
  logic [4:0]              width_next;
  logic [4:0]              height_next;
  logic [6:0]              outstanding;
  logic [SLOTS-1:0]        slot_free;
  logic [1:0]              slot_pick;
  logic [1:0]              middle_pick;
  logic [1:0]              small_pick;
  logic                    pick_large;
  logic                    pick_middle;
  logic [NUM_SHAPES-1:0]   startable;
  logic                    recon_accept;
  logic                    issue;
  logic                    found;
  logic [NUM_SHAPES-1:0]   grant;
  logic [NUM_SHAPES-1:0]   shape_issue;
  logic [NUM_SHAPES-1:0]   shape_recon;
  logic [NUM_SHAPES-1:0]   ready;
  logic [NUM_SHAPES-1:0]   finished;
  logic [NUM_SHAPES-1:0]   last_block;
  logic [3:0]              block_x [NUM_SHAPES];
  logic [3:0]              block_y [NUM_SHAPES];
  logic [3:0]              pick_shape;
  logic [3:0]              pick_x;
  logic [3:0]              pick_y;
  logic                    pick_last;

  // picture part of the CTU in 4-sample units
  assign width_left = {1'b0, ctu_cfg.width} - {2'b00, ctu_cfg.ctu_x, 6'd0};
  assign height_left = {1'b0, ctu_cfg.height} - {1'b0, ctu_cfg.ctu_y, 6'd0};

  always_comb begin
    if (width_left[13] || width_left == 14'd0) begin
      width_next = 5'd0;
    end else if (width_left >= 14'd64) begin
      width_next = 5'd16;
    end else begin
      width_next = {1'b0, width_left[5:2]};
    end
    if (height_left[13] || height_left == 14'd0) begin
      height_next = 5'd0;
    end else if (height_left >= 14'd64) begin
      height_next = 5'd16;
    end else begin
      height_next = {1'b0, height_left[5:2]};
    end
  end

  // shape walkers
  assign recon_accept = recon_done_valid && (state == RUN);

  for (genvar s = 0; s < NUM_SHAPES; s++) begin : g_shape
    assign shape_recon[s] = recon_accept && (recon_done_shape == 4'(s));

    imd_scheduler_shape #(
      .SHAPE(s)
    ) u_shape (
      .clk(clk),
      .rst(rst),
      .clear(state == LOAD),
      .enable(state == RUN),
      .width_units(width_units),
      .height_units(height_units),
      .recon_valid(shape_recon[s]),
      .recon_bx(recon_done_bx),
      .recon_by(recon_done_by),
      .issue(shape_issue[s]),
      .ready(ready[s]),
      .finished(finished[s]),
      .last_block(last_block[s]),
      .block_x(block_x[s]),
      .block_y(block_y[s])
    );
  end

  // From two lanes up any shape takes the lowest free slot.
  if (SLOTS == 4) begin : g_any_slot
    always_comb begin
      for (int s = 0; s < NUM_SHAPES; s++) begin
        startable[s] = ready[s];
      end
    end

    always_comb begin
      slot_pick = 2'd0;
      for (int n = SLOTS - 1; n >= 0; n--) begin
        if (slot_free[n]) begin
          slot_pick = 2'(n);
        end
      end
    end

    assign middle_pick = 2'd0;
    assign small_pick = 2'd0;
    assign pick_large = 1'b0;
    assign pick_middle = 1'b0;
  end else begin : g_partition
    // Give shapes 0, 2 and 3 only slot 0, shapes 1 and 4 to 8 slot 1 or 0, and
    // the smaller shapes slot 2, 1 or 0, each in that order, so that slot 0
    // stays free for the largest shapes.
    always_comb begin
      for (int s = 0; s < NUM_SHAPES; s++) begin
        if (s == 0 || s == 2 || s == 3) begin
          startable[s] = ready[s] && slot_free[0];
        end else if (s <= 8) begin
          startable[s] = ready[s] && (slot_free[0] || slot_free[1]);
        end else begin
          startable[s] = ready[s];
        end
      end
    end

    always_comb begin
      if (slot_free[1]) begin
        middle_pick = 2'd1;
      end else begin
        middle_pick = 2'd0;
      end
      if (slot_free[2]) begin
        small_pick = 2'd2;
      end else begin
        small_pick = middle_pick;
      end
    end

    assign pick_large = grant[0] || grant[2] || grant[3];
    assign pick_middle = grant[1] || grant[8:4] != '0;

    always_comb begin
      if (pick_large) begin
        slot_pick = 2'd0;
      end else if (pick_middle) begin
        slot_pick = middle_pick;
      end else begin
        slot_pick = small_pick;
      end
    end
  end

  // take the smallest ready shape
  always_comb begin
    grant = '0;
    found = 1'b0;
    for (int s = NUM_SHAPES - 1; s >= 0; s--) begin
      if (startable[s] && !found) begin
        grant[s] = 1'b1;
        found = 1'b1;
      end
    end
  end

  // issue one block a cycle at most
  assign issue = (state == RUN) && found && (slot_free != '0) && (!gather_valid || gather_ready);
  assign shape_issue = issue ? grant : '0;

  // The CTU's last searched block is the last block of its shape issued
  // after every other shape has issued its own last block.
  always_comb begin
    pick_shape = 4'd0;
    pick_x = 4'd0;
    pick_y = 4'd0;
    pick_last = 1'b0;
    for (int s = 0; s < NUM_SHAPES; s++) begin
      if (grant[s]) begin
        pick_shape |= 4'(s);
        pick_x |= block_x[s];
        pick_y |= block_y[s];
        pick_last |= last_block[s] && ((finished | (NUM_SHAPES'(1) << s)) == '1);
      end
    end
  end

  // gather request
  always_ff @(posedge clk) begin
    if (rst) begin
      gather_valid <= 1'b0;
      gather_block <= '0;
      gather_slot <= 2'd0;
      gather_last <= 1'b0;
    end else if (!gather_valid || gather_ready) begin
      gather_valid <= issue;
      if (issue) begin
        gather_block.tag <= ctu_tag;
        gather_block.shape <= pick_shape;
        gather_block.bx <= pick_x;
        gather_block.by <= pick_y;
        gather_slot <= slot_pick;
        gather_last <= pick_last;
      end
    end
  end

  // reference slots
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_free <= '1;
    end else if (issue) begin
      slot_free <= (slot_free & ~(SLOTS'(1) << slot_pick)) | slot_release[SLOTS-1:0];
    end else begin
      slot_free <= slot_free | slot_release[SLOTS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (SLOTS == 4 || !slot_release[3]) else $error("release of reference slot 3, which does not exist");
    end
  end

  // blocks issued and not yet reconstructed
  always_ff @(posedge clk) begin
    if (rst || state == LOAD) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 7'(issue) - 7'(recon_accept);
    end
  end

  // Number the CTUs through resets of one domain, so that a late return of a discarded CTU matches
  // no later tag until 64 CTUs have started after it. Only a reset of both domains starts the count again.
  always_ff @(posedge clk) begin
    if (tag_clear) begin
      tag_next <= '0;
    end else if (!rst && state == IDLE && ctu_valid) begin
      tag_next <= tag_next + 1'b1;
    end
  end

  // CTU sequencing
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      ctu_tag <= '0;
      ctu_start <= 1'b0;
      ctu_end <= 1'b0;
      ctu_release <= 1'b0;
      width_units <= 5'd0;
      height_units <= 5'd0;
    end else begin
      ctu_start <= 1'b0;
      ctu_end <= 1'b0;
      ctu_release <= 1'b0;
      case (state)
        IDLE: begin
          if (ctu_valid) begin
            state <= LOAD;
            ctu_start <= 1'b1;
            ctu_tag <= tag_next;
            width_units <= width_next;
            height_units <= height_next;
          end
        end
        LOAD: begin
          state <= RUN;
        end
        RUN: begin
          if (finished == '1 && outstanding == '0 && !gather_valid) begin
            state <= FLUSH;
            ctu_end <= 1'b1;
          end
        end
        FLUSH: begin
          if (ctu_end_done) begin
            state <= RELEASE;
            ctu_release <= 1'b1;
          end
        end
        // Wait two cycles after the release, so that a ctu_valid that
        // falls a cycle late is not taken for the next CTU.
        RELEASE: begin
          state <= SETTLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
