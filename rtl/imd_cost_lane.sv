// SATD cost lane

module imd_cost_lane
  import imd_pkg::SAMPLE_BITS, imd_pkg::TILE_BITS;
#(
  parameter int TAG_WIDTH = 6,

  // enough for a block of 32 tiles
  parameter int COST_WIDTH = 21
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   in_valid,
  input  logic                   in_first,
  input  logic                   in_last,
  input  logic [TILE_BITS-1:0]   in_orig,
  input  logic [TILE_BITS-1:0]   in_pred,
  input  logic [TAG_WIDTH-1:0]   in_tag,

  // lambda and mode bits of a tile, two cycles after it
  input  logic [15:0]            in_lambda,
  input  logic [2:0]             in_bits,

  output logic                   out_valid,
  output logic [COST_WIDTH-1:0]  out_cost,
  output logic [TAG_WIDTH-1:0]   out_tag
);

  // cycles from input tile to cost
  localparam int COST_LATENCY = 7;

  localparam int STAGES = COST_LATENCY - 1;

  // control and tag alongside the datapath
  logic [STAGES-1:0]      valid_pipe;
  logic [STAGES-1:0]      first_pipe;
  logic [STAGES-1:0]      last_pipe;
  logic [TAG_WIDTH-1:0]   tag_pipe [STAGES];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[STAGES-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    first_pipe <= {first_pipe[STAGES-2:0], in_first};
    last_pipe <= {last_pipe[STAGES-2:0], in_last};
  end

  // Invert the tag at every stage, because the flip-flops give only an inverted output
  // and a plain chain would need an inverter between each pair.
  always_ff @(posedge clk) begin
    tag_pipe[0] <= ~in_tag;
    for (int s = 1; s < STAGES; s++) begin
      tag_pipe[s] <= ~tag_pipe[s-1];
    end
  end

  // difference and first row butterflies
  logic signed [10:0] diff [16];
  logic signed [11:0] row_half [16];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      diff[i] = $signed({1'b0, in_orig[SAMPLE_BITS*i +: SAMPLE_BITS]})
              - $signed({1'b0, in_pred[SAMPLE_BITS*i +: SAMPLE_BITS]});
    end
  end

  always_ff @(posedge clk) begin
    for (int y = 0; y < 4; y++) begin
      row_half[4*y+0] <= 12'(diff[4*y+0]) + 12'(diff[4*y+2]);
      row_half[4*y+1] <= 12'(diff[4*y+1]) + 12'(diff[4*y+3]);
      row_half[4*y+2] <= 12'(diff[4*y+0]) - 12'(diff[4*y+2]);
      row_half[4*y+3] <= 12'(diff[4*y+1]) - 12'(diff[4*y+3]);
    end
  end

  // second row butterflies
  logic signed [12:0] row_full [16];

  always_ff @(posedge clk) begin
    for (int y = 0; y < 4; y++) begin
      row_full[4*y+0] <= 13'(row_half[4*y+0]) + 13'(row_half[4*y+1]);
      row_full[4*y+1] <= 13'(row_half[4*y+0]) - 13'(row_half[4*y+1]);
      row_full[4*y+2] <= 13'(row_half[4*y+2]) + 13'(row_half[4*y+3]);
      row_full[4*y+3] <= 13'(row_half[4*y+2]) - 13'(row_half[4*y+3]);
    end
  end

  // The last butterfly is never built: |a + b| + |a - b| = 2 * max(|a|, |b|), so the
  // rounded half of the 16 magnitudes is exactly the sum of the 8 pair maxima.
  // A magnitude is kept as its ones' complement and sign, |a| = low + sign, and the
  // pair {low, sign} compares in the same order as |a|.
  function automatic logic [13:0] magnitude(input logic signed [13:0] value);
    return {value[12:0] ^ {13{value[13]}}, value[13]};
  endfunction

  // first column butterflies, kept as magnitude keys
  logic [13:0] key [16];

  always_ff @(posedge clk) begin
    for (int x = 0; x < 4; x++) begin
      key[x+0]  <= magnitude(14'(row_full[x+0]) + 14'(row_full[x+8]));
      key[x+4]  <= magnitude(14'(row_full[x+4]) + 14'(row_full[x+12]));
      key[x+8]  <= magnitude(14'(row_full[x+0]) - 14'(row_full[x+8]));
      key[x+12] <= magnitude(14'(row_full[x+4]) - 14'(row_full[x+12]));
    end
  end

  // pick the larger of each pair
  logic [13:0] larger [8];

  always_ff @(posedge clk) begin
    for (int x = 0; x < 4; x++) begin
      larger[x] <= (key[x] >= key[x+4]) ? key[x] : key[x+4];
      larger[x+4] <= (key[x+8] >= key[x+12]) ? key[x+8] : key[x+12];
    end
  end

  // add the maxima in pairs, then into the tile SATD
  // A pair is at most 2 * 8184 + 1, so it fits 14 bits.
  // The second magnitude's +1 waits for the SATD add, so that each pair add takes a
  // single carry in.
  logic [13:0] pair [4];
  logic [3:0]  pair_sign;
  logic [14:0] satd;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      pair[k] <= 14'(larger[2*k][13:1]) + 14'(larger[2*k+1][13:1]) + 14'(larger[2*k][0]);
      pair_sign[k] <= larger[2*k+1][0];
    end
  end

  always_ff @(posedge clk) begin
    satd <= 15'(pair[0]) + 15'(pair[1]) + 15'(pair[2]) + 15'(pair[3]) + 15'(pair_sign[0]) + 15'(pair_sign[1]) + 15'(pair_sign[2]) + 15'(pair_sign[3]);
  end

  // Take the mode-bit term two stages behind the tile and carry it along, so it meets the
  // tile's SATD. Bits 2 to 0 of the product never reach the rounded term.
  logic [15:0] lambda;
  logic [2:0]  bits;
  logic [15:0] product;
  logic [14:0] rounded;
  logic [14:0] term;

  always_ff @(posedge clk) begin
    lambda <= in_lambda;
    bits <= in_bits;
    product <= 16'((19'(lambda) * 19'(bits)) >> 3);
    rounded <= 15'((17'(product) + 17'd1) >> 1);
    term <= rounded;
  end

  // Accumulate from the term on the first tile. Both sums are formed before the
  // choice, so that the first-tile flag only drives the last select.
  logic [COST_WIDTH-1:0] accumulator;
  logic [COST_WIDTH:0]   sum_first;
  logic [COST_WIDTH:0]   sum_next;
  logic [COST_WIDTH:0]   sum;

  assign sum_first = (COST_WIDTH+1)'(term) + (COST_WIDTH+1)'(satd);
  assign sum_next = (COST_WIDTH+1)'(accumulator) + (COST_WIDTH+1)'(satd);
  assign sum = first_pipe[STAGES-1] ? sum_first : sum_next;

  always_ff @(posedge clk) begin
    if (valid_pipe[STAGES-1]) begin
      accumulator <= sum[COST_WIDTH-1:0];
    end
  end

  // Blocks have at most 32 tiles, so a cost never needs the saturation at 2^25 - 1.
  always_ff @(posedge clk) begin
    if (!rst && valid_pipe[STAGES-1]) begin
      assert (!sum[COST_WIDTH]) else $error("imd_cost_lane: cost over %0d bits", COST_WIDTH);
    end
  end

  // register the result
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_pipe[STAGES-1] && last_pipe[STAGES-1];
    end
  end

  // The accumulator holds the finished cost while out_valid is high.
  assign out_cost = accumulator;

  always_ff @(posedge clk) begin
    out_tag <= STAGES % 2 == 0 ? tag_pipe[STAGES-1] : ~tag_pipe[STAGES-1];
  end

endmodule
