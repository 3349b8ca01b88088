// ============================================================================
// irc_top_scan_tb.sv  --  scan shift through the top's chains
// ============================================================================
`timescale 1ns/10ps
module irc_top_scan_tb;

  localparam int CHAINS = 10;

  logic              shift_clk;
  logic              scan_en   = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Every clock pin takes the shift clock, as the tester drives it.
  irc_top dut (
    .core_clk       (shift_clk),
    .ctl_clk        (shift_clk),
    .link_clk       (shift_clk),
    .core_rst_n     (1'b0),
    .ctl_rst_n      (1'b0),
    .link_rst_n     (1'b0),
    .s_axis_tdata   (256'd0),
    .s_axis_tuser   (33'd0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tlast   (1'b0),
    .s_axis_tready  (),
    .s_axil_awaddr  (12'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .egr_valid      (),
    .egr_ready      (1'b0),
    .egr_last       (),
    .egr_data       (),
    .egr_tag        (),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  irc_scan_shifter #(.CHAINS(CHAINS)) shifter (
    .clock    (shift_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
