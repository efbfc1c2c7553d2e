// Reference slots and block descriptors

module imd_neighbour_slots
  import imd_pkg::*;
#(
  parameter int LANES = imd_pkg::LANES,
  // cycles from a block's first cycle on blk_valid to its stable arrays, at most
  parameter int SLOT_LEAD = 4
) (
  input  logic                             clk,
  input  logic                             rst,

  input  logic                             build_ahead,
  input  logic                             build,
  input  logic                             build_chroma,
  input  logic [1:0]                       build_slot,
  input  block_id_t                        build_block,
  input  logic                             build_last,
  input  logic [6:0]                       build_mode_left,
  input  logic [6:0]                       build_mode_above,
  input  logic [15:0]                      build_lambda,
  input  sample_t                          build_ref [REF_LEN],
  input  sample_t                          build_dc,
  input  logic                             build_cb,
  input  sample_t                          build_chroma_ref [CREF_LEN],
  input  sample_t                          build_cb_dc,
  input  sample_t                          build_cr_dc,

  output logic [REF_LEN*SAMPLE_BITS-1:0]   slot_ref [4],
  output logic [SAMPLE_BITS-1:0]           slot_dc [4],
  output logic [CREF_LEN*SAMPLE_BITS-1:0]  slot_cb_ref [4],
  output logic [CREF_LEN*SAMPLE_BITS-1:0]  slot_cr_ref [4],
  output logic [SAMPLE_BITS-1:0]           slot_cb_dc [4],
  output logic [SAMPLE_BITS-1:0]           slot_cr_dc [4],
  output logic [6:0]                       slot_mode_left [4],
  output logic [6:0]                       slot_mode_above [4],

  output logic                             blk_valid,
  input  logic                             blk_ready,
  output logic [1:0]                       blk_slot,
  output block_id_t                        blk_id,
  output logic [15:0]                      blk_lambda,
  output logic                             blk_last,

  input  logic [3:0]                       slot_release
);

  typedef struct packed {
    logic [1:0]  slot;
    block_id_t   id;
    logic [15:0] lambda;
    logic        last;
  } descriptor_t;

  // At one lane, slot 0 holds arrays of every length, slot 1 those of up to 73
  // luma and 33 chroma entries (not shapes 0, 2 and 3), and slot 2 luma arrays
  // of up to 41 entries (shapes 9 to 13). Slot 3 does not exist. The scheduler
  // gives out slots accordingly, and absent entries read as zero. From two
  // lanes up, all four slots hold arrays of every length, because the search
  // then keeps more blocks in flight than three partial slots allow.
  localparam bit FULL_SLOTS = LANES > 1;
  localparam int LUMA_SLOTS = FULL_SLOTS ? 4 : 3;
  localparam int CHROMA_SLOTS = FULL_SLOTS ? 4 : 2;

  // one descriptor for each slot that can be waiting for the search
  localparam int DEPTH = LUMA_SLOTS;

  // Shapes that only slot 0 holds, and those that slot 2 holds
  function automatic logic first_slot_only(input logic [3:0] shape);
    return shape == 4'd0 || shape == 4'd2 || shape == 4'd3;
  endfunction

  function automatic logic last_slot_fits(input logic [3:0] shape);
    return shape >= 4'd9;
  endfunction

  descriptor_t queue [DEPTH];
  descriptor_t incoming;
  descriptor_t behind [DEPTH];
  logic [2:0]  count;
  logic [2:0]  count_next;
  logic        pop;
  logic [3:0]  busy;
  logic [3:0]  announced;
  logic [2:0]  announce_age;

  // Flatten the arrays being built
  logic [REF_LEN*SAMPLE_BITS-1:0]  build_luma_bits;
  logic [CREF_LEN*SAMPLE_BITS-1:0] build_chroma_bits;

  always_comb begin
    for (int i = 0; i < REF_LEN; i++) begin
      build_luma_bits[SAMPLE_BITS * i +: SAMPLE_BITS] = build_ref[i];
    end
    for (int i = 0; i < CREF_LEN; i++) begin
      build_chroma_bits[SAMPLE_BITS * i +: SAMPLE_BITS] = build_chroma_ref[i];
    end
  end

  // Luma slots, each as long as the largest array it takes
  // The lengths are generate constants, because the open synthesis front end did not finish elaborating loops
  // whose bounds came from a function of the slot number.
  for (genvar n = 0; n < LUMA_SLOTS; n++) begin : g_luma
    localparam int LENGTH = (FULL_SLOTS || n == 0) ? REF_LEN : (n == 1) ? 73 : 41;

    logic [LENGTH*SAMPLE_BITS-1:0] ref_bits;
    sample_t                       dc;
    logic [6:0]                    mode_left;
    logic [6:0]                    mode_above;

    always_ff @(posedge clk) begin
      if (build && build_slot == 2'(n)) begin
        ref_bits <= build_luma_bits[LENGTH*SAMPLE_BITS-1:0];
        dc <= build_dc;
        mode_left <= build_mode_left;
        mode_above <= build_mode_above;
      end
    end

    if (LENGTH < REF_LEN) begin : g_short
      assign slot_ref[n] = {{(REF_LEN - LENGTH)*SAMPLE_BITS{1'b0}}, ref_bits};
    end else begin : g_full
      assign slot_ref[n] = ref_bits;
    end
    assign slot_dc[n] = dc;
    assign slot_mode_left[n] = mode_left;
    assign slot_mode_above[n] = mode_above;
  end

  // Chroma slots
  for (genvar n = 0; n < CHROMA_SLOTS; n++) begin : g_chroma
    localparam int LENGTH = (FULL_SLOTS || n == 0) ? CREF_LEN : 33;

    logic [LENGTH*SAMPLE_BITS-1:0] cb_bits;
    logic [LENGTH*SAMPLE_BITS-1:0] cr_bits;
    sample_t                       cb_dc;
    sample_t                       cr_dc;

    always_ff @(posedge clk) begin
      if (build && build_chroma && build_slot == 2'(n)) begin
        cr_bits <= build_chroma_bits[LENGTH*SAMPLE_BITS-1:0];
        cb_dc <= build_cb_dc;
        cr_dc <= build_cr_dc;
      end
      if (build_cb && build_slot == 2'(n)) begin
        cb_bits <= build_chroma_bits[LENGTH*SAMPLE_BITS-1:0];
      end
    end

    if (LENGTH < CREF_LEN) begin : g_short
      assign slot_cb_ref[n] = {{(CREF_LEN - LENGTH)*SAMPLE_BITS{1'b0}}, cb_bits};
      assign slot_cr_ref[n] = {{(CREF_LEN - LENGTH)*SAMPLE_BITS{1'b0}}, cr_bits};
    end else begin : g_full
      assign slot_cb_ref[n] = cb_bits;
      assign slot_cr_ref[n] = cr_bits;
    end
    assign slot_cb_dc[n] = cb_dc;
    assign slot_cr_dc[n] = cr_dc;
  end

  // Absent slots read as zero
  for (genvar n = LUMA_SLOTS; n < 4; n++) begin : g_no_luma
    assign slot_ref[n] = '0;
    assign slot_dc[n] = '0;
    assign slot_mode_left[n] = '0;
    assign slot_mode_above[n] = '0;
  end

  for (genvar n = CHROMA_SLOTS; n < 4; n++) begin : g_no_chroma
    assign slot_cb_ref[n] = '0;
    assign slot_cr_ref[n] = '0;
    assign slot_cb_dc[n] = '0;
    assign slot_cr_dc[n] = '0;
  end

  // Queue descriptors, head in entry 0. A block is queued when the gather
  // announces its build, SLOT_LEAD cycles before its arrays are written.
  assign incoming = '{
    slot: build_slot,
    id: build_block,
    lambda: build_lambda,
    last: build_last
  };

  assign pop = blk_valid && blk_ready;
  assign count_next = count + 3'(build_ahead) - 3'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 3'd0;
      blk_valid <= 1'b0;
    end else begin
      count <= count_next;
      blk_valid <= count_next != 3'd0;
    end
  end

  always_comb begin
    for (int e = 0; e < DEPTH - 1; e++) begin
      behind[e] = queue[e + 1];
    end
    behind[DEPTH - 1] = queue[DEPTH - 1];
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (build_ahead && 3'(e) == count - 3'(pop)) begin
        queue[e] <= incoming;
      end else if (pop) begin
        queue[e] <= behind[e];
      end
    end
  end

  assign blk_slot = queue[0].slot;
  assign blk_id = queue[0].id;
  assign blk_lambda = queue[0].lambda;
  assign blk_last = queue[0].last;

  // Check slot use and the build's distance from its announcement
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 4'd0;
      announced <= 4'd0;
      announce_age <= 3'd0;
    end else begin
      busy <= (busy & ~slot_release) | (build ? 4'd1 << build_slot : 4'd0);
      announced <= (announced & ~(build ? 4'd1 << build_slot : 4'd0)) | (build_ahead ? 4'd1 << build_slot : 4'd0);
      announce_age <= build_ahead ? 3'd1 : announce_age + 3'(announced != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!build || !busy[build_slot]) else $error("reference slot %0d filled while in use", build_slot);
      assert (!build_ahead || (!busy[build_slot] && announced == 4'd0))
        else $error("reference slot %0d announced while in use or behind another", build_slot);
      assert (!build || (announced[build_slot] && announce_age <= 3'(SLOT_LEAD)))
        else $error("reference slot %0d built %0d cycles after its announcement, not within %0d", build_slot,
                    announce_age, SLOT_LEAD);
      assert (!build || int'(build_slot) < LUMA_SLOTS) else $error("reference slot %0d does not exist", build_slot);
      assert (!build || FULL_SLOTS || !first_slot_only(build_block.shape) || build_slot == 2'd0)
        else $error("reference slot %0d is too short for shape %0d", build_slot, build_block.shape);
      assert (!build || FULL_SLOTS || build_slot != 2'd2 || last_slot_fits(build_block.shape))
        else $error("reference slot 2 is too short for shape %0d", build_block.shape);
      assert (count_next <= 3'(DEPTH)) else $error("block descriptor queue overflow");
    end
  end

endmodule
