// ============================================================================
// irc_xcheck_tb.sv  --  control outputs known after every reset
// ============================================================================
`timescale 1ns/1ps
module irc_xcheck_tb;

  localparam real CORE_HALF_NS  = 1.162574 / 2.0;
  localparam real LINK_HALF_NS  = 2.560 / 2.0;
  localparam real RESET_NS      = 40.0;
  localparam int  SETTLE_CYCLES = 8;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic core_clk = 1'b0;
  logic ctl_clk  = 1'b0;
  logic link_clk = 1'b0;

  // ctl_clk toggles in the same step as every rising core_clk edge, so both
  // domains sample at one instant.
  initial begin
    forever begin
      #(CORE_HALF_NS);
      core_clk = ~core_clk;
      if (core_clk) begin
        ctl_clk = ~ctl_clk;
      end
    end
  end

  initial begin
    #0.37;
    forever begin
      #(LINK_HALF_NS) link_clk = ~link_clk;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================
  logic         core_rst_n = 1'b0;
  logic         ctl_rst_n  = 1'b0;
  logic         link_rst_n = 1'b0;

  logic [255:0] s_axis_tdata  = '0;
  logic [32:0]  s_axis_tuser  = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast  = 1'b0;
  logic         s_axis_tready;

  logic [11:0]  s_axil_awaddr  = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata   = '0;
  logic [3:0]   s_axil_wstrb   = '0;
  logic         s_axil_wvalid  = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready  = 1'b1;
  logic [11:0]  s_axil_araddr  = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready  = 1'b1;

  logic         egr_valid;
  logic         egr_ready = 1'b1;
  logic         egr_last;
  logic [127:0] egr_data;
  logic [19:0]  egr_tag;

  logic [9:0]   scan_out;

  irc_top dut (
    .core_clk       (core_clk),
    .ctl_clk        (ctl_clk),
    .link_clk       (link_clk),
    .core_rst_n     (core_rst_n),
    .ctl_rst_n      (ctl_rst_n),
    .link_rst_n     (link_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .egr_valid      (egr_valid),
    .egr_ready      (egr_ready),
    .egr_last       (egr_last),
    .egr_data       (egr_data),
    .egr_tag        (egr_tag),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (10'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Slice alone
  // ==========================================================================
  // The slices inside the top are not reachable from here, so one more slice
  // stands beside the top with its ports driven by the bench.
  logic         slice_rst          = 1'b1;
  logic         slice_bcast_valid  = 1'b0;
  logic         slice_bcast_first  = 1'b0;
  logic         slice_bcast_last   = 1'b0;
  logic [127:0] slice_bcast_data   = '0;
  logic [32:0]  slice_bcast_header = '0;
  logic         slice_res_pop      = 1'b0;
  logic [1:0]   slice_cred_free;
  logic         slice_cred_paired;
  logic         slice_res_pending;
  logic         slice_res_valid;
  logic         slice_res_last;
  logic [127:0] slice_res_data;
  logic [16:0]  slice_res_tag;
  logic         slice_evt_result;
  logic         slice_evt_floor;
  logic [1:0]   slice_evt_age_drop;
  logic [1:0]   slice_evt_order_drop;
  logic [3:0]   slice_scan_out;

  irc_slice slice_alone (
    .core_clk         (core_clk),
    .rst              (slice_rst),
    .bcast_valid      (slice_bcast_valid),
    .bcast_first      (slice_bcast_first),
    .bcast_last       (slice_bcast_last),
    .bcast_data       (slice_bcast_data),
    .bcast_header     (slice_bcast_header),
    .bcast_hold       (1'b0),
    .cred_free        (slice_cred_free),
    .cred_paired      (slice_cred_paired),
    .res_pending      (slice_res_pending),
    .res_pop          (slice_res_pop),
    .res_valid        (slice_res_valid),
    .res_last         (slice_res_last),
    .res_data         (slice_res_data),
    .res_tag          (slice_res_tag),
    .cfg_diag_load    (16'h0100),
    .cfg_sketch_scale (16'h1000),
    .evt_result       (slice_evt_result),
    .evt_floor        (slice_evt_floor),
    .evt_age_drop     (slice_evt_age_drop),
    .evt_order_drop   (slice_evt_order_drop),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (4'd0),
    .scan_out         (slice_scan_out)
  );

  // ==========================================================================
  // Output checks
  // ==========================================================================
  bit  top_armed   = 0;
  bit  slice_armed = 0;
  int  samples     = 0;
  int  unknowns    = 0;

  task automatic expect_known(input string name, input logic [3:0] value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 20) begin
        $error("%s is %b at %0t", name, value, $realtime);
      end
    end
  endtask

  // Outputs are sampled while core_clk is low, clear of every core and ctl edge.
  always @(negedge core_clk) begin
    if (top_armed) begin
      samples++;
      expect_known("egr_valid", egr_valid);
      expect_known("egr_last", egr_last);
      expect_known("s_axis_tready", s_axis_tready);
      expect_known("s_axil_awready", s_axil_awready);
      expect_known("s_axil_wready", s_axil_wready);
      expect_known("s_axil_bvalid", s_axil_bvalid);
      expect_known("s_axil_bresp", s_axil_bresp);
      expect_known("s_axil_arready", s_axil_arready);
      expect_known("s_axil_rvalid", s_axil_rvalid);
      expect_known("s_axil_rresp", s_axil_rresp);
    end
    if (slice_armed) begin
      expect_known("slice res_valid", slice_res_valid);
      expect_known("slice res_last", slice_res_last);
      expect_known("slice res_pending", slice_res_pending);
      expect_known("slice cred_free", slice_cred_free);
      expect_known("slice cred_paired", slice_cred_paired);
      expect_known("slice evt_result", slice_evt_result);
      expect_known("slice evt_floor", slice_evt_floor);
      expect_known("slice evt_age_drop", slice_evt_age_drop);
      expect_known("slice evt_order_drop", slice_evt_order_drop);
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  function automatic logic [32:0] header(input bit site);
    return {16'h1111, 3'd0, 9'd5, 4'd0, site};
  endfunction

  function automatic logic [255:0] beat(input int seed);
    logic [255:0] value;
    for (int k = 0; k < 8; k++) begin
      value[32*k +: 32] = 32'h0400_0400 + 32'(seed * 8 + k);
    end
    return value;
  endfunction

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // One site record: covariance beat, then the sketch beat with tlast.
  task automatic send_record(input bit site);
    for (int part = 0; part < 2; part++) begin
      @(posedge link_clk);
      s_axis_tvalid <= 1'b1;
      s_axis_tdata  <= beat(2 * site + part);
      s_axis_tuser  <= part == 0 ? header(site) : '0;
      s_axis_tlast  <= part == 1;
      do @(posedge link_clk); while (!s_axis_tready);
      s_axis_tvalid <= 1'b0;
      s_axis_tlast  <= 1'b0;
    end
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge ctl_clk);
    s_axil_awaddr  <= address;
    s_axil_awvalid <= 1'b1;
    s_axil_wdata   <= data;
    s_axil_wstrb   <= 4'hf;
    s_axil_wvalid  <= 1'b1;
    fork
      begin
        do @(posedge ctl_clk); while (!s_axil_awready);
        s_axil_awvalid <= 1'b0;
      end
      begin
        do @(posedge ctl_clk); while (!s_axil_wready);
        s_axil_wvalid <= 1'b0;
      end
    join
    while (!s_axil_bvalid) @(posedge ctl_clk);
  endtask

  task automatic axil_read(input logic [11:0] address);
    @(posedge ctl_clk);
    s_axil_araddr  <= address;
    s_axil_arvalid <= 1'b1;
    do @(posedge ctl_clk); while (!s_axil_arready);
    s_axil_arvalid <= 1'b0;
    while (!s_axil_rvalid) @(posedge ctl_clk);
  endtask

  task automatic traffic();
    axil_write(12'h010, 32'h0000_0100);
    axil_read(12'h000);
    axil_read(12'h7f0);
    axil_write(12'h000, 32'h0);
    send_record(1'b0);
    send_record(1'b1);
  endtask

  // A reset is held for its minimum length and released clear of the clock
  // edges.
  task automatic pulse_reset(ref logic reset_n);
    @(negedge core_clk);
    reset_n = 1'b0;
    #(RESET_NS);
    @(negedge core_clk);
    reset_n = 1'b1;
  endtask

  // Slice records: four beats each, beat k carrying words 2k and 2k+1.
  task automatic send_slice_record(input bit site);
    logic [511:0] record;
    record = {beat(2 * site + 1), beat(2 * site)};
    for (int k = 0; k < 4; k++) begin
      @(posedge core_clk);
      slice_bcast_valid  <= 1'b1;
      slice_bcast_first  <= k == 0;
      slice_bcast_last   <= k == 3;
      slice_bcast_data   <= record[128*k +: 128];
      slice_bcast_header <= header(site);
    end
    @(posedge core_clk);
    slice_bcast_valid <= 1'b0;
    slice_bcast_first <= 1'b0;
    slice_bcast_last  <= 1'b0;
  endtask

  task automatic slice_result();
    for (int cycle = 0; cycle < 2000 && !slice_res_pending; cycle++) begin
      @(posedge core_clk);
    end
    if (!slice_res_pending) begin
      $error("the slice alone gave no result");
      return;
    end
    @(posedge core_clk);
    slice_res_pop <= 1'b1;
    @(posedge core_clk);
    slice_res_pop <= 1'b0;
    core_cycles(12);
  endtask

  int egress_beats = 0;
  always @(posedge core_clk) begin
    if (top_armed && egr_valid === 1'b1 && egr_ready) begin
      egress_beats++;
    end
  end

  // A handshake that never completes ends the run as a failure.
  initial begin
    #(20000.0);
    $error("XCHECK FAIL: no end after 20 us, %0d egress beats", egress_beats);
    $finish;
  end

  // +arm_at_start checks from time zero, before any reset has acted, so that
  // the check is seen to fail.
  initial begin
    if ($test$plusargs("arm_at_start")) begin
      top_armed   = 1;
      slice_armed = 1;
    end
  end

  initial begin
    // every reset at once, from X
    #(RESET_NS);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ctl_rst_n  = 1'b1;
    link_rst_n = 1'b1;
    slice_rst  = 1'b0;
    core_cycles(SETTLE_CYCLES);
    top_armed   = 1;
    slice_armed = 1;
    $display("armed at %0t ps", $time);

    fork
      traffic();
      begin
        send_slice_record(1'b0);
        send_slice_record(1'b1);
        slice_result();
      end
    join
    core_cycles(600);

    // each reset alone, in mid-traffic
    fork
      traffic();
      pulse_reset(core_rst_n);
    join
    core_cycles(600);
    // An AXI4-Lite master is reset with the port, so its access follows the
    // release.
    pulse_reset(ctl_rst_n);
    traffic();
    core_cycles(100);
    fork
      traffic();
      begin
        core_cycles(3);
        pulse_reset(link_rst_n);
      end
    join
    core_cycles(600);

    // the slice's own reset, mid-record
    fork
      send_slice_record(1'b0);
      begin
        core_cycles(2);
        @(negedge core_clk);
        slice_rst = 1'b1;
        core_cycles(4);
        @(negedge core_clk);
        slice_rst = 1'b0;
      end
    join
    core_cycles(SETTLE_CYCLES + 50);

    $display("xcheck: %0d samples, %0d unknown, %0d egress beats", samples, unknowns, egress_beats);
    if (unknowns == 0 && samples > 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL");
    end
    $finish;
  end

endmodule
