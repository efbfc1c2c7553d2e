// Result queue and search ports

module imd_search_output
  import imd_pkg::COST_BITS, imd_pkg::block_id_t, imd_pkg::cand_mode;
#(
  parameter int DEPTH = 4,
  parameter int COST_WIDTH = COST_BITS
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   port_rst,

  input  logic                   push_valid,
  input  logic [1:0]             push_slot,
  input  block_id_t              push_id,
  input  logic                   push_last,
  input  logic [4:0]             push_cand [3],
  input  logic [COST_WIDTH-1:0]  push_cost [3],

  output logic                   result_free,

  output logic                   rank_valid,
  input  logic                   rank_ready,
  output logic [95:0]            rank_data,
  output logic                   rank_last,
  output logic [17:0]            rank_info,

  output logic                   res_valid,
  input  logic                   res_ready,
  output logic [1:0]             res_slot,
  output block_id_t              res_id,
  output logic [4:0]             res_cand [3]
);

  localparam int POINTER_BITS = $clog2(DEPTH) + 1;

  typedef struct packed {
    logic [1:0]               slot;
    block_id_t                id;
    logic                     last;
    logic [2:0][4:0]          cand;
    logic [2:0][COST_WIDTH-1:0] cost;
  } result_t;

  result_t                  queue [DEPTH];
  logic [POINTER_BITS-1:0]  write_pointer;
  logic [POINTER_BITS-1:0]  rank_pointer;
  logic [POINTER_BITS-1:0]  res_pointer;

  logic [POINTER_BITS-1:0]  rank_count;
  logic [POINTER_BITS-1:0]  res_count;
  logic                     rank_load;
  logic                     res_load;
  logic [POINTER_BITS-1:0]  occupancy;
  logic [POINTER_BITS-1:0]  occupancy_after;
  logic [POINTER_BITS-1:0]  rank_after;
  logic [POINTER_BITS-1:0]  res_after;

  assign rank_count = write_pointer - rank_pointer;
  assign res_count = write_pointer - res_pointer;
  // The rank port has a skid entry, so only its registers see rank_ready.
  logic rank_room;

  assign rank_load = (rank_count != '0) && rank_room;
  assign res_load = (res_count != '0) && (!res_valid || res_ready);

  // free an entry once both ports have taken it
  assign rank_after = rank_count - POINTER_BITS'(rank_load);
  assign res_after = res_count - POINTER_BITS'(res_load);
  assign occupancy = (rank_count > res_count) ? rank_count : res_count;
  assign occupancy_after = (rank_after > res_after) ? rank_after : res_after;
  assign result_free = occupancy_after != occupancy;

  // write results in block order
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      rank_pointer <= '0;
      res_pointer <= '0;
    end else begin
      if (push_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (rank_load) begin
        rank_pointer <= rank_pointer + 1'b1;
      end
      if (res_load) begin
        res_pointer <= res_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      queue[write_pointer[POINTER_BITS-2:0]] <= '{
        slot: push_slot,
        id: push_id,
        last: push_last,
        cand: {push_cand[2], push_cand[1], push_cand[0]},
        cost: {push_cost[2], push_cost[1], push_cost[0]}
      };
    end
  end

  // rank port
  logic [POINTER_BITS-2:0] rank_index;
  logic [6:0]              rank_mode [3];
  logic [COST_WIDTH-1:0]   rank_cost [3];
  logic [6:0]              beat_mode [3];
  logic [COST_WIDTH-1:0]   beat_cost [3];
  logic [17:0]             beat_info;
  logic                    beat_last;
  logic                    skid_valid;
  logic [6:0]              skid_mode [3];
  logic [COST_WIDTH-1:0]   skid_cost [3];
  logic [17:0]             skid_info;
  logic                    skid_last;
  logic                    rank_free;
  logic                    skid_next;

  assign rank_index = rank_pointer[POINTER_BITS-2:0];

  // read the next result
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      beat_mode[k] = cand_mode(queue[rank_index].cand[k]);
      beat_cost[k] = queue[rank_index].cost[k];
    end
    beat_info = {queue[rank_index].id.by, queue[rank_index].id.bx, queue[rank_index].id.shape, queue[rank_index].id.tag};
    beat_last = queue[rank_index].last;
  end

  assign rank_free = !rank_valid || rank_ready;

  always_comb begin
    if (rank_free) begin
      skid_next = skid_valid && rank_load;
    end else begin
      skid_next = skid_valid || rank_load;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
      rank_room <= 1'b0;
    end else begin
      skid_valid <= skid_next;
      rank_room <= !skid_next;
    end
  end

  // Hold a waiting beat through a reset that starts in the fabric domain, since the port
  // belongs to the core. Only the core's own reset pin clears it.
  always_ff @(posedge clk) begin
    if (port_rst) begin
      rank_valid <= 1'b0;
      rank_last <= 1'b0;
    end else if (rank_free) begin
      rank_valid <= !rst && (skid_valid || rank_load);
      rank_last <= !rst && (skid_valid ? skid_last : rank_load && beat_last);
    end
  end

  always_ff @(posedge clk) begin
    if (rank_free) begin
      for (int k = 0; k < 3; k++) begin
        rank_mode[k] <= skid_valid ? skid_mode[k] : beat_mode[k];
        rank_cost[k] <= skid_valid ? skid_cost[k] : beat_cost[k];
      end
      rank_info <= skid_valid ? skid_info : beat_info;
    end
    if (rank_load && (skid_valid || !rank_free)) begin
      for (int k = 0; k < 3; k++) begin
        skid_mode[k] <= beat_mode[k];
        skid_cost[k] <= beat_cost[k];
      end
      skid_info <= beat_info;
      skid_last <= beat_last;
    end
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      rank_data[32*k +: 32] = {rank_mode[k], COST_BITS'(rank_cost[k])};
    end
  end

  // finalist port
  logic [POINTER_BITS-2:0] res_index;

  assign res_index = res_pointer[POINTER_BITS-2:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else if (res_load) begin
      res_valid <= 1'b1;
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (res_load) begin
      res_slot <= queue[res_index].slot;
      res_id <= queue[res_index].id;
      for (int k = 0; k < 3; k++) begin
        res_cand[k] <= queue[res_index].cand[k];
      end
    end
  end

  // Block admission holds the queue to its depth.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!push_valid || occupancy_after < POINTER_BITS'(DEPTH))
        else $error("imd_search_output: result queue overflow");
    end
  end

endmodule
