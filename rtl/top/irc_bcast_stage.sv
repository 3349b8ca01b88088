// ============================================================================
// irc_bcast_stage.sv  --  broadcast register stage of one column
// ============================================================================
module irc_bcast_stage
  import irc_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic             clk,
  input  logic             rst,

  input  logic [7:0]       in_valid,
  input  logic             in_first,
  input  logic             in_last,
  input  logic [127:0]     in_data,
  input  logic [HDR_W-1:0] in_header,
  input  logic             in_hold,

  output logic [7:0]       out_valid,
  output logic             out_first,
  output logic             out_last,
  output logic [127:0]     out_data,
  output logic [HDR_W-1:0] out_header,
  output logic             out_hold,

  output logic             north_valid,
  output logic             south_valid
);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= '0;
      out_first <= 1'b0;
      out_last  <= 1'b0;
      out_hold  <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_first <= in_first;
      out_last  <= in_last;
      out_hold  <= in_hold;
    end
  end

  always_ff @(posedge clk) begin
    out_data   <= in_data;
    out_header <= in_header;
  end

  assign north_valid = out_valid[COLUMN];
  assign south_valid = out_valid[COLUMN + 4];

endmodule
