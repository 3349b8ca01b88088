// ============================================================================
// irc_slice_blackbox.sv  --  slice stand-in for the top's scan shift
// ============================================================================
module irc_slice (
  input  logic         core_clk,
  input  logic         rst,
  input  logic         bcast_valid,
  input  logic         bcast_first,
  input  logic         bcast_last,
  input  logic [127:0] bcast_data,
  input  logic [32:0]  bcast_header,
  input  logic         bcast_hold,
  output logic [1:0]   cred_free,
  output logic         cred_paired,
  output logic         res_pending,
  input  logic         res_pop,
  output logic         res_valid,
  output logic         res_last,
  output logic [127:0] res_data,
  output logic [16:0]  res_tag,
  input  logic [15:0]  cfg_diag_load,
  input  logic [15:0]  cfg_sketch_scale,
  output logic         evt_result,
  output logic         evt_floor,
  output logic [1:0]   evt_age_drop,
  output logic [1:0]   evt_order_drop,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // The top's chains do not pass through the slices, so every output rests low.
  assign cred_free      = '0;
  assign cred_paired    = 1'b0;
  assign res_pending    = 1'b0;
  assign res_valid      = 1'b0;
  assign res_last       = 1'b0;
  assign res_data       = '0;
  assign res_tag        = '0;
  assign evt_result     = 1'b0;
  assign evt_floor      = 1'b0;
  assign evt_age_drop   = '0;
  assign evt_order_drop = '0;
  assign scan_out       = '0;

endmodule
