// ============================================================================
// irc_reset_sync.sv  --  reset synchronizer for one clock domain
// ============================================================================
module irc_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // The pin is sampled on both edges of the reset, not cleared into the
  // flops, because the logic behind uses the reset synchronously and an
  // asynchronous clear would reach its data inputs at any time.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_pin;
    stage2 <= stage1;
  end

  // test_mode hands the pin straight to the scan flops
  assign rst_n = test_mode ? rst_n_pin : stage2;

endmodule
