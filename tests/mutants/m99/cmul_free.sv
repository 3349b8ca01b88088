// ============================================================================
// cmul_free.sv  --  multiplier whose outputs the proof leaves free
// ============================================================================
module irc_cmul (
  input  logic        clk,
  input  logic        issue_conj,
  input  logic        issue_scale,
  input  logic [31:0] issue_a,
  input  logic [31:0] issue_b,
  input  logic [31:0] acc,
  output logic [31:0] result,
  output logic [31:0] lower
);

  // issue and accumulate operands, aligned with the result
  logic [65:0] issue_1;
  logic [65:0] issue_2;
  logic [65:0] issue_3;
  logic [31:0] acc_1;

  always_ff @(posedge clk) begin
    issue_1 <= {issue_conj, issue_scale, issue_a, issue_b};
    issue_2 <= issue_1;
    issue_3 <= issue_2;
    acc_1   <= acc;
  end

  // left undriven, and cut to any value in every cycle by prove.sh
  logic [31:0] result_free;
  logic [31:0] lower_free;

  assign result = result_free;
  assign lower  = lower_free;

endmodule
