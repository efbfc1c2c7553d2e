// Frontier store port

module imd_neighbour_port #(
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 160,
  parameter int DEPTH = 8,
  parameter int ROOM = 6
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 push_col,
  input  logic [ADDR_BITS-1:0] col_address,
  input  logic [DATA_BITS-1:0] col_data,
  input  logic                 push_row,
  input  logic [ADDR_BITS-1:0] row_address,
  input  logic [DATA_BITS-1:0] row_data,
  input  logic [2:0]           pending,
  output logic                 space_next,

  input  logic                 read,
  input  logic [ADDR_BITS-1:0] read_address,
  output logic [DATA_BITS-1:0] read_data,

  output logic                 sram_ce,
  output logic                 sram_we,
  output logic [ADDR_BITS-1:0] sram_address,
  output logic [DATA_BITS-1:0] sram_wdata,
  input  logic [DATA_BITS-1:0] sram_rdata
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = INDEX_BITS + 1;
  localparam int ROOM_BITS = COUNT_BITS + 3;

  logic [ADDR_BITS-1:0] entry_address [DEPTH];
  logic [DATA_BITS-1:0] entry_data [DEPTH];
  logic [INDEX_BITS-1:0] head;
  logic [INDEX_BITS-1:0] tail;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic                 reading;
  logic                 writing;
  logic [ADDR_BITS-1:0] lookup_address;
  logic [ADDR_BITS-1:0] next_address;
  logic [INDEX_BITS-1:0] next_head;
  logic                 queued;
  logic [DEPTH-1:0]     entry_valid;
  logic [DEPTH-1:0]     match;
  logic                 hit;
  logic                 forwarding;
  logic [DEPTH-1:0]     forward;
  logic [DATA_BITS-1:0] forward_data;
  logic [INDEX_BITS-1:0] second_slot;

  assign sram_wdata = entry_data[head];

  // Pick the next cycle's access, reads first. A word is written from the
  // cycle after its push on, so the address comes from the queue alone.
  assign next_head = head + INDEX_BITS'(writing);
  assign queued = writing ? count > COUNT_BITS'(1) : count != '0;
  assign next_address = read ? read_address : entry_address[next_head];

  // Drive the SRAM from registers of its own, a cycle after the request
  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      writing <= 1'b0;
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end else begin
      reading <= read;
      writing <= !read && queued;
      sram_ce <= read || queued;
      sram_we <= !read && queued;
    end
    sram_address <= next_address;
    lookup_address <= next_address;
  end

  // Mark queued words
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (push_col && tail == INDEX_BITS'(e)) begin
          entry_valid[e] <= 1'b1;
        end else if (push_row && second_slot == INDEX_BITS'(e)) begin
          entry_valid[e] <= 1'b1;
        end else if (writing && head == INDEX_BITS'(e)) begin
          entry_valid[e] <= 1'b0;
        end
      end
    end
  end

  // Look up queued words on a copy of the address, which does not carry the macros' load.
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      match[e] = reading && entry_valid[e] && entry_address[e] == lookup_address;
    end
  end

  assign hit = match != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      forwarding <= 1'b0;
    end else begin
      forwarding <= hit;
    end
    forward <= match;
  end

  // A hit entry stays intact for one more cycle even if it drains meanwhile.
  always_comb begin
    forward_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      forward_data = forward_data | (forward[e] ? entry_data[e] : '0);
    end
  end

  always_ff @(posedge clk) begin
    read_data <= forwarding ? forward_data : sram_rdata;
  end

  // Move queue pointers
  assign count_next = count + COUNT_BITS'(push_col) + COUNT_BITS'(push_row) - COUNT_BITS'(writing);
  // Words that the intake has promised count as queued already.
  assign space_next = ROOM_BITS'(count_next) + ROOM_BITS'(pending) <= ROOM_BITS'(DEPTH - ROOM);
  assign second_slot = push_col ? tail + INDEX_BITS'(1) : tail;

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      head <= next_head;
      tail <= tail + INDEX_BITS'(push_col) + INDEX_BITS'(push_row);
      count <= count_next;
    end
  end

  // Store queue entries
  always_ff @(posedge clk) begin
    if (push_col) begin
      entry_address[tail] <= col_address;
      entry_data[tail] <= col_data;
    end
    if (push_row) begin
      entry_address[second_slot] <= row_address;
      entry_data[second_slot] <= row_data;
    end
  end

  // A word written twice would make the lookup ambiguous.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (count_next <= COUNT_BITS'(DEPTH)) else $error("frontier write queue overflow");
      assert ($countones(match) <= 1) else $error("frontier word queued twice");
    end
  end

endmodule
