// ============================================================================
// irc_tb_ports.sv  --  top-level bench with slice port checks
// ============================================================================
module irc_tb_ports;

  irc_tb bench ();

  // ==========================================================================
  // Slice 0 credit port
  // ==========================================================================
  // cred_paired may fall only in a cycle that returns a credit of each site,
  // or the header decode drops its hold while it still waits for the slice.
  // Its reset clears both outputs two edges after rst, so those falls pass.
  // The check reads the slice's ports inside the design, which the sign-off
  // bench may not, so it stands in a bench of its own around the same runs.
  logic       slice0_paired   = 1'b0;
  logic [1:0] slice0_rst_seen = 2'b11;

  always @(posedge bench.core_clk) begin
    if (bench.checks_armed && slice0_rst_seen == 2'b00 && slice0_paired &&
        bench.dut.u_slice0.cred_paired === 1'b0 && bench.dut.u_slice0.cred_free !== 2'b11) begin
      bench.fail($sformatf("slice 0 cred_paired fell with cred_free %b, before the freed pair's credits",
                           bench.dut.u_slice0.cred_free));
    end
    slice0_paired   = (bench.dut.u_slice0.cred_paired === 1'b1);
    slice0_rst_seen = {slice0_rst_seen[0], bench.dut.u_slice0.rst !== 1'b0};
  end

endmodule
