// ============================================================================
// irc_reset_ctrl.sv  --  domain reset synchronizers and slice reset
// ============================================================================
module irc_reset_ctrl (
  input  logic core_clk,
  input  logic ctl_clk,
  input  logic link_clk,
  input  logic core_rst_n,
  input  logic ctl_rst_n,
  input  logic link_rst_n,
  input  logic test_mode,
  output logic core_rst,
  output logic ctl_rst,
  output logic link_rst,
  output logic slice_rst
);

  logic core_rst_n_sync;
  logic ctl_rst_n_sync;
  logic link_rst_n_sync;
  logic slice_rst_stage1;
  logic slice_rst_stage2;

  // one synchronizer per domain
  irc_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n_sync)
  );

  irc_reset_sync u_ctl_reset_sync (
    .clk       (ctl_clk),
    .rst_n_pin (ctl_rst_n),
    .test_mode (test_mode),
    .rst_n     (ctl_rst_n_sync)
  );

  irc_reset_sync u_link_reset_sync (
    .clk       (link_clk),
    .rst_n_pin (link_rst_n),
    .test_mode (test_mode),
    .rst_n     (link_rst_n_sync)
  );

  assign core_rst = ~core_rst_n_sync;
  assign ctl_rst  = ~ctl_rst_n_sync;
  assign link_rst = ~link_rst_n_sync;

  // slice reset, two register stages
  always_ff @(posedge core_clk) begin
    slice_rst_stage1 <= core_rst;
    slice_rst_stage2 <= slice_rst_stage1;
  end

  assign slice_rst = slice_rst_stage2;

endmodule
