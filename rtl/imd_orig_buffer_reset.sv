// Reset round trip of one domain

module imd_orig_buffer_reset #(
  parameter int GUARD_CYCLES = 15
) (
  input  logic       clk,
  input  logic       rst,

  // from the other domain, unsynchronised
  input  logic       partner_status,
  input  logic       partner_echo,

  // to the other domain
  output logic       status,
  output logic       echo,

  output logic       run,
  output logic       clear
);

  localparam int GUARD_BITS = $clog2(GUARD_CYCLES + 1);

  logic                  partner_status_seen;
  logic                  partner_echo_seen;
  logic [GUARD_BITS-1:0] guard;
  logic                  guard_done;
  logic                  echoed;
  logic                  cleared;

  imd_sync #(
    .STAGES (2),
    .WIDTH  (2)
  ) u_sync (
    .clk (clk),
    .d   ({partner_status, partner_echo}),
    .q   ({partner_status_seen, partner_echo_seen})
  );

  // The echo has no reset and runs through our own reset, so the partner never sees its round
  // trip end before we have seen its status clear.
  always_ff @(posedge clk) begin
    echo <= partner_status_seen;
  end

  // Ignore the echo for a while after reset, because one left from an earlier round trip can
  // still be on its way back.
  always_ff @(posedge clk) begin
    if (rst) begin
      guard <= '0;
    end else if (!guard_done) begin
      guard <= guard + 1'b1;
    end
  end

  assign guard_done = guard == GUARD_BITS'(GUARD_CYCLES);
  assign echoed = status & guard_done & partner_echo_seen;

  // Clear the toggle pairs while the partner is known to be holding, and drop our status one
  // cycle later, so that the partner never sees the status clear ahead of the toggles.
  assign clear = echoed | (~status & partner_status_seen);

  always_ff @(posedge clk) begin
    if (rst) begin
      cleared <= 1'b0;
    end else if (echoed) begin
      cleared <= 1'b1;
    end
  end

  // Hold our status until the partner echoes it
  always_ff @(posedge clk) begin
    if (rst) begin
      status <= 1'b1;
    end else if (echoed && cleared) begin
      status <= 1'b0;
    end
  end

  assign run = ~rst & ~status & ~partner_status_seen & ~partner_echo_seen;

endmodule
