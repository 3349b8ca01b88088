// ============================================================================
// irc_slice_scan_tb.sv  --  scan shift through the slice's chains
// ============================================================================
`timescale 1ns/10ps
module irc_slice_scan_tb;

  localparam int CHAINS = 4;

  logic              core_clk;
  logic              scan_en   = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  irc_slice dut (
    .core_clk         (core_clk),
    .rst              (1'b1),
    .bcast_valid      (1'b0),
    .bcast_first      (1'b0),
    .bcast_last       (1'b0),
    .bcast_data       (128'd0),
    .bcast_header     (33'd0),
    .bcast_hold       (1'b0),
    .cred_free        (),
    .cred_paired      (),
    .res_pending      (),
    .res_pop          (1'b0),
    .res_valid        (),
    .res_last         (),
    .res_data         (),
    .res_tag          (),
    .cfg_diag_load    (16'd0),
    .cfg_sketch_scale (16'd0),
    .evt_result       (),
    .evt_floor        (),
    .evt_age_drop     (),
    .evt_order_drop   (),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  irc_scan_shifter #(.CHAINS(CHAINS)) shifter (
    .clock    (core_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
