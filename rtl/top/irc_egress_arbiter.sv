// ============================================================================
// irc_egress_arbiter.sv  --  whole-result round robin with early grants
// ============================================================================
module irc_egress_arbiter
  import irc_pkg::*;
#(
  parameter int FIFO_DEPTH = 20
) (
  input  logic       clk,
  input  logic       rst,
  input  logic [7:0] pending,
  input  logic       fifo_read,
  output logic [7:0] pop
);

  // Cycles from a grant to the result's first beat at the east end of the
  // collector: the pop chain back to the column, the slice's two cycles,
  // then the collector stages east again.
  function automatic logic [4:0] round_trip(input logic [2:0] slice);
    return 5'd10 - {2'd0, slice[1:0], 1'b0};
  endfunction

  logic [4:0] chain_busy;
  logic [4:0] reserved;
  logic [4:0] blocked [8];
  logic [2:0] last_grant;
  logic [7:0] eligible;
  logic       found;
  logic [2:0] candidate;
  logic       room;
  logic       grant;

  // round-robin choice after the last grant
  always_comb begin
    found     = 1'b0;
    candidate = last_grant;
    for (int i = 0; i < 8; i++) begin
      eligible[i] = pending[i] & (blocked[i] == 5'd0);
    end
    for (int k = 1; k <= 8; k++) begin
      if (!found && eligible[3'(last_grant + 3'(k))]) begin
        found     = 1'b1;
        candidate = 3'(last_grant + 3'(k));
      end
    end
  end

  // Grant only when the first beat lands right after the beats already
  // scheduled, and the output FIFO has room for every beat in flight.
  assign room  = 6'(reserved) + 6'(RES_BEATS) <= 6'(FIFO_DEPTH);
  assign grant = found & room & (round_trip(candidate) >= chain_busy);

  // the first collector stage registers the grant
  always_comb begin
    pop            = '0;
    pop[candidate] = grant;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_grant <= 3'd7;
      chain_busy <= '0;
      reserved   <= '0;
    end else begin
      if (grant) begin
        last_grant     <= candidate;
        chain_busy     <= round_trip(candidate) + 5'(RES_BEATS - 1);
      end else if (chain_busy != 5'd0) begin
        chain_busy <= chain_busy - 5'd1;
      end
      reserved <= reserved + (grant ? 5'(RES_BEATS) : 5'd0) - 5'(fifo_read);
    end
  end

  // A granted slice is ignored until the pending flag that reaches the
  // arbiter was sampled at the slice two cycles after the result's first
  // beat, so a flag still high from before the pop is never taken.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (rst) begin
        blocked[i] <= '0;
      end else if (grant && candidate == 3'(i)) begin
        blocked[i] <= round_trip(3'(i)) + 5'd1;
      end else if (blocked[i] != 5'd0) begin
        blocked[i] <= blocked[i] - 5'd1;
      end
    end
  end

endmodule
