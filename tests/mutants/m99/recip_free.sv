// ============================================================================
// recip_free.sv  --  reciprocal whose outputs the proof leaves free
// ============================================================================
module irc_pivot_recip (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [15:0] in_pivot,
  output logic        out_valid,
  output logic [15:0] out_mant,
  output logic [2:0]  out_shift,
  output logic        out_floored
);

  // pivot, aligned with the outputs
  logic [15:0] pivot_1;
  logic [15:0] pivot_2;
  logic [15:0] pivot_3;
  logic [15:0] pivot_4;
  logic [15:0] pivot_5;
  logic [15:0] pivot_6;

  always_ff @(posedge clk) begin
    pivot_1 <= in_pivot;
    pivot_2 <= pivot_1;
    pivot_3 <= pivot_2;
    pivot_4 <= pivot_3;
    pivot_5 <= pivot_4;
    pivot_6 <= pivot_5;
  end

  // left undriven, and cut to any value in every cycle by prove.sh
  logic        valid_free;
  logic [15:0] mant_free;
  logic [2:0]  shift_free;
  logic        floored_free;

  assign out_valid   = valid_free;
  assign out_mant    = mant_free;
  assign out_shift   = shift_free;
  assign out_floored = floored_free;

endmodule
