// ============================================================================
// irc_result_path.sv  --  result collector, arbiter and egress
// ============================================================================
module irc_result_path
  import irc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // slices, by slice number
  input  logic [7:0]           res_pending,
  output logic [7:0]           res_pop,
  input  logic [7:0]           res_valid,
  input  logic [7:0]           res_last,
  input  logic [7:0][127:0]    res_data,
  input  logic [7:0][16:0]     res_tag,

  // egress pins
  input  logic                 egr_ready,
  output logic                 egr_valid,
  output logic                 egr_last,
  output logic [127:0]         egr_data,
  output logic [EGR_TAG_W-1:0] egr_tag
);

  // Eight beats of a result, the longest round trip (column 0) of ten
  // cycles and two cycles from a FIFO write to its read.
  localparam int FIFO_DEPTH = 20;
  localparam int BEAT_W     = 1 + 128 + EGR_TAG_W;

  // ==========================================================================
  // Collector stages, one per column
  // ==========================================================================
  logic                 chain_valid   [5];
  logic                 chain_last    [5];
  logic [127:0]         chain_data    [5];
  logic [EGR_TAG_W-1:0] chain_tag     [5];
  logic [7:0]           chain_pending [5];
  logic [7:0]           chain_pop     [5];

  assign chain_valid[0]   = 1'b0;
  assign chain_last[0]    = 1'b0;
  assign chain_data[0]    = '0;
  assign chain_tag[0]     = '0;
  assign chain_pending[0] = '0;

  for (genvar c = 0; c < 4; c++) begin : g_column
    irc_collector_stage #(.COLUMN(c)) u_collector_stage (
      .clk           (clk),
      .rst           (rst),
      .in_valid      (chain_valid[c]),
      .in_last       (chain_last[c]),
      .in_data       (chain_data[c]),
      .in_tag        (chain_tag[c]),
      .in_pending    (chain_pending[c]),
      .out_valid     (chain_valid[c+1]),
      .out_last      (chain_last[c+1]),
      .out_data      (chain_data[c+1]),
      .out_tag       (chain_tag[c+1]),
      .out_pending   (chain_pending[c+1]),
      .in_pop        (chain_pop[c+1]),
      .out_pop       (chain_pop[c]),
      .north_pop     (res_pop[c]),
      .north_pending (res_pending[c]),
      .north_valid   (res_valid[c]),
      .north_last    (res_last[c]),
      .north_data    (res_data[c]),
      .north_tag     (res_tag[c]),
      .south_pop     (res_pop[c+4]),
      .south_pending (res_pending[c+4]),
      .south_valid   (res_valid[c+4]),
      .south_last    (res_last[c+4]),
      .south_data    (res_data[c+4]),
      .south_tag     (res_tag[c+4])
    );
  end

  // ==========================================================================
  // Arbiter and output FIFO
  // ==========================================================================
  logic                 fifo_read;
  logic                 fifo_valid;
  logic                 fifo_last;
  logic [127:0]         fifo_data;
  logic [EGR_TAG_W-1:0] fifo_tag;

  irc_egress_arbiter #(.FIFO_DEPTH(FIFO_DEPTH)) u_egress_arbiter (
    .clk       (clk),
    .rst       (rst),
    .pending   (chain_pending[4]),
    .fifo_read (fifo_read),
    .pop       (chain_pop[4])
  );

  irc_egress_fifo #(.DEPTH(FIFO_DEPTH)) u_egress_fifo (
    .clk        (clk),
    .rst        (rst),
    .write      (chain_valid[4]),
    .write_last (chain_last[4]),
    .write_data (chain_data[4]),
    .write_tag  (chain_tag[4]),
    .read       (fifo_read),
    .head_valid (fifo_valid),
    .head_last  (fifo_last),
    .head_data  (fifo_data),
    .head_tag   (fifo_tag)
  );

  // ==========================================================================
  // Skid buffer and east-edge registers
  // ==========================================================================
  logic              skid_space;
  logic              skid_valid;
  logic [BEAT_W-1:0] skid_head;
  logic              out_load;

  assign fifo_read = fifo_valid & skid_space;

  irc_skid_buffer #(.WIDTH(BEAT_W)) u_skid_buffer (
    .clk        (clk),
    .rst        (rst),
    .space      (skid_space),
    .push       (fifo_read),
    .push_data  ({fifo_last, fifo_tag, fifo_data}),
    .head_valid (skid_valid),
    .head_data  (skid_head),
    .pop        (out_load & skid_valid)
  );

  irc_egress_out u_egress_out (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (skid_valid),
    .in_last   (skid_head[BEAT_W-1]),
    .in_data   (skid_head[127:0]),
    .in_tag    (skid_head[128 +: EGR_TAG_W]),
    .load      (out_load),
    .egr_ready (egr_ready),
    .egr_valid (egr_valid),
    .egr_last  (egr_last),
    .egr_data  (egr_data),
    .egr_tag   (egr_tag)
  );

endmodule
