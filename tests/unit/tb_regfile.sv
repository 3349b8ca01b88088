// ============================================================================
// tb_regfile.sv  --  register map, responses and event counters
// ============================================================================
`timescale 1ps / 1ps

module tb_regfile;

  // ctl_clk rises on every second core_clk rising edge
  localparam int CORE_HALF = 581;

  logic             core_clk = 1'b0;
  logic             ctl_clk  = 1'b0;
  logic             core_rst = 1'b1;
  logic             ctl_rst  = 1'b1;

  logic [11:0]      awaddr  = '0;
  logic             awvalid = 1'b0;
  logic             awready;
  logic [31:0]      wdata   = '0;
  logic [3:0]       wstrb   = '0;
  logic             wvalid  = 1'b0;
  logic             wready;
  logic [1:0]       bresp;
  logic             bvalid;
  logic             bready  = 1'b0;
  logic [11:0]      araddr  = '0;
  logic             arvalid = 1'b0;
  logic             arready;
  logic [31:0]      rdata;
  logic [1:0]       rresp;
  logic             rvalid;
  logic             rready  = 1'b0;

  logic [15:0]      diag_load;
  logic [15:0]      sketch_scale;
  logic [63:0]      carrier_map;
  logic             counter_clear;
  logic [15:0]      core_diag_load;
  logic [15:0]      core_sketch_scale;
  logic [63:0]      core_carrier_map;

  logic             evt_malformed  = 1'b0;
  logic             evt_unmapped   = 1'b0;
  logic [7:0]       evt_result     = '0;
  logic [7:0]       evt_floor      = '0;
  logic [15:0]      evt_age_drop   = '0;
  logic [15:0]      evt_order_drop = '0;

  logic [31:0]      count_malformed;
  logic [31:0]      count_unmapped;
  logic [7:0][31:0] count_results;
  logic [7:0][31:0] count_floored;
  logic [7:0][31:0] count_age_drop;
  logic [7:0][31:0] count_order_drop;

  int               errors = 0;
  int               checks = 0;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  always #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #(CORE_HALF);
    forever begin
      ctl_clk = ~ctl_clk;
      #(2 * CORE_HALF);
    end
  end

  irc_regfile u_dut (
    .clk              (ctl_clk),
    .rst              (ctl_rst),
    .s_axil_awaddr    (awaddr),
    .s_axil_awvalid   (awvalid),
    .s_axil_awready   (awready),
    .s_axil_wdata     (wdata),
    .s_axil_wstrb     (wstrb),
    .s_axil_wvalid    (wvalid),
    .s_axil_wready    (wready),
    .s_axil_bresp     (bresp),
    .s_axil_bvalid    (bvalid),
    .s_axil_bready    (bready),
    .s_axil_araddr    (araddr),
    .s_axil_arvalid   (arvalid),
    .s_axil_arready   (arready),
    .s_axil_rdata     (rdata),
    .s_axil_rresp     (rresp),
    .s_axil_rvalid    (rvalid),
    .s_axil_rready    (rready),
    .diag_load        (diag_load),
    .sketch_scale     (sketch_scale),
    .carrier_map      (carrier_map),
    .counter_clear    (counter_clear),
    .count_malformed  (count_malformed),
    .count_unmapped   (count_unmapped),
    .count_results    (count_results),
    .count_floored    (count_floored),
    .count_age_drop   (count_age_drop),
    .count_order_drop (count_order_drop)
  );

  irc_event_counters u_counters (
    .clk              (core_clk),
    .rst              (core_rst),
    .ctl_clear        (counter_clear),
    .evt_malformed    (evt_malformed),
    .evt_unmapped     (evt_unmapped),
    .evt_result       (evt_result),
    .evt_floor        (evt_floor),
    .evt_age_drop     (evt_age_drop),
    .evt_order_drop   (evt_order_drop),
    .count_malformed  (count_malformed),
    .count_unmapped   (count_unmapped),
    .count_results    (count_results),
    .count_floored    (count_floored),
    .count_age_drop   (count_age_drop),
    .count_order_drop (count_order_drop)
  );

  irc_config_stage u_config_stage (
    .clk              (core_clk),
    .ctl_diag_load    (diag_load),
    .ctl_sketch_scale (sketch_scale),
    .ctl_carrier_map  (carrier_map),
    .diag_load        (core_diag_load),
    .sketch_scale     (core_sketch_scale),
    .carrier_map      (core_carrier_map)
  );

  // ==========================================================================
  // Bus tasks
  // ==========================================================================
  task automatic expect_equal(string what, logic [31:0] got, logic [31:0] want);
    checks++;
    if (got !== want) begin
      $error("%s: got %h, expected %h", what, got, want);
      errors++;
    end
  endtask

  // address and data in either order, with gaps
  task automatic write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, logic [1:0] resp);
    int order;
    order = $urandom_range(2, 0);
    fork
      begin
        if (order == 1) repeat ($urandom_range(3, 1)) @(posedge ctl_clk);
        awaddr  <= addr;
        awvalid <= 1'b1;
        @(posedge ctl_clk iff awready);
        awvalid <= 1'b0;
      end
      begin
        if (order == 2) repeat ($urandom_range(3, 1)) @(posedge ctl_clk);
        wdata  <= data;
        wstrb  <= strb;
        wvalid <= 1'b1;
        @(posedge ctl_clk iff wready);
        wvalid <= 1'b0;
      end
    join
    repeat ($urandom_range(2, 0)) @(posedge ctl_clk);
    bready <= 1'b1;
    @(posedge ctl_clk iff bvalid);
    bready <= 1'b0;
    expect_equal($sformatf("write %h response", addr), 32'(bresp), 32'(resp));
  endtask

  task automatic read(logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    araddr  <= addr;
    arvalid <= 1'b1;
    @(posedge ctl_clk iff arready);
    arvalid <= 1'b0;
    rready  <= 1'b1;
    @(posedge ctl_clk iff rvalid);
    rready  <= 1'b0;
    data = rdata;
    resp = rresp;
  endtask

  task automatic check_read(logic [11:0] addr, logic [31:0] want, logic [1:0] want_resp);
    logic [31:0] data;
    logic [1:0]  resp;
    read(addr, data, resp);
    expect_equal($sformatf("read %h", addr), data, want);
    expect_equal($sformatf("read %h response", addr), 32'(resp), 32'(want_resp));
  endtask

  // ==========================================================================
  // Event pulses on consecutive core_clk cycles
  // ==========================================================================
  int expected_results [8];
  int expected_floored [8];
  int expected_age [8];
  int expected_order [8];
  int expected_malformed;
  int expected_unmapped;

  task automatic drive_events(int cycles);
    for (int n = 0; n < cycles; n++) begin
      @(posedge core_clk);
      evt_malformed  <= 1'b1;
      evt_unmapped   <= n % 3 == 0;
      for (int s = 0; s < 8; s++) begin
        evt_result[s]         <= n % (s + 1) == 0;
        evt_floor[s]          <= n % (s + 2) == 0;
        evt_age_drop[2*s]     <= n % 2 == 0;
        evt_age_drop[2*s+1]   <= n % (s + 1) == 0;
        evt_order_drop[2*s]   <= 1'b1;
        evt_order_drop[2*s+1] <= n % 4 == s % 4;
        expected_results[s] += (n % (s + 1) == 0);
        expected_floored[s] += (n % (s + 2) == 0);
        expected_age[s]     += (n % 2 == 0) + (n % (s + 1) == 0);
        expected_order[s]   += 1 + (n % 4 == s % 4);
      end
      expected_malformed += 1;
      expected_unmapped  += (n % 3 == 0);
    end
    @(posedge core_clk);
    evt_malformed  <= 1'b0;
    evt_unmapped   <= 1'b0;
    evt_result     <= '0;
    evt_floor      <= '0;
    evt_age_drop   <= '0;
    evt_order_drop <= '0;
    repeat (4) @(posedge core_clk);
  endtask

  task automatic check_counters();
    check_read(12'h040, 32'(expected_malformed), OKAY);
    check_read(12'h044, 32'(expected_unmapped), OKAY);
    for (int s = 0; s < 8; s++) begin
      check_read(12'h100 + 12'(16 * s), 32'(expected_results[s]), OKAY);
      check_read(12'h104 + 12'(16 * s), 32'(expected_floored[s]), OKAY);
      check_read(12'h108 + 12'(16 * s), 32'(expected_age[s]), OKAY);
      check_read(12'h10C + 12'(16 * s), 32'(expected_order[s]), OKAY);
    end
  endtask

  task automatic clear_expected();
    expected_malformed = 0;
    expected_unmapped  = 0;
    for (int s = 0; s < 8; s++) begin
      expected_results[s] = 0;
      expected_floored[s] = 0;
      expected_age[s]     = 0;
      expected_order[s]   = 0;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    logic [31:0] data;
    logic [1:0]  resp;

    clear_expected();
    repeat (20) @(posedge core_clk);
    core_rst <= 1'b0;
    @(posedge ctl_clk);
    ctl_rst <= 1'b0;
    @(posedge ctl_clk);

    // reset values
    check_read(12'h000, 32'h4952_4331, OKAY);
    check_read(12'h004, 32'h0001_0000, OKAY);
    check_read(12'h010, 32'h0000_0000, OKAY);
    check_read(12'h014, 32'h0000_1000, OKAY);
    check_read(12'h020, 32'hFEDC_BA98, OKAY);
    check_read(12'h024, 32'h0000_0000, OKAY);
    check_read(12'h030, 32'h0000_0000, OKAY);
    check_counters();

    // read-write registers, whole and by byte
    write(12'h010, 32'hDEAD_8123, 4'b1111, OKAY);
    check_read(12'h010, 32'h0000_8123, OKAY);
    write(12'h010, 32'h0000_45FF, 4'b0010, OKAY);
    check_read(12'h010, 32'h0000_4523, OKAY);
    write(12'h014, 32'h0000_2A00, 4'b0001, OKAY);
    check_read(12'h014, 32'h0000_1000, OKAY);
    write(12'h014, 32'h0000_2A00, 4'b0011, OKAY);
    check_read(12'h014, 32'h0000_2A00, OKAY);
    write(12'h020, 32'h0123_4567, 4'b0101, OKAY);
    check_read(12'h020, 32'hFE23_BA67, OKAY);
    write(12'h024, 32'h89AB_CDEF, 4'b1010, OKAY);
    check_read(12'h024, 32'h8900_CD00, OKAY);
    write(12'h020, 32'h7654_3210, 4'b1111, OKAY);
    check_read(12'h020, 32'h7654_3210, OKAY);
    repeat (2) @(posedge core_clk);
    expect_equal("core diag_load", 32'(core_diag_load), 32'h4523);
    expect_equal("core sketch_scale", 32'(core_sketch_scale), 32'h2A00);
    expect_equal("core carrier_map low", core_carrier_map[31:0], 32'h7654_3210);
    expect_equal("core carrier_map high", core_carrier_map[63:32], 32'h8900_CD00);

    // read-only registers: SLVERR and no effect
    write(12'h000, 32'h1111_1111, 4'b1111, SLVERR);
    write(12'h004, 32'h1111_1111, 4'b1111, SLVERR);
    write(12'h040, 32'h1111_1111, 4'b1111, SLVERR);
    write(12'h044, 32'h1111_1111, 4'b1111, SLVERR);
    write(12'h100, 32'h1111_1111, 4'b1111, SLVERR);
    write(12'h17C, 32'h1111_1111, 4'b1111, SLVERR);
    check_read(12'h000, 32'h4952_4331, OKAY);
    check_read(12'h004, 32'h0001_0000, OKAY);
    check_read(12'h100, 32'h0000_0000, OKAY);
    check_read(12'h17C, 32'h0000_0000, OKAY);

    // unmapped and misaligned addresses
    for (int i = 0; i < 11; i++) begin
      logic [11:0] addr;
      case (i)
        0:       addr = 12'h008;
        1:       addr = 12'h00C;
        2:       addr = 12'h018;
        3:       addr = 12'h028;
        4:       addr = 12'h034;
        5:       addr = 12'h048;
        6:       addr = 12'h0FC;
        7:       addr = 12'h180;
        8:       addr = 12'hFFC;
        9:       addr = 12'h011;
        default: addr = 12'h102;
      endcase
      check_read(addr, 32'h0000_0000, SLVERR);
      write(addr, 32'hFFFF_FFFF, 4'b1111, SLVERR);
    end
    write(12'h012, 32'hFFFF_FFFF, 4'b1111, SLVERR);
    write(12'h021, 32'hFFFF_FFFF, 4'b1111, SLVERR);
    check_read(12'h010, 32'h0000_4523, OKAY);
    check_read(12'h020, 32'h7654_3210, OKAY);

    // counters: events on consecutive core cycles, then clear
    drive_events(300);
    check_counters();
    write(12'h030, 32'h0000_0000, 4'b1111, OKAY);
    check_counters();
    write(12'h030, 32'h0000_0001, 4'b1110, OKAY);
    check_counters();
    write(12'h030, 32'h0000_0001, 4'b0001, OKAY);
    clear_expected();
    check_counters();
    drive_events(77);
    check_counters();
    write(12'h030, 32'hFFFF_FFFF, 4'b1111, OKAY);
    clear_expected();
    check_counters();
    check_read(12'h030, 32'h0000_0000, OKAY);

    // a read on the edge that performs a write returns the old value
    @(posedge ctl_clk);
    awaddr  <= 12'h014;
    awvalid <= 1'b1;
    wdata   <= 32'h0000_0777;
    wstrb   <= 4'b1111;
    wvalid  <= 1'b1;
    @(posedge ctl_clk);
    awvalid <= 1'b0;
    wvalid  <= 1'b0;
    araddr  <= 12'h014;
    arvalid <= 1'b1;
    @(posedge ctl_clk);
    #1;
    expect_equal("write and read on one edge", 32'({bvalid, rvalid}), 32'b11);
    expect_equal("read beside the write", rdata, 32'h0000_2A00);
    arvalid <= 1'b0;
    rready  <= 1'b1;
    bready  <= 1'b1;
    @(posedge ctl_clk);
    rready <= 1'b0;
    bready <= 1'b0;
    check_read(12'h014, 32'h0000_0777, OKAY);

    // a read of another address in the same cycle as a write
    fork
      write(12'h024, 32'h1357_9BDF, 4'b1111, OKAY);
      check_read(12'h020, 32'h7654_3210, OKAY);
    join
    check_read(12'h024, 32'h1357_9BDF, OKAY);

    $display("%0d checks", checks);
    if (errors == 0) begin
      $display("PASS tb_regfile");
    end else begin
      $error("FAIL tb_regfile: %0d errors", errors);
    end
    $finish;
  end

endmodule
