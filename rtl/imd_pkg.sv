// Lampanga-IMD shared definitions

package imd_pkg;

  // prediction lanes, 2 to 6, set from the placed instance count
  localparam int LANES = 1;

  localparam int SAMPLE_BITS = 10;
  localparam int TILE_BITS = 160;
  localparam int NUM_SHAPES = 14;
  localparam int NUM_CANDS = 26;
  localparam int TAG_BITS = 6;
  localparam int INFO_BITS = 34;
  localparam int RANK_INFO_BITS = 18;
  localparam int COST_BITS = 25;

  // L-shaped reference array: left column bottom to top, corner, top row
  localparam int REF_LEN = 97;
  localparam int CREF_LEN = 49;

  // original buffer read latency in core cycles
  localparam int ORIG_LATENCY = 2;

  typedef logic [SAMPLE_BITS-1:0] sample_t;

  // configuration handed over with a bank
  typedef struct packed {
    logic [12:0] width;
    logic [12:0] height;
    logic [15:0] lambda;
    logic [5:0]  ctu_x;
    logic [6:0]  ctu_y;
    logic        pic_start;
  } ctu_cfg_t;

  // block identity carried through the engine
  typedef struct packed {
    logic [TAG_BITS-1:0] tag;
    logic [3:0]          shape;
    logic [3:0]          bx;
    logic [3:0]          by;
  } block_id_t;

  // log2 of the luma block width
  function automatic logic [2:0] shape_log2w(input logic [3:0] shape);
    case (shape)
      4'd0: return 3'd4;
      4'd1: return 3'd4;
      4'd2: return 3'd5;
      4'd3: return 3'd3;
      4'd4: return 3'd5;
      4'd5: return 3'd2;
      4'd6: return 3'd4;
      4'd7: return 3'd3;
      4'd8: return 3'd3;
      4'd9: return 3'd4;
      4'd10: return 3'd2;
      4'd11: return 3'd3;
      4'd12: return 3'd2;
      default: return 3'd2;
    endcase
  endfunction

  // log2 of the luma block height
  function automatic logic [2:0] shape_log2h(input logic [3:0] shape);
    case (shape)
      4'd0: return 3'd5;
      4'd1: return 3'd4;
      4'd2: return 3'd3;
      4'd3: return 3'd5;
      4'd4: return 3'd2;
      4'd5: return 3'd5;
      4'd6: return 3'd3;
      4'd7: return 3'd4;
      4'd8: return 3'd3;
      4'd9: return 3'd2;
      4'd10: return 3'd4;
      4'd11: return 3'd2;
      4'd12: return 3'd3;
      default: return 3'd2;
    endcase
  endfunction

  function automatic logic shape_has_chroma(input logic [3:0] shape);
    return (shape_log2w(shape) >= 3'd3) && (shape_log2h(shape) >= 3'd3);
  endfunction

  function automatic logic shape_is_long(input logic [3:0] shape);
    return (shape_log2w(shape) == 3'd5) || (shape_log2h(shape) == 3'd5);
  endfunction

  // H.266 mode number of a candidate index
  function automatic logic [6:0] cand_mode(input logic [4:0] cand);
    case (cand)
      5'd0: return 7'd0;
      5'd1: return 7'd1;
      5'd2: return 7'd2;
      5'd3: return 7'd3;
      5'd4: return 7'd10;
      5'd5: return 7'd17;
      5'd6: return 7'd18;
      5'd7: return 7'd19;
      5'd8: return 7'd33;
      5'd9: return 7'd34;
      5'd10: return 7'd35;
      5'd11: return 7'd36;
      5'd12: return 7'd37;
      5'd13: return 7'd38;
      5'd14: return 7'd39;
      5'd15: return 7'd42;
      5'd16: return 7'd43;
      5'd17: return 7'd46;
      5'd18: return 7'd49;
      5'd19: return 7'd50;
      5'd20: return 7'd51;
      5'd21: return 7'd54;
      5'd22: return 7'd56;
      5'd23: return 7'd58;
      5'd24: return 7'd64;
      default: return 7'd65;
    endcase
  endfunction

endpackage
