// ============================================================================
// irc_egress_out.sv  --  east-edge egress output registers
// ============================================================================
module irc_egress_out
  import irc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 in_valid,
  input  logic                 in_last,
  input  logic [127:0]         in_data,
  input  logic [EGR_TAG_W-1:0] in_tag,
  output logic                 load,

  input  logic                 egr_ready,
  output logic                 egr_valid,
  output logic                 egr_last,
  output logic [127:0]         egr_data,
  output logic [EGR_TAG_W-1:0] egr_tag
);

  // The pin's ready enables these registers directly, and a receiver may
  // hold ready low until it sees valid, so an empty stage always loads.
  assign load = egr_ready | ~egr_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      egr_valid <= 1'b0;
      egr_last  <= 1'b0;
    end else if (load) begin
      egr_valid <= in_valid;
      egr_last  <= in_valid & in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      egr_data <= in_data;
      egr_tag  <= in_tag;
    end
  end

endmodule
