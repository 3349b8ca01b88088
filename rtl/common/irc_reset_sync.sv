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

  // test_mode hands the pin straight to the scan flops. The bypass is built
  // from two kit cells that synthesis keeps as they are: with test_mode held
  // at 0, the pin then meets the output in one gate whose other input is
  // test_mode itself, and merges into no logic that takes other signals.
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_reset_bypass_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_reset_bypass_mux (
    .A1 (test_mode),
    .A2 (rst_n_pin),
    .B1 (test_mode_n),
    .B2 (stage2),
    .Y  (rst_n)
  );

endmodule
