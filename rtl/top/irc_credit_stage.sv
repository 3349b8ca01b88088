// ============================================================================
// irc_credit_stage.sv  --  credit return register stage of one column
// ============================================================================
module irc_credit_stage #(
  parameter int COLUMN = 0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic [15:0] in_free,
  input  logic [7:0]  in_paired,

  input  logic [1:0]  north_free,
  input  logic        north_paired,
  input  logic [1:0]  south_free,
  input  logic        south_paired,

  output logic [15:0] out_free,
  output logic [7:0]  out_paired
);

  localparam int NORTH = COLUMN;
  localparam int SOUTH = COLUMN + 4;

  logic [15:0] free_merged;
  logic [7:0]  paired_merged;

  // own slices' bits replace the eastern inputs at their positions
  always_comb begin
    free_merged                 = in_free;
    free_merged[2*NORTH +: 2]   = north_free;
    free_merged[2*SOUTH +: 2]   = south_free;
    paired_merged               = in_paired;
    paired_merged[NORTH]        = north_paired;
    paired_merged[SOUTH]        = south_paired;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_free   <= '0;
      out_paired <= '0;
    end else begin
      out_free   <= free_merged;
      out_paired <= paired_merged;
    end
  end

endmodule
