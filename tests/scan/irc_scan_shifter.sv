// ============================================================================
// irc_scan_shifter.sv  --  shift clock, random scan patterns, recorded outputs
// ============================================================================
`timescale 1ns/10ps
module irc_scan_shifter #(
  parameter int CHAINS = 1
) (
  output logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam real HALF_PERIOD_NS = 5.0;

  string shifted_in  [CHAINS];
  string shifted_out [CHAINS];
  int    cycles;

  function automatic string bit_text(input logic value);
    return value === 1'b1 ? "1" : value === 1'b0 ? "0" : value === 1'bz ? "z" : "x";
  endfunction

  initial begin
    clock   = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "no +cycles given");
    end

    // Inputs change and outputs are sampled while the clock is low.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle > 0) begin
          shifted_out[chain] = {shifted_out[chain], bit_text(scan_out[chain])};
        end
        scan_in[chain]    = 1'($urandom_range(0, 1));
        shifted_in[chain] = {shifted_in[chain], bit_text(scan_in[chain])};
      end
      #(HALF_PERIOD_NS) clock = 1'b1;
      #(HALF_PERIOD_NS) clock = 1'b0;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      shifted_out[chain] = {shifted_out[chain], bit_text(scan_out[chain])};
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d in  %s", chain, shifted_in[chain]);
      $display("chain %0d out %s", chain, shifted_out[chain]);
    end
    $display("SCAN SHIFT DONE %0d cycles", cycles);
    $finish;
  end

endmodule
