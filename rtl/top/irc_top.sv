// ============================================================================
// irc_top.sv  --  Farmington-IRC top level
// ============================================================================
module irc_top
  import irc_pkg::*;
(
  input  logic         core_clk,
  input  logic         ctl_clk,
  input  logic         link_clk,
  input  logic         core_rst_n,
  input  logic         ctl_rst_n,
  input  logic         link_rst_n,

  // ingress
  input  logic [255:0] s_axis_tdata,
  input  logic [32:0]  s_axis_tuser,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  // control
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  // egress
  output logic         egr_valid,
  input  logic         egr_ready,
  output logic         egr_last,
  output logic [127:0] egr_data,
  output logic [19:0]  egr_tag,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic core_rst;
  logic ctl_rst;
  logic link_rst;
  logic slice_rst;

  irc_reset_ctrl u_reset_ctrl (
    .core_clk   (core_clk),
    .ctl_clk    (ctl_clk),
    .link_clk   (link_clk),
    .core_rst_n (core_rst_n),
    .ctl_rst_n  (ctl_rst_n),
    .link_rst_n (link_rst_n),
    .test_mode  (test_mode),
    .core_rst   (core_rst),
    .ctl_rst    (ctl_rst),
    .link_rst   (link_rst),
    .slice_rst  (slice_rst)
  );

  // ==========================================================================
  // Slice-side signals, indexed by slice number
  // ==========================================================================
  logic                 slice_bcast_valid   [8];
  logic                 column_bcast_first  [4];
  logic                 column_bcast_last   [4];
  logic [127:0]         column_bcast_data   [4];
  logic [HDR_W-1:0]     column_bcast_header [4];
  logic                 column_bcast_hold   [4];

  logic [1:0]           slice_cred_free     [8];
  logic                 slice_cred_paired   [8];
  logic [7:0]           slice_res_pending;
  logic [7:0]           slice_res_pop;
  logic [7:0]           slice_res_valid;
  logic [7:0]           slice_res_last;
  logic [7:0][127:0]    slice_res_data;
  logic [7:0][16:0]     slice_res_tag;
  logic                 slice_evt_result    [8];
  logic                 slice_evt_floor     [8];
  logic [1:0]           slice_evt_age_drop  [8];
  logic [1:0]           slice_evt_order_drop[8];

  // ==========================================================================
  // Register file and configuration staging
  // ==========================================================================
  logic [15:0]      ctl_diag_load;
  logic [15:0]      ctl_sketch_scale;
  logic [63:0]      ctl_carrier_map;
  logic             ctl_counter_clear;
  logic [15:0]      diag_load;
  logic [15:0]      sketch_scale;
  logic [63:0]      carrier_map;

  logic [31:0]      count_malformed;
  logic [31:0]      count_unmapped;
  logic [7:0][31:0] count_results;
  logic [7:0][31:0] count_floored;
  logic [7:0][31:0] count_age_drop;
  logic [7:0][31:0] count_order_drop;

  irc_regfile u_regfile (
    .clk              (ctl_clk),
    .rst              (ctl_rst),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .diag_load        (ctl_diag_load),
    .sketch_scale     (ctl_sketch_scale),
    .carrier_map      (ctl_carrier_map),
    .counter_clear    (ctl_counter_clear),
    .count_malformed  (count_malformed),
    .count_unmapped   (count_unmapped),
    .count_results    (count_results),
    .count_floored    (count_floored),
    .count_age_drop   (count_age_drop),
    .count_order_drop (count_order_drop)
  );

  irc_config_stage u_config_stage (
    .clk              (core_clk),
    .ctl_diag_load    (ctl_diag_load),
    .ctl_sketch_scale (ctl_sketch_scale),
    .ctl_carrier_map  (ctl_carrier_map),
    .diag_load        (diag_load),
    .sketch_scale     (sketch_scale),
    .carrier_map      (carrier_map)
  );

  // ==========================================================================
  // Ingress FIFO and header decode
  // ==========================================================================
  logic             head_valid;
  logic [255:0]     head_data;
  logic [HDR_W-1:0] head_user;
  logic             head_last;
  logic             next_valid;
  logic             next_last;
  logic             head_pop;
  logic             decode_in_record;

  logic [15:0]      decode_cred_free;
  logic [7:0]       decode_cred_paired;
  logic             evt_malformed;
  logic             evt_unmapped;

  irc_ingress_fifo u_ingress_fifo (
    .link_clk      (link_clk),
    .core_clk      (core_clk),
    .link_rst_n    (link_rst_n),
    .core_rst_n    (core_rst_n),
    .link_rst      (link_rst),
    .core_rst      (core_rst),
    .test_mode     (test_mode),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .read_hold     (decode_in_record),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_user     (head_user),
    .head_last     (head_last),
    .next_valid    (next_valid),
    .next_last     (next_last),
    .pop           (head_pop)
  );

  // bus into the first column
  logic [7:0]       bus_valid    [5];
  logic             bus_first    [5];
  logic             bus_last     [5];
  logic [127:0]     bus_data     [5];
  logic [HDR_W-1:0] bus_header   [5];
  logic             bus_hold     [5];

  irc_header_decode u_header_decode (
    .clk           (core_clk),
    .rst           (core_rst),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_user     (head_user),
    .head_last     (head_last),
    .next_valid    (next_valid),
    .next_last     (next_last),
    .pop           (head_pop),
    .in_record     (decode_in_record),
    .carrier_map   (carrier_map),
    .cred_free     (decode_cred_free),
    .cred_paired   (decode_cred_paired),
    .bus_valid     (bus_valid[0]),
    .bus_first     (bus_first[0]),
    .bus_last      (bus_last[0]),
    .bus_data      (bus_data[0]),
    .bus_header    (bus_header[0]),
    .hold          (bus_hold[0]),
    .evt_malformed (evt_malformed),
    .evt_unmapped  (evt_unmapped)
  );

  // ==========================================================================
  // Broadcast and credit stages
  // ==========================================================================
  // Column c serves u_slice<c> (north) and u_slice<c+4> (south). The
  // broadcast runs west to east, credits return east to west.
  logic [15:0] credit_free   [5];
  logic [7:0]  credit_paired [5];

  assign credit_free[4]   = '0;
  assign credit_paired[4] = '0;

  for (genvar c = 0; c < 4; c++) begin : g_column
    logic north_valid;
    logic south_valid;

    irc_bcast_stage #(.COLUMN(c)) u_bcast_stage (
      .clk         (core_clk),
      .rst         (core_rst),
      .in_valid    (bus_valid[c]),
      .in_first    (bus_first[c]),
      .in_last     (bus_last[c]),
      .in_data     (bus_data[c]),
      .in_header   (bus_header[c]),
      .in_hold     (bus_hold[c]),
      .out_valid   (bus_valid[c+1]),
      .out_first   (bus_first[c+1]),
      .out_last    (bus_last[c+1]),
      .out_data    (bus_data[c+1]),
      .out_header  (bus_header[c+1]),
      .out_hold    (bus_hold[c+1]),
      .north_valid (north_valid),
      .south_valid (south_valid)
    );

    assign slice_bcast_valid[c]   = north_valid;
    assign slice_bcast_valid[c+4] = south_valid;
    assign column_bcast_first[c]  = bus_first[c+1];
    assign column_bcast_last[c]   = bus_last[c+1];
    assign column_bcast_data[c]   = bus_data[c+1];
    assign column_bcast_header[c] = bus_header[c+1];
    assign column_bcast_hold[c]   = bus_hold[c+1];

    irc_credit_stage #(.COLUMN(c)) u_credit_stage (
      .clk          (core_clk),
      .rst          (core_rst),
      .in_free      (credit_free[c+1]),
      .in_paired    (credit_paired[c+1]),
      .north_free   (slice_cred_free[c]),
      .north_paired (slice_cred_paired[c]),
      .south_free   (slice_cred_free[c+4]),
      .south_paired (slice_cred_paired[c+4]),
      .out_free     (credit_free[c]),
      .out_paired   (credit_paired[c])
    );
  end

  assign decode_cred_free   = credit_free[0];
  assign decode_cred_paired = credit_paired[0];

  // ==========================================================================
  // Result collector and egress
  // ==========================================================================
  irc_result_path u_result_path (
    .clk         (core_clk),
    .rst         (core_rst),
    .res_pending (slice_res_pending),
    .res_pop     (slice_res_pop),
    .res_valid   (slice_res_valid),
    .res_last    (slice_res_last),
    .res_data    (slice_res_data),
    .res_tag     (slice_res_tag),
    .egr_ready   (egr_ready),
    .egr_valid   (egr_valid),
    .egr_last    (egr_last),
    .egr_data    (egr_data),
    .egr_tag     (egr_tag)
  );

  // ==========================================================================
  // Event counters
  // ==========================================================================
  logic [7:0]  evt_result_bits;
  logic [7:0]  evt_floor_bits;
  logic [15:0] evt_age_bits;
  logic [15:0] evt_order_bits;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      evt_result_bits[s]       = slice_evt_result[s];
      evt_floor_bits[s]        = slice_evt_floor[s];
      evt_age_bits[2*s +: 2]   = slice_evt_age_drop[s];
      evt_order_bits[2*s +: 2] = slice_evt_order_drop[s];
    end
  end

  irc_event_counters u_event_counters (
    .clk              (core_clk),
    .rst              (core_rst),
    .ctl_clear        (ctl_counter_clear),
    .evt_malformed    (evt_malformed),
    .evt_unmapped     (evt_unmapped),
    .evt_result       (evt_result_bits),
    .evt_floor        (evt_floor_bits),
    .evt_age_drop     (evt_age_bits),
    .evt_order_drop   (evt_order_bits),
    .count_malformed  (count_malformed),
    .count_unmapped   (count_unmapped),
    .count_results    (count_results),
    .count_floored    (count_floored),
    .count_age_drop   (count_age_drop),
    .count_order_drop (count_order_drop)
  );

  // ==========================================================================
  // Slices
  // ==========================================================================
  irc_slice u_slice0 (
    .core_clk         (core_clk),
    .rst              (slice_rst),
    .bcast_valid      (slice_bcast_valid[0]),
    .bcast_first      (column_bcast_first[0]),
    .bcast_last       (column_bcast_last[0]),
    .bcast_data       (column_bcast_data[0]),
    .bcast_header     (column_bcast_header[0]),
    .bcast_hold       (column_bcast_hold[0]),
    .cred_free        (slice_cred_free[0]),
    .cred_paired      (slice_cred_paired[0]),
    .res_pending      (slice_res_pending[0]),
    .res_pop          (slice_res_pop[0]),
    .res_valid        (slice_res_valid[0]),
    .res_last         (slice_res_last[0]),
    .res_data         (slice_res_data[0]),
    .res_tag          (slice_res_tag[0]),
    .cfg_diag_load    (diag_load),
    .cfg_sketch_scale (sketch_scale),
    .evt_result       (slice_evt_result[0]),
    .evt_floor        (slice_evt_floor[0]),
    .evt_age_drop     (slice_evt_age_drop[0]),
    .evt_order_drop   (slice_evt_order_drop[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (4'd0),
    .scan_out         ()
  );

  irc_slice u_slice1 (
    .core_clk         (core_clk),
    .rst              (slice_rst),
    .bcast_valid      (slice_bcast_valid[1]),
    .bcast_first      (column_bcast_first[1]),
    .bcast_last       (column_bcast_last[1]),
    .bcast_data       (column_bcast_data[1]),
    .bcast_header     (column_bcast_header[1]),
    .bcast_hold       (column_bcast_hold[1]),
    .cred_free        (slice_cred_free[1]),
    .cred_paired      (slice_cred_paired[1]),
    .res_pending      (slice_res_pending[1]),
    .res_pop          (slice_res_pop[1]),
    .res_valid        (slice_res_valid[1]),
    .res_last         (slice_res_last[1]),
    .res_data         (slice_res_data[1]),
    .res_tag          (slice_res_tag[1]),
    .cfg_diag_load    (diag_load),
    .cfg_sketch_scale (sketch_scale),
    .evt_result       (slice_evt_result[1]),
    .evt_floor        (slice_evt_floor[1]),
    .evt_age_drop     (slice_evt_age_drop[1]),
    .evt_order_drop   (slice_evt_order_drop[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (4'd0),
    .scan_out         ()
  );

  irc_slice u_slice2 (
    .core_clk         (core_clk),
    .rst              (slice_rst),
    .bcast_valid      (slice_bcast_valid[2]),
    .bcast_first      (column_bcast_first[2]),
    .bcast_last       (column_bcast_last[2]),
    .bcast_data       (column_bcast_data[2]),
    .bcast_header     (column_bcast_header[2]),
    .bcast_hold       (column_bcast_hold[2]),
    .cred_free        (slice_cred_free[2]),
    .cred_paired      (slice_cred_paired[2]),
    .res_pending      (slice_res_pending[2]),
    .res_pop          (slice_res_pop[2]),
    .res_valid        (slice_res_valid[2]),
    .res_last         (slice_res_last[2]),
    .res_data         (slice_res_data[2]),
    .res_tag          (slice_res_tag[2]),
    .cfg_diag_load    (diag_load),
    .cfg_sketch_scale (sketch_scale),
    .evt_result       (slice_evt_result[2]),
    .evt_floor        (slice_evt_floor[2]),
    .evt_age_drop     (slice_evt_age_drop[2]),
    .evt_order_drop   (slice_evt_order_drop[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (4'd0),
    .scan_out         ()
  );

  irc_slice u_slice3 (
    .core_clk         (core_clk),
    .rst              (slice_rst),
    .bcast_valid      (slice_bcast_valid[3]),
    .bcast_first      (column_bcast_first[3]),
    .bcast_last       (column_bcast_last[3]),
    .bcast_data       (column_bcast_data[3]),
    .bcast_header     (column_bcast_header[3]),
    .bcast_hold       (column_bcast_hold[3]),
    .cred_free        (slice_cred_free[3]),
    .cred_paired      (slice_cred_paired[3]),
    .res_pending      (slice_res_pending[3]),
    .res_pop          (slice_res_pop[3]),
    .res_valid        (slice_res_valid[3]),
    .res_last         (slice_res_last[3]),
    .res_data         (slice_res_data[3]),
    .res_tag          (slice_res_tag[3]),
    .cfg_diag_load    (diag_load),
    .cfg_sketch_scale (sketch_scale),
    .evt_result       (slice_evt_result[3]),
    .evt_floor        (slice_evt_floor[3]),
    .evt_age_drop     (slice_evt_age_drop[3]),
    .evt_order_drop   (slice_evt_order_drop[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (4'd0),
    .scan_out         ()
  );

  irc_slice u_slice4 (
    .core_clk         (core_clk),
    .rst              (slice_rst),
    .bcast_valid      (slice_bcast_valid[4]),
    .bcast_first      (column_bcast_first[0]),
    .bcast_last       (column_bcast_last[0]),
    .bcast_data       (column_bcast_data[0]),
    .bcast_header     (column_bcast_header[0]),
    .bcast_hold       (column_bcast_hold[0]),
    .cred_free        (slice_cred_free[4]),
    .cred_paired      (slice_cred_paired[4]),
    .res_pending      (slice_res_pending[4]),
    .res_pop          (slice_res_pop[4]),
    .res_valid        (slice_res_valid[4]),
    .res_last         (slice_res_last[4]),
    .res_data         (slice_res_data[4]),
    .res_tag          (slice_res_tag[4]),
    .cfg_diag_load    (diag_load),
    .cfg_sketch_scale (sketch_scale),
    .evt_result       (slice_evt_result[4]),
    .evt_floor        (slice_evt_floor[4]),
    .evt_age_drop     (slice_evt_age_drop[4]),
    .evt_order_drop   (slice_evt_order_drop[4]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (4'd0),
    .scan_out         ()
  );

  irc_slice u_slice5 (
    .core_clk         (core_clk),
    .rst              (slice_rst),
    .bcast_valid      (slice_bcast_valid[5]),
    .bcast_first      (column_bcast_first[1]),
    .bcast_last       (column_bcast_last[1]),
    .bcast_data       (column_bcast_data[1]),
    .bcast_header     (column_bcast_header[1]),
    .bcast_hold       (column_bcast_hold[1]),
    .cred_free        (slice_cred_free[5]),
    .cred_paired      (slice_cred_paired[5]),
    .res_pending      (slice_res_pending[5]),
    .res_pop          (slice_res_pop[5]),
    .res_valid        (slice_res_valid[5]),
    .res_last         (slice_res_last[5]),
    .res_data         (slice_res_data[5]),
    .res_tag          (slice_res_tag[5]),
    .cfg_diag_load    (diag_load),
    .cfg_sketch_scale (sketch_scale),
    .evt_result       (slice_evt_result[5]),
    .evt_floor        (slice_evt_floor[5]),
    .evt_age_drop     (slice_evt_age_drop[5]),
    .evt_order_drop   (slice_evt_order_drop[5]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (4'd0),
    .scan_out         ()
  );

  irc_slice u_slice6 (
    .core_clk         (core_clk),
    .rst              (slice_rst),
    .bcast_valid      (slice_bcast_valid[6]),
    .bcast_first      (column_bcast_first[2]),
    .bcast_last       (column_bcast_last[2]),
    .bcast_data       (column_bcast_data[2]),
    .bcast_header     (column_bcast_header[2]),
    .bcast_hold       (column_bcast_hold[2]),
    .cred_free        (slice_cred_free[6]),
    .cred_paired      (slice_cred_paired[6]),
    .res_pending      (slice_res_pending[6]),
    .res_pop          (slice_res_pop[6]),
    .res_valid        (slice_res_valid[6]),
    .res_last         (slice_res_last[6]),
    .res_data         (slice_res_data[6]),
    .res_tag          (slice_res_tag[6]),
    .cfg_diag_load    (diag_load),
    .cfg_sketch_scale (sketch_scale),
    .evt_result       (slice_evt_result[6]),
    .evt_floor        (slice_evt_floor[6]),
    .evt_age_drop     (slice_evt_age_drop[6]),
    .evt_order_drop   (slice_evt_order_drop[6]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (4'd0),
    .scan_out         ()
  );

  irc_slice u_slice7 (
    .core_clk         (core_clk),
    .rst              (slice_rst),
    .bcast_valid      (slice_bcast_valid[7]),
    .bcast_first      (column_bcast_first[3]),
    .bcast_last       (column_bcast_last[3]),
    .bcast_data       (column_bcast_data[3]),
    .bcast_header     (column_bcast_header[3]),
    .bcast_hold       (column_bcast_hold[3]),
    .cred_free        (slice_cred_free[7]),
    .cred_paired      (slice_cred_paired[7]),
    .res_pending      (slice_res_pending[7]),
    .res_pop          (slice_res_pop[7]),
    .res_valid        (slice_res_valid[7]),
    .res_last         (slice_res_last[7]),
    .res_data         (slice_res_data[7]),
    .res_tag          (slice_res_tag[7]),
    .cfg_diag_load    (diag_load),
    .cfg_sketch_scale (sketch_scale),
    .evt_result       (slice_evt_result[7]),
    .evt_floor        (slice_evt_floor[7]),
    .evt_age_drop     (slice_evt_age_drop[7]),
    .evt_order_drop   (slice_evt_order_drop[7]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (4'd0),
    .scan_out         ()
  );

  // ==========================================================================
  // Scan
  // ==========================================================================
  assign scan_out = '0;

endmodule
