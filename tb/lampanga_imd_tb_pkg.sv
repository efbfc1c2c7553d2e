// Lampanga-IMD testbench helpers

package lampanga_imd_tb_pkg;

  import imd_pkg::*;

  // fields of a block in the layout of pred_info[17:0]
  function automatic logic [5:0] block_tag(input logic [17:0] block);
    return block[5:0];
  endfunction

  function automatic logic [3:0] block_shape(input logic [17:0] block);
    return block[9:6];
  endfunction

  function automatic logic [3:0] block_x(input logic [17:0] block);
    return block[13:10];
  endfunction

  function automatic logic [3:0] block_y(input logic [17:0] block);
    return block[17:14];
  endfunction

  // block geometry
  function automatic int tile_columns(input logic [3:0] shape);
    return 1 << (int'(shape_log2w(shape)) - 2);
  endfunction

  function automatic int tile_rows(input logic [3:0] shape);
    return 1 << (int'(shape_log2h(shape)) - 2);
  endfunction

  function automatic int luma_tiles(input logic [3:0] shape);
    return tile_columns(shape) * tile_rows(shape);
  endfunction

  function automatic int chroma_tiles(input logic [3:0] shape);
    if (!shape_has_chroma(shape)) begin
      return 0;
    end
    return luma_tiles(shape) / 4;
  endfunction

  function automatic int rank_beats(input logic [3:0] shape);
    return luma_tiles(shape) + 2 * chroma_tiles(shape);
  endfunction

  function automatic int block_beats(input logic [3:0] shape);
    return 3 * rank_beats(shape);
  endfunction

  // interleave x bits at even and y bits at odd positions
  function automatic logic [7:0] morton_index(input logic [3:0] unit_x, input logic [3:0] unit_y);
    logic [7:0] index;
    for (int b = 0; b < 4; b++) begin
      index[2 * b] = unit_x[b];
      index[2 * b + 1] = unit_y[b];
    end
    return index;
  endfunction

  // candidate index of a mode, -1 outside the set
  function automatic int candidate_of_mode(input logic [6:0] mode);
    for (int k = 0; k < NUM_CANDS; k++) begin
      if (cand_mode(5'(k)) == mode) begin
        return k;
      end
    end
    return -1;
  endfunction

  // prediction signature
  function automatic logic [31:0] fold_tile(input logic [TILE_BITS-1:0] data);
    return data[31:0] ^ data[63:32] ^ data[95:64] ^ data[127:96] ^ data[159:128];
  endfunction

  function automatic logic [31:0] next_signature(input logic [31:0] signature,
                                                 input logic [TILE_BITS-1:0] data,
                                                 input logic [INFO_BITS-1:0] info);
    return {signature[26:0], signature[31:27]} ^ fold_tile(data) ^ info[31:0];
  endfunction

  // reconstruction stand-in
  function automatic int returned_rank(input logic [17:0] block);
    int sum;
    sum = int'(block_tag(block)) + int'(block_shape(block)) + int'(block_x(block)) + int'(block_y(block));
    return sum % 3;
  endfunction

  function automatic logic [TILE_BITS-1:0] luma_return(input logic [TILE_BITS-1:0] original,
                                                       input logic [TILE_BITS-1:0] prediction);
    logic [TILE_BITS-1:0] tile;
    logic [SAMPLE_BITS:0] sum;
    for (int i = 0; i < 16; i++) begin
      sum = {1'b0, original[SAMPLE_BITS * i +: SAMPLE_BITS]} + {1'b0, prediction[SAMPLE_BITS * i +: SAMPLE_BITS]} + 1'b1;
      tile[SAMPLE_BITS * i +: SAMPLE_BITS] = sum[SAMPLE_BITS:1];
    end
    return tile;
  endfunction

  function automatic logic [TILE_BITS-1:0] chroma_return(input logic [TILE_BITS-1:0] prediction);
    return prediction ^ {16{10'h001}};
  endfunction

  // steps from one CTU tag to a later one, modulo 64
  function automatic int tag_distance(input logic [5:0] from_tag, input logic [5:0] to_tag);
    return int'(6'(to_tag - from_tag));
  endfunction

  // xorshift generator for stalls and phases
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // take $isunknown of a plain variable, which every simulator handles alike
  function automatic bit has_unknown(input logic [255:0] value);
    return $isunknown(value);
  endfunction

  function automatic string block_name(input logic [17:0] block);
    return $sformatf("tag %0d shape %0d at (%0d,%0d)", block_tag(block), block_shape(block), block_x(block),
                     block_y(block));
  endfunction

endpackage
