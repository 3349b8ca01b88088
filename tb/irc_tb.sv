// ============================================================================
// irc_tb.sv  --  self-checking top-level testbench of irc_top
// ============================================================================
module irc_tb;

  import irc_tb_pkg::*;

  // ==========================================================================
  // Clocks, resets and the design
  // ==========================================================================
  real    core_period_ns = CORE_PERIOD_NS;
  real    link_phase_ns  = 0.0;
  longint core_cycle     = 0;
  bit     checks_armed   = 0;

  logic core_clk   = 1'b0;
  logic ctl_clk    = 1'b0;
  logic link_clk   = 1'b0;
  logic core_rst_n = 1'b1;
  logic ctl_rst_n  = 1'b1;
  logic link_rst_n = 1'b1;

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
  logic         s_axil_bready  = 1'b0;
  logic [11:0]  s_axil_araddr  = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready  = 1'b0;

  logic         egr_valid;
  logic         egr_last;
  logic         egr_ready;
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
    .egr_last       (egr_last),
    .egr_ready      (egr_ready),
    .egr_data       (egr_data),
    .egr_tag        (egr_tag),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (10'd0),
    .scan_out       (scan_out)
  );

  // ctl_clk is derived in the same process as core_clk, so both rise in the
  // same time step and ctl-to-core paths see no simulation race.
  initial begin
    forever begin
      #(core_period_ns / 2.0);
      core_clk = 1'b1;
      ctl_clk  = ~ctl_clk;
      core_cycle++;
      #(core_period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    #(link_phase_ns);
    forever begin
      link_clk = 1'b1;
      #(LINK_PERIOD_NS / 2.0);
      link_clk = 1'b0;
      #(LINK_PERIOD_NS / 2.0);
    end
  end

  // ==========================================================================
  // Case tables
  // ==========================================================================
  logic [511:0]  case_records   [0:2*MAX_CASES-1];
  logic [31:0]   case_exponents [0:MAX_CASES-1];
  logic [1023:0] case_results   [0:NUM_SETTINGS*MAX_CASES-1];
  logic [3:0]    case_flags     [0:MAX_CASES-1];
  logic [31:0]   case_settings  [0:NUM_SETTINGS-1];
  logic [31:0]   case_counts    [0:1];
  int            num_random;
  int            num_floor;

  // ==========================================================================
  // Failure reporting
  // ==========================================================================
  int errors  = 0;
  bit verbose = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("BENCH FAIL at %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", core_cycle, message);
  endfunction

  // ==========================================================================
  // Bench state: map, settings, expectations, tallies
  // ==========================================================================
  logic [31:0] map_value [2];
  int          settings_active;
  longint      setting_done [NUM_SETTINGS];
  int          slice_setting [8];
  int          setting_seen [NUM_SETTINGS];

  expect_t     expected [int];
  int          scheduled_keys [$];
  real         slice_free [8];
  int          mandatory_open;
  int          next_seq [16];
  int          last_seq [8][16];

  longint      records_in;
  longint      records_in_carrier [16];
  longint      malformed_in;
  int          seen_results [8];
  int          seen_floored [8];
  int          seen_carrier [16];
  int          results_total;

  longint      result_cycles [8][$];
  longint      egress_beat_cycles [$];
  int          latency_first [$];
  int          latency_last [$];

  function automatic int slice_of(int carrier);
    logic [3:0] nibble;
    nibble = map_value[carrier / 8][4*(carrier % 8) +: 4];
    return int'(nibble[2:0]);
  endfunction

  function automatic void clear_tallies();
    records_in   = 0;
    malformed_in = 0;
    for (int s = 0; s < 8; s++) begin
      seen_results[s] = 0;
      seen_floored[s] = 0;
    end
    for (int c = 0; c < 16; c++) begin
      records_in_carrier[c] = 0;
      seen_carrier[c]       = 0;
    end
  endfunction

  function automatic void reset_order(int carrier);
    for (int s = 0; s < 8; s++) begin
      last_seq[s][carrier] = -1;
    end
  endfunction

  // ==========================================================================
  // Traffic planning
  // ==========================================================================
  localparam int EXPECT_NONE      = 0;
  localparam int EXPECT_OPTIONAL  = 1;
  localparam int EXPECT_MANDATORY = 2;

  ingress_t ingress_queue [$];
  ingress_t stage_queue [$];

  // ==========================================================================
  // Ingress source (link_clk)
  // ==========================================================================
  ingress_t in_record;
  bit       in_busy = 0;
  int       in_beat = 0;
  event     ingress_beat_event;

  function automatic int record_beats(ingress_t entry);
    return (entry.kind == KIND_SINGLE) ? 1 : 2;
  endfunction

  function automatic void record_accepted(ingress_t entry);
    int carrier;
    carrier = int'(entry.header[4:1]);
    if (entry.kind != KIND_RECORD) begin
      malformed_in++;
      return;
    end
    records_in++;
    records_in_carrier[carrier]++;
    if (entry.key >= 0 && expected.exists(entry.key)) begin
      expected[entry.key].done_cycle[entry.site] = core_cycle;
    end
  endfunction

  always @(posedge link_clk) begin
    if (s_axis_tvalid && s_axis_tready === 1'b1) begin
      ->ingress_beat_event;
      if (in_beat == record_beats(in_record) - 1) begin
        record_accepted(in_record);
        in_busy = 0;
      end else begin
        in_beat++;
      end
    end
    if (!s_axis_tvalid || s_axis_tready === 1'b1) begin
      if (!in_busy && ingress_queue.size() > 0 && ingress_queue[0].offer_cycle <= core_cycle) begin
        in_record = ingress_queue.pop_front();
        in_busy   = 1;
        in_beat   = 0;
      end
      if (in_busy) begin
        logic [511:0] word;
        word = case_records[2 * in_record.case_index + in_record.site];
        s_axis_tvalid <= 1'b1;
        s_axis_tdata  <= in_beat ? word[511:256] : word[255:0];
        s_axis_tuser  <= in_beat ? 33'({$urandom, $urandom}) : in_record.header;
        s_axis_tlast  <= in_beat ? (in_record.kind != KIND_NO_LAST) : (in_record.kind == KIND_SINGLE);
      end else begin
        s_axis_tvalid <= 1'b0;
        s_axis_tdata  <= {8{$urandom}};
        s_axis_tuser  <= 33'({$urandom, $urandom});
        s_axis_tlast  <= 1'($urandom);
      end
    end
  end

  // A module process sees a beat event that fired earlier in the same time
  // step, where a class method in Verilator waits for the next one, so the
  // runs wait for a beat here.
  event beat_request;
  event beat_seen;

  initial begin
    forever begin
      @(beat_request);
      @(ingress_beat_event);
      ->beat_seen;
    end
  end

  function automatic bit ingress_idle();
    return ingress_queue.size() == 0 && !in_busy;
  endfunction

  // tready low in reset
  int link_reset_edges = 0;

  always @(posedge link_clk) begin
    if (!link_rst_n || !core_rst_n) begin
      if (checks_armed && link_reset_edges >= RESET_GRACE_EDGES && s_axis_tready !== 1'b0) begin
        fail($sformatf("s_axis_tready is %b while link_rst_n=%b core_rst_n=%b",
                       s_axis_tready, link_rst_n, core_rst_n));
      end
      link_reset_edges++;
    end else begin
      link_reset_edges = 0;
    end
  end

  // ==========================================================================
  // Egress receiver and monitor (core_clk)
  // ==========================================================================
  ready_mode_t ready_mode    = READY_HIGH;
  int          ready_percent = 50;
  logic        ready_reg     = 1'b1;

  always @(posedge core_clk) begin
    case (ready_mode)
      READY_HIGH:   ready_reg <= 1'b1;
      READY_LOW:    ready_reg <= 1'b0;
      READY_RANDOM: ready_reg <= int'($urandom % 100) < ready_percent;
      READY_TOGGLE: ready_reg <= !ready_reg;
      READY_WAIT:   ready_reg <= (egr_valid === 1'b1) && !ready_reg;
      default:      ready_reg <= 1'b0;
    endcase
  end

  assign egr_ready = (ready_mode == READY_FOLLOW) ? (egr_valid === 1'b1) : ready_reg;

  logic [1023:0] egress_data;
  logic [19:0]   egress_tag;
  int            egress_beats      = 0;
  longint        egress_first      = 0;
  int            core_reset_edges  = 0;
  bit            prev_valid        = 0;
  bit            prev_ready        = 0;
  logic          prev_last;
  logic [127:0]  prev_data;
  logic [19:0]   prev_tag;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (checks_armed && core_reset_edges >= RESET_GRACE_EDGES && egr_valid !== 1'b0) begin
        fail($sformatf("egr_valid is %b during core reset", egr_valid));
      end
      core_reset_edges++;
      egress_beats = 0;
      prev_valid   = 0;
    end else begin
      core_reset_edges = 0;
      if (checks_armed) begin
        if (prev_valid && !prev_ready &&
            (egr_valid !== 1'b1 || egr_data !== prev_data || egr_tag !== prev_tag ||
             egr_last !== prev_last)) begin
          fail($sformatf("egress beat changed while egr_ready was low (tag %05h -> %05h, valid %b)",
                         prev_tag, egr_tag, egr_valid));
        end
        if (egr_valid === 1'b1 && egr_ready === 1'b1) begin
          egress_beat_cycles.push_back(core_cycle);
          if (egress_beats == 0) begin
            egress_tag   = egr_tag;
            egress_first = core_cycle;
          end else if (egr_tag !== egress_tag) begin
            fail($sformatf("egr_tag changed within a result: %05h then %05h on beat %0d",
                           egress_tag, egr_tag, egress_beats));
          end
          egress_data[128*egress_beats +: 128] = egr_data;
          if (egr_last !== (egress_beats == 7)) begin
            fail($sformatf("egr_last is %b on beat %0d of tag %05h", egr_last, egress_beats, egress_tag));
          end
          egress_beats++;
          if (egress_beats == 8) begin
            check_result(egress_tag, egress_data, egress_first, core_cycle);
            egress_beats = 0;
          end else if (egr_last === 1'b1) begin
            egress_beats = 0;
          end
        end
      end
      prev_valid = (egr_valid === 1'b1);
      prev_ready = (egr_ready === 1'b1);
      prev_last  = egr_last;
      prev_data  = egr_data;
      prev_tag   = egr_tag;
    end
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  function automatic string tag_text(logic [19:0] tag);
    return $sformatf("tag %05h (slice %0d carrier %0d group %0d rb %0d flag %0d)", tag,
                     tag[19:17], tag[15:12], tag[11:9], tag[8:0], tag[16]);
  endfunction

  function automatic void report_mismatch(logic [19:0] tag, int case_index, int setting,
                                          logic [1023:0] data);
    logic [1023:0] want;
    want = case_results[NUM_SETTINGS * case_index + setting];
    for (int k = 0; k < 8; k++) begin
      if (data[128*k +: 128] !== want[128*k +: 128]) begin
        fail($sformatf("result mismatch %s case %0d setting %0d beat %0d: expected %032h seen %032h",
                       tag_text(tag), case_index, setting, k, want[128*k +: 128], data[128*k +: 128]));
        return;
      end
    end
  endfunction

  function automatic void check_result(logic [19:0] tag, logic [1023:0] data,
                                       longint first_cycle, longint last_cycle);
    int      key;
    int      slice;
    int      carrier;
    int      seq;
    int      case_index;
    int      setting_low;
    int      matched;
    longint  later;
    expect_t entry;
    key     = int'(tag[15:0]);
    slice   = int'(tag[19:17]);
    carrier = int'(tag[15:12]);
    seq     = key_seq(key);
    results_total++;
    if (verbose) begin
      note($sformatf("result %s, first beat at cycle %0d", tag_text(tag), first_cycle));
    end
    if (!expected.exists(key)) begin
      fail($sformatf("unexpected result %s", tag_text(tag)));
      return;
    end
    entry = expected[key];
    if (entry.seen > 0) begin
      fail($sformatf("duplicate result %s", tag_text(tag)));
      return;
    end
    expected[key].seen = 1;
    if (entry.mandatory) begin
      mandatory_open--;
    end
    if (!entry.slices[slice]) begin
      fail($sformatf("result from the wrong slice %s, allowed slices %08b", tag_text(tag), entry.slices));
    end
    if (entry.done_cycle[0] < 0 || entry.done_cycle[1] < 0) begin
      fail($sformatf("result %s before both records were accepted", tag_text(tag)));
    end
    later = (entry.done_cycle[0] > entry.done_cycle[1]) ? entry.done_cycle[0] : entry.done_cycle[1];

    // settings in force for this pair
    case_index  = entry.case_index;
    setting_low = 0;
    for (int k = 1; k < settings_active; k++) begin
      if (setting_done[k] >= 0 && setting_done[k] + CONFIG_MARGIN <= later) begin
        setting_low = k;
      end
    end
    matched = -1;
    for (int k = setting_low; k < settings_active; k++) begin
      if (data === case_results[NUM_SETTINGS * case_index + k]) begin
        matched = k;
        break;
      end
    end
    if (matched < 0) begin
      if (setting_low > 0 && data === case_results[NUM_SETTINGS * case_index + setting_low - 1]) begin
        fail($sformatf("result %s uses the old setting %0d, pair accepted %0d cycles after the change",
                       tag_text(tag), setting_low - 1, later - setting_done[setting_low]));
      end else begin
        report_mismatch(tag, case_index, settings_active - 1, data);
      end
    end else begin
      if (tag[16] !== case_flags[case_index][matched]) begin
        fail($sformatf("floor flag %b, expected %b, %s case %0d", tag[16],
                       case_flags[case_index][matched], tag_text(tag), case_index));
      end
      if (matched < slice_setting[slice]) begin
        fail($sformatf("result %s uses setting %0d after slice %0d gave setting %0d",
                       tag_text(tag), matched, slice, slice_setting[slice]));
      end else begin
        slice_setting[slice] = matched;
      end
      setting_seen[matched]++;
    end

    // order within one slice and carrier
    if (last_seq[slice][carrier] >= 0 && !seq_after(seq, last_seq[slice][carrier])) begin
      fail($sformatf("result %s out of order after seq %0d", tag_text(tag), last_seq[slice][carrier]));
    end
    last_seq[slice][carrier] = seq;

    if (entry.deadline && first_cycle > entry.due_cycle) begin
      fail($sformatf("result %s arrived %0d cycles after its later record was offered (limit %0d)",
                     tag_text(tag), first_cycle - entry.offer_cycle, entry.due_cycle - entry.offer_cycle));
    end
    latency_first.push_back(int'(first_cycle - later));
    latency_last.push_back(int'(last_cycle - later));
    result_cycles[slice].push_back(first_cycle);
    seen_results[slice]++;
    seen_carrier[carrier]++;
    if (tag[16]) begin
      seen_floored[slice]++;
    end
  endfunction

  // ==========================================================================
  // AXI4-Lite master (ctl_clk)
  // ==========================================================================
  longint axil_w_cycle;
  longint axil_ar_cycle;
  int     ctl_reset_edges = 0;
  bit     prev_bvalid     = 0;
  bit     prev_bready     = 0;
  bit     prev_rvalid     = 0;
  bit     prev_rready     = 0;
  logic [1:0]  prev_bresp;
  logic [1:0]  prev_rresp;
  logic [31:0] prev_rdata;

  // Handshakes are sampled in a clocked block and the tasks drive a short
  // skew after the edge, because Verilator runs non-blocking assignments in
  // initial-block tasks as blocking ones.
  localparam real DRIVE_SKEW_NS = 0.1;

  bit          aw_fire;
  bit          w_fire;
  bit          b_fire;
  bit          ar_fire;
  bit          r_fire;
  logic [1:0]  sampled_bresp;
  logic [1:0]  sampled_rresp;
  logic [31:0] sampled_rdata;
  event        ctl_edge;

  always @(posedge ctl_clk) begin
    aw_fire       = s_axil_awvalid && s_axil_awready === 1'b1;
    w_fire        = s_axil_wvalid && s_axil_wready === 1'b1;
    b_fire        = s_axil_bready && s_axil_bvalid === 1'b1;
    ar_fire       = s_axil_arvalid && s_axil_arready === 1'b1;
    r_fire        = s_axil_rready && s_axil_rvalid === 1'b1;
    sampled_bresp = s_axil_bresp;
    sampled_rresp = s_axil_rresp;
    sampled_rdata = s_axil_rdata;
    ->ctl_edge;
  end

  // Only module processes drive the design's inputs, because Verilator does
  // not evaluate again the logic behind an input that a class method writes.
  // The runs wait for the first edge themselves and then hand each access to
  // these servers.
  logic [11:0] write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  int          write_aw_lead;
  int          write_b_wait;
  logic [1:0]  write_resp;
  event        write_request;
  event        write_done;

  logic [11:0] read_addr;
  int          read_r_wait;
  logic [31:0] read_data;
  logic [1:0]  read_resp;
  event        read_request;
  event        read_done;

  initial begin
    forever begin
      @(write_request);
      fork
        begin
          repeat ((write_aw_lead < 0) ? -write_aw_lead : 0) @(ctl_edge);
          #(DRIVE_SKEW_NS);
          s_axil_awaddr  = write_addr;
          s_axil_awvalid = 1'b1;
          do @(ctl_edge); while (!aw_fire);
          #(DRIVE_SKEW_NS);
          s_axil_awvalid = 1'b0;
          s_axil_awaddr  = 12'($urandom);
        end
        begin
          repeat ((write_aw_lead > 0) ? write_aw_lead : 0) @(ctl_edge);
          #(DRIVE_SKEW_NS);
          s_axil_wdata  = write_data;
          s_axil_wstrb  = write_strb;
          s_axil_wvalid = 1'b1;
          do @(ctl_edge); while (!w_fire);
          axil_w_cycle = core_cycle;
          #(DRIVE_SKEW_NS);
          s_axil_wvalid = 1'b0;
          s_axil_wdata  = $urandom;
        end
      join
      repeat (write_b_wait) @(ctl_edge);
      #(DRIVE_SKEW_NS);
      s_axil_bready = 1'b1;
      do @(ctl_edge); while (!b_fire);
      write_resp = sampled_bresp;
      #(DRIVE_SKEW_NS);
      s_axil_bready = 1'b0;
      ->write_done;
    end
  end

  initial begin
    forever begin
      @(read_request);
      #(DRIVE_SKEW_NS);
      s_axil_araddr  = read_addr;
      s_axil_arvalid = 1'b1;
      do @(ctl_edge); while (!ar_fire);
      axil_ar_cycle = core_cycle;
      #(DRIVE_SKEW_NS);
      s_axil_arvalid = 1'b0;
      s_axil_araddr  = 12'($urandom);
      repeat (read_r_wait) @(ctl_edge);
      #(DRIVE_SKEW_NS);
      s_axil_rready = 1'b1;
      do @(ctl_edge); while (!r_fire);
      read_data = sampled_rdata;
      read_resp = sampled_rresp;
      #(DRIVE_SKEW_NS);
      s_axil_rready = 1'b0;
      ->read_done;
    end
  end

  // valid outputs hold until taken, and stay low in reset
  always @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      if (checks_armed && ctl_reset_edges >= RESET_GRACE_EDGES &&
          {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !== 5'b0) begin
        fail($sformatf("AXI4-Lite ready or valid high during ctl reset (aw %b w %b ar %b b %b r %b)",
                       s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
      end
      ctl_reset_edges++;
      prev_bvalid = 0;
      prev_rvalid = 0;
    end else begin
      ctl_reset_edges = 0;
      if (checks_armed && prev_bvalid && !prev_bready &&
          (s_axil_bvalid !== 1'b1 || s_axil_bresp !== prev_bresp)) begin
        fail("s_axil_bvalid or bresp changed before bready");
      end
      if (checks_armed && prev_rvalid && !prev_rready &&
          (s_axil_rvalid !== 1'b1 || s_axil_rresp !== prev_rresp || s_axil_rdata !== prev_rdata)) begin
        fail("s_axil_rvalid, rresp or rdata changed before rready");
      end
      prev_bvalid = (s_axil_bvalid === 1'b1);
      prev_bready = (s_axil_bready === 1'b1);
      prev_bresp  = s_axil_bresp;
      prev_rvalid = (s_axil_rvalid === 1'b1);
      prev_rready = (s_axil_rready === 1'b1);
      prev_rresp  = s_axil_rresp;
      prev_rdata  = s_axil_rdata;
    end
  end

  // ==========================================================================
  // Event counters
  // ==========================================================================
  logic [31:0] count_malformed;
  logic [31:0] count_unmapped;
  logic [31:0] count_results [8];
  logic [31:0] count_floored [8];
  logic [31:0] count_age [8];
  logic [31:0] count_order [8];

  // ==========================================================================
  // Resets
  // ==========================================================================
  bit   reset_core;
  bit   reset_ctl;
  bit   reset_link;
  event reset_request;
  event reset_done;

  // A reset edge is kept clear of link_clk edges, so that which side of the
  // edge it falls on is defined.
  task automatic avoid_link_edge();
    real position;
    position = $realtime - link_phase_ns;
    position = position - LINK_PERIOD_NS * $floor(position / LINK_PERIOD_NS);
    if (position < 0.05 || position > LINK_PERIOD_NS - 0.05) begin
      #0.1;
    end
  endtask

  initial begin
    forever begin
      @(reset_request);
      avoid_link_edge();
      if (reset_core) core_rst_n = 1'b0;
      if (reset_ctl)  ctl_rst_n  = 1'b0;
      if (reset_link) link_rst_n = 1'b0;
      #(RESET_MIN_NS);
      if (reset_core) core_rst_n = 1'b1;
      if (reset_ctl)  ctl_rst_n  = 1'b1;
      if (reset_link) link_rst_n = 1'b1;
      ->reset_done;
    end
  end

  task automatic initial_reset();
    #0.2;
    core_rst_n = 1'b0;
    ctl_rst_n  = 1'b0;
    link_rst_n = 1'b0;
    #(RESET_MIN_NS / 2.0);
    checks_armed = 1;
    #(RESET_MIN_NS / 2.0);
    core_rst_n = 1'b1;
    ctl_rst_n  = 1'b1;
    link_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  string  test_name;
  int     seed;
  real    watchdog_us;

  // The runs and their helpers are methods of one class, because Verilator
  // inlines a module's tasks into every caller and would compile them once
  // per call.
  class irc_runs;
    task load_cases();
      $readmemh("tests/cases/cases_records.hex", case_records);
      $readmemh("tests/cases/cases_exponents.hex", case_exponents);
      $readmemh("tests/cases/cases_results.hex", case_results);
      $readmemh("tests/cases/cases_flags.hex", case_flags);
      $readmemh("tests/cases/cases_settings.hex", case_settings);
      $readmemh("tests/cases/cases_counts.hex", case_counts);
      num_random = int'(case_counts[0]);
      num_floor  = int'(case_counts[1]);
      if (num_random < 16 || num_floor < 1 || num_random + num_floor > MAX_CASES) begin
        fail($sformatf("case tables not loaded (%0d random, %0d floor)", num_random, num_floor));
      end
    endtask

    function int pick_case(bit floor_case);
      if (floor_case) begin
        return num_random + int'($urandom % num_floor);
      end
      return int'($urandom % num_random);
    endfunction

    function void init_state();
      map_value[0]    = MAP0_RESET;
      map_value[1]    = MAP1_RESET;
      settings_active = 1;
      mandatory_open  = 0;
      scheduled_keys.delete();
      results_total   = 0;
      for (int k = 0; k < NUM_SETTINGS; k++) begin
        setting_done[k] = -1;
        setting_seen[k] = 0;
      end
      setting_done[0] = 0;
      for (int s = 0; s < 8; s++) begin
        slice_setting[s] = 0;
        slice_free[s]    = 0.0;
      end
      for (int c = 0; c < 16; c++) begin
        next_seq[c] = int'($urandom % SLOT_SEQ);
        reset_order(c);
      end
      clear_tallies();
    endfunction

    function longint cycles_of_ns(real ns);
      return longint'(ns / core_period_ns);
    endfunction

    function void expect_rb(int carrier, int seq, int case_index, int expectation,
                            bit [7:0] slices, longint offer_cycle, bit deadline);
      expect_t entry;
      int      key;
      key = tag_key(carrier, seq);
      if (expected.exists(key) && expected[key].mandatory && expected[key].seen == 0) begin
        mandatory_open--;
      end
      entry.case_index    = case_index;
      entry.mandatory     = (expectation == EXPECT_MANDATORY);
      entry.deadline      = deadline;
      entry.slices        = slices;
      entry.seen          = 0;
      entry.done_cycle[0] = -1;
      entry.done_cycle[1] = -1;
      entry.offer_cycle   = offer_cycle;
      entry.due_cycle     = offer_cycle + RESULT_DEADLINE;
      expected[key] = entry;
      scheduled_keys.push_back(key);
      if (entry.mandatory) begin
        mandatory_open++;
      end
    endfunction

    function void stage_record(int site, int carrier, int seq, int case_index,
                               longint offer_cycle, longint rank, record_kind_t kind);
      ingress_t    entry;
      logic [31:0] exps;
      int          rb;
      int          group;
      exps  = case_exponents[case_index];
      rb    = seq_rb(seq);
      group = seq_group(seq);
      if (kind == KIND_BAD_RB) begin
        rb = NUM_RB + int'($urandom % (512 - NUM_RB));
      end
      if (kind == KIND_BAD_GROUP) begin
        group = 7;
      end
      entry.header     = make_header(site, carrier, rb, group, site ? exps[31:16] : exps[15:0]);
      entry.case_index = case_index;
      entry.site       = site;
      entry.kind       = kind;
      entry.offer_cycle = offer_cycle;
      entry.sort_key   = offer_cycle * 65536 + rank;
      entry.key        = (kind == KIND_RECORD) ? tag_key(carrier, seq) : -1;
      stage_queue.push_back(entry);
    endfunction

    // A slice owes a result RESULT_DEADLINE cycles after its pair could start
    // at the required rate of one RB every RB_INTERVAL_LIMIT cycles. With one
    // carrier per slice at the mission rate nothing queues, and the due cycle
    // is the offer plus the deadline.
    function void schedule_deadlines();
      scheduled_keys.sort(key) with (expected[key].offer_cycle);
      foreach (scheduled_keys[i]) begin
        int  key;
        real begin_at;
        key      = scheduled_keys[i];
        begin_at = real'(expected[key].offer_cycle);
        for (int s = 0; s < 8; s++) begin
          if (expected[key].slices[s] && slice_free[s] > begin_at) begin
            begin_at = slice_free[s];
          end
        end
        for (int s = 0; s < 8; s++) begin
          if (expected[key].slices[s]) begin
            slice_free[s] = begin_at + RB_INTERVAL_LIMIT;
          end
        end
        expected[key].due_cycle = longint'($ceil(begin_at)) + RESULT_DEADLINE;
      end
      scheduled_keys.delete();
    endfunction

    // merge staged records by offer time
    task commit_stage();
      foreach (stage_queue[i]) begin
        ingress_queue.push_back(stage_queue[i]);
      end
      stage_queue.delete();
      ingress_queue.sort(entry) with (entry.sort_key);
      schedule_deadlines();
    endtask

    function void plan_carrier(int carrier, int count, longint start, real period,
                               real offset_a, real offset_b, bit send_a, bit send_b,
                               int floor_every, int expectation, bit deadline);
      for (int k = 0; k < count; k++) begin
        int     seq;
        int     case_index;
        longint release_a;
        longint release_b;
        seq        = next_seq[carrier];
        case_index = pick_case(floor_every > 0 && (k % floor_every) == floor_every - 1);
        release_a  = start + longint'(k * period + offset_a);
        release_b  = start + longint'(k * period + offset_b);
        next_seq[carrier] = (seq + 1) % SLOT_SEQ;
        if (send_a && send_b && expectation != EXPECT_NONE) begin
          expect_rb(carrier, seq, case_index, expectation, 8'(1 << slice_of(carrier)),
                    release_a > release_b ? release_a : release_b, deadline);
        end
        if (send_a) begin
          stage_record(0, carrier, seq, case_index, release_a, k * 64 + carrier * 2, KIND_RECORD);
        end
        if (send_b) begin
          stage_record(1, carrier, seq, case_index, release_b, k * 64 + carrier * 2 + 1, KIND_RECORD);
        end
      end
    endfunction

    function real carrier_offset(int carrier, int site);
      return (2 * carrier + site) * MISSION_RB_CYCLES / (2.0 * NUM_CARRIERS);
    endfunction

    // evenly spread mission-rate traffic on a set of carriers
    function void plan_mission(bit [15:0] carriers, int count, longint start,
                               real lead_a_ns, int expectation, bit deadline);
      real period;
      real lead;
      period = MISSION_RB_CYCLES;
      lead   = lead_a_ns / core_period_ns;
      for (int c = 0; c < 16; c++) begin
        real offset_a;
        real offset_b;
        if (!carriers[c]) begin
          continue;
        end
        offset_a = carrier_offset(c, 0);
        offset_b = carrier_offset(c, 1);
        if (lead > 0.0) begin
          offset_b += lead;
        end else begin
          offset_a -= lead;
        end
        plan_carrier(c, count, start, period, offset_a, offset_b, 1, 1, 0, expectation, deadline);
      end
    endfunction

    task settle(int cycles);
      repeat (cycles) @(posedge core_clk);
    endtask

    task wait_until(longint cycle);
      while (core_cycle < cycle) begin
        @(posedge core_clk);
      end
    endtask

    task wait_results(int limit_cycles);
      longint deadline;
      int     listed;
      deadline = core_cycle + limit_cycles;
      while ((mandatory_open > 0 || !ingress_idle()) && core_cycle < deadline) begin
        @(posedge core_clk);
      end
      if (!ingress_idle()) begin
        fail($sformatf("ingress still holds %0d records after %0d cycles", ingress_queue.size(),
                       limit_cycles));
      end
      if (mandatory_open > 0) begin
        fail($sformatf("%0d expected results missing after %0d cycles", mandatory_open, limit_cycles));
        listed = 0;
        foreach (expected[key]) begin
          if (expected[key].mandatory && expected[key].seen == 0) begin
            if (listed < 8) begin
              fail($sformatf("missing carrier %0d group %0d rb %0d, records accepted at cycles %0d and %0d",
                             key >> 12, (key >> 9) & 7, key & 511,
                             expected[key].done_cycle[0], expected[key].done_cycle[1]));
            end
            listed++;
            expected[key].mandatory = 0;
          end
        end
        mandatory_open = 0;
      end
    endtask

    task axil_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                    output logic [1:0] resp, input int aw_lead = 0, input int b_wait = 0);
      @(ctl_edge);
      write_addr    = addr;
      write_data    = data;
      write_strb    = strb;
      write_aw_lead = aw_lead;
      write_b_wait  = b_wait;
      ->write_request;
      @(write_done);
      resp = write_resp;
    endtask

    task axil_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                   input int r_wait = 0);
      @(ctl_edge);
      read_addr   = addr;
      read_r_wait = r_wait;
      ->read_request;
      @(read_done);
      data = read_data;
      resp = read_resp;
    endtask

    task pulse_reset(bit core, bit ctl, bit link);
      reset_core = core;
      reset_ctl  = ctl;
      reset_link = link;
      ->reset_request;
      @(reset_done);
      if (core) clear_tallies();
      if (ctl) begin
        map_value[0] = MAP0_RESET;
        map_value[1] = MAP1_RESET;
      end
    endtask

    task reg_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF,
                   logic [1:0] want = RESP_OKAY);
      logic [1:0] resp;
      axil_write(addr, data, strb, resp);
      if (resp !== want) begin
        fail($sformatf("write %03h = %08h strb %b: response %b, expected %b", addr, data, strb, resp, want));
      end
      if (resp === RESP_OKAY && addr == REG_CARRIER_MAP0) begin
        map_value[0] = data;
      end
      if (resp === RESP_OKAY && addr == REG_CARRIER_MAP1) begin
        map_value[1] = data;
      end
    endtask

    task reg_check(logic [11:0] addr, logic [31:0] want, logic [1:0] want_resp = RESP_OKAY);
      logic [31:0] data;
      logic [1:0]  resp;
      axil_read(addr, data, resp);
      if (data !== want || resp !== want_resp) begin
        fail($sformatf("read %03h: %08h response %b, expected %08h response %b",
                       addr, data, resp, want, want_resp));
      end
    endtask

    task read_counters();
      logic [1:0] resp;
      axil_read(REG_DROP_MALFORMED, count_malformed, resp);
      axil_read(REG_DROP_UNMAPPED, count_unmapped, resp);
      for (int s = 0; s < 8; s++) begin
        axil_read(slice_reg(s, 0), count_results[s], resp);
        axil_read(slice_reg(s, 1), count_floored[s], resp);
        axil_read(slice_reg(s, 2), count_age[s], resp);
        axil_read(slice_reg(s, 3), count_order[s], resp);
      end
    endtask

    function void check_count(string name, longint seen, longint want);
      if (seen != want) begin
        fail($sformatf("%s reads %0d, expected %0d", name, seen, want));
      end
    endfunction

    // every accepted record is paired, or counted in exactly one drop counter
    function void check_conservation();
      longint accounted;
      accounted = count_unmapped;
      for (int s = 0; s < 8; s++) begin
        accounted += 2 * count_results[s] + count_age[s] + count_order[s];
      end
      check_count("DROP_MALFORMED", count_malformed, malformed_in);
      check_count("records paired or dropped", accounted, records_in);
      for (int s = 0; s < 8; s++) begin
        check_count($sformatf("RESULTS[%0d]", s), count_results[s], seen_results[s]);
        check_count($sformatf("FLOORED[%0d]", s), count_floored[s], seen_floored[s]);
      end
    endfunction

    function void check_no_drops(bit [7:0] slices);
      for (int s = 0; s < 8; s++) begin
        if (slices[s]) begin
          check_count($sformatf("DROP_AGE[%0d]", s), count_age[s], 0);
          check_count($sformatf("DROP_ORDER[%0d]", s), count_order[s], 0);
        end
      end
    endfunction

    task clear_counters();
      reg_write(REG_COUNTER_CLEAR, 32'h1);
      clear_tallies();
    endtask

    localparam int WORKLOAD_RBS    = 48;
    localparam int WORKLOAD_WARMUP = 6;

    task test_workload();
      longint start;
      real    interval_sum;
      real    interval_worst;
      real    figure;
      longint window_start;
      longint window_end;
      int     beats;
      real    occupancy;
      real    offered;
      ready_mode = READY_HIGH;
      start = core_cycle + 2;
      for (int c = 0; c < NUM_CARRIERS; c++) begin
        plan_carrier(c, WORKLOAD_RBS, start, 0.0, 0.0, 0.0, 1, 1, 12, EXPECT_MANDATORY, 0);
      end
      commit_stage();
      wait_results(40000);

      // result interval per slice in steady state
      interval_sum   = 0.0;
      interval_worst = 0.0;
      window_start   = 0;
      window_end     = -1;
      for (int s = 0; s < 8; s++) begin
        int  n;
        real interval;
        n = result_cycles[s].size();
        if (n < WORKLOAD_WARMUP + 8) begin
          fail($sformatf("slice %0d gave only %0d results", s, n));
          continue;
        end
        interval = real'(result_cycles[s][n-1] - result_cycles[s][WORKLOAD_WARMUP]) /
                   real'(n - 1 - WORKLOAD_WARMUP);
        interval_sum += interval;
        if (interval > interval_worst) interval_worst = interval;
        if (result_cycles[s][WORKLOAD_WARMUP] > window_start) begin
          window_start = result_cycles[s][WORKLOAD_WARMUP];
        end
        if (window_end < 0 || result_cycles[s][n-1] < window_end) window_end = result_cycles[s][n-1];
      end
      figure = interval_sum / 8.0;
      $display("FIGURE rb_interval_cycles %0.2f", figure);
      note($sformatf("result interval per slice: mean %0.2f, worst %0.2f core cycles (limit %0.0f)",
                     figure, interval_worst, RB_INTERVAL_LIMIT));
      if (figure > RB_INTERVAL_LIMIT) begin
        fail($sformatf("mean result interval %0.2f cycles is above %0.0f", figure, RB_INTERVAL_LIMIT));
      end

      // egress occupancy in the window where every slice is busy
      beats = 0;
      foreach (egress_beat_cycles[i]) begin
        if (egress_beat_cycles[i] >= window_start && egress_beat_cycles[i] < window_end) beats++;
      end
      occupancy = (window_end > window_start) ? real'(beats) / real'(window_end - window_start) : 0.0;
      offered   = 64.0 / figure;
      note($sformatf("egress occupancy %0.1f%% over cycles %0d to %0d, slices offer %0.1f%%, mission load %0.1f%%",
                     100.0 * occupancy, window_start, window_end, 100.0 * offered, 100.0 * EGRESS_MISSION));
      if (occupancy < EGRESS_MISSION || occupancy < 0.97 * offered) begin
        fail($sformatf("egress occupancy %0.1f%% below the offer", 100.0 * occupancy));
      end

      settle(100);
      read_counters();
      check_no_drops(8'hFF);
      check_count("DROP_UNMAPPED", count_unmapped, 0);
      check_conservation();
    endtask

    task test_latency();
      int first_min;
      int first_max;
      int last_min;
      int last_max;
      ready_mode = READY_HIGH;
      settle(200);
      for (int s = 0; s < 8; s++) begin
        for (int later = 0; later < 2; later++) begin
          for (int rep = 0; rep < 2; rep++) begin
            longint start;
            real    gap;
            start = core_cycle + 2;
            gap   = real'(4 + $urandom % 40);
            plan_carrier(s, 1, start, 0.0, later ? 0.0 : gap, later ? gap : 0.0,
                         1, 1, 0, EXPECT_MANDATORY, 0);
            commit_stage();
            wait_results(4000);
            settle(30 + int'($urandom % 30));
          end
        end
      end
      first_min = 1 << 30;
      first_max = 0;
      last_min  = 1 << 30;
      last_max  = 0;
      foreach (latency_first[i]) begin
        if (latency_first[i] < first_min) first_min = latency_first[i];
        if (latency_first[i] > first_max) first_max = latency_first[i];
        if (latency_last[i] < last_min) last_min = latency_last[i];
        if (latency_last[i] > last_max) last_max = latency_last[i];
      end
      note($sformatf("latency over %0d pairs: first beat %0d to %0d, last beat %0d to %0d core cycles",
                     latency_first.size(), first_min, first_max, last_min, last_max));
      for (int s = 0; s < 8 && latency_first.size() == 32; s++) begin
        note($sformatf("slice %0d: first beat %0d %0d %0d %0d, last beat %0d %0d %0d %0d", s,
                       latency_first[4*s], latency_first[4*s+1], latency_first[4*s+2], latency_first[4*s+3],
                       latency_last[4*s], latency_last[4*s+1], latency_last[4*s+2], latency_last[4*s+3]));
      end
      if (latency_first.size() != 32) begin
        fail($sformatf("%0d latency samples, expected 32", latency_first.size()));
      end
      if (first_min < LATENCY_FIRST_MIN || first_max > LATENCY_FIRST_MAX) begin
        fail($sformatf("first-beat latency %0d to %0d outside the table's %0d to %0d",
                       first_min, first_max, LATENCY_FIRST_MIN, LATENCY_FIRST_MAX));
      end
      if (last_min < LATENCY_LAST_MIN || last_max > LATENCY_LAST_MAX) begin
        fail($sformatf("last-beat latency %0d to %0d outside the table's %0d to %0d",
                       last_min, last_max, LATENCY_LAST_MIN, LATENCY_LAST_MAX));
      end
    endtask

    // --------------------------------------------------------------------------
    // resets
    // --------------------------------------------------------------------------
    localparam bit [15:0] RESET_CARRIERS   = MAPPED_CARRIERS;
    localparam int        RESET_RBS        = 3;
    localparam int        RESET_SWEEP_STEP = 16;

    logic [7:0] map_top_byte = 8'hFF;

    // first access on the register port right after a reset ends
    task first_access();
      logic [1:0]  write_resp;
      logic [1:0]  read_resp;
      logic [31:0] read_data;
      map_top_byte = (map_top_byte == 8'hFF) ? 8'h77 : 8'hFF;
      fork
        axil_write(REG_CARRIER_MAP1, {map_top_byte, 24'h0}, 4'b1000, write_resp);
        axil_read(REG_ID, read_data, read_resp);
      join
      if (write_resp !== RESP_OKAY) begin
        fail($sformatf("first write after reset: response %b", write_resp));
      end
      if (read_data !== ID_VALUE || read_resp !== RESP_OKAY) begin
        fail($sformatf("first read after reset: ID %08h response %b", read_data, read_resp));
      end
      map_value[1][31:24] = map_top_byte;
      reg_check(REG_CARRIER_MAP1, map_value[1]);
    endtask

    task send_malformed();
      stage_record(0, 0, 0, 0, core_cycle, 0, KIND_SINGLE);
      commit_stage();
      while (!ingress_idle()) @(posedge core_clk);
      settle(60);
    endtask

    task reset_persistence();
      reg_write(REG_DIAG_LOAD, 32'h0000_1234);
      reg_write(REG_SKETCH_SCALE, 32'h0000_0ABC);
      send_malformed();
      reg_check(REG_DROP_MALFORMED, 32'd1);

      pulse_reset(1, 0, 0);
      first_access();
      reg_check(REG_DIAG_LOAD, 32'h0000_1234);
      reg_check(REG_SKETCH_SCALE, 32'h0000_0ABC);
      reg_check(REG_DROP_MALFORMED, 32'd0);
      send_malformed();
      reg_check(REG_DROP_MALFORMED, 32'd1);

      pulse_reset(0, 1, 0);
      first_access();
      reg_check(REG_DIAG_LOAD, 32'h0);
      reg_check(REG_SKETCH_SCALE, SCALE_RESET);
      reg_check(REG_CARRIER_MAP0, MAP0_RESET);
      reg_check(REG_DROP_MALFORMED, 32'd1);

      pulse_reset(0, 0, 1);
      first_access();
      reg_check(REG_DROP_MALFORMED, 32'd1);
      reg_check(REG_CARRIER_MAP1, map_value[1]);
    endtask

    task reset_in_traffic(bit core, bit ctl, bit link, int offset);
      longint start;
      start = core_cycle + 2;
      plan_mission(RESET_CARRIERS, RESET_RBS, start, 0.0,
                   (ctl && !core && !link) ? EXPECT_MANDATORY : EXPECT_OPTIONAL, 0);
      commit_stage();
      settle(int'(1.5 * MISSION_RB_CYCLES));
      if (offset >= 0) begin
        ->beat_request;
        @(beat_seen);
        repeat (offset) @(posedge core_clk);
      end else begin
        @(posedge core_clk);
      end
      #0.2;
      pulse_reset(core, ctl, link);
      first_access();
      start = start + longint'(RESET_RBS * MISSION_RB_CYCLES);
      if (start < core_cycle + 2) begin
        start = core_cycle + 2;
      end
      plan_mission(RESET_CARRIERS, RESET_RBS, start, 0.0, EXPECT_MANDATORY, 0);
      commit_stage();
      wait_results(6000);
      note($sformatf("reset core %0d ctl %0d link %0d offset %0d: %0d results so far",
                     core, ctl, link, offset, results_total));
    endtask

    task test_resets();
      ready_mode    = READY_RANDOM;
      ready_percent = 70;
      reset_persistence();
      reset_in_traffic(1, 0, 0, -1);
      reset_in_traffic(0, 1, 0, -1);
      reset_in_traffic(0, 0, 1, -1);
      reset_in_traffic(1, 1, 1, -1);
      for (int offset = 0; offset < 6; offset++) begin
        reset_in_traffic(0, 0, 1, offset);
      end
      for (int offset = 0; offset < 6; offset++) begin
        reset_in_traffic(1, 0, 0, offset);
      end

      // The offsets above all fall in one phase of the mission traffic, so
      // core resets also step across a whole RB period. With a step shorter
      // than the 36 entries of a joint matrix, every slice is reset at least
      // once while its engine takes one in, wherever its carrier sits in the
      // period.
      for (int offset = RESET_SWEEP_STEP; offset < int'(MISSION_RB_CYCLES); offset += RESET_SWEEP_STEP) begin
        reset_in_traffic(1, 0, 0, offset);
      end
    endtask

    // --------------------------------------------------------------------------
    // egress
    // --------------------------------------------------------------------------
    localparam int EGRESS_RBS = 6;

    task egress_phase(ready_mode_t mode, int percent, bit [15:0] carriers = MAPPED_CARRIERS);
      longint start;
      int     results_before;
      results_before = results_total;
      ready_mode    = mode;
      ready_percent = percent;
      start = core_cycle + 2;
      for (int c = 0; c < 16; c++) begin
        if (carriers[c]) begin
          plan_carrier(c, EGRESS_RBS, start, 0.0, 0.0, 0.0, 1, 1, 0, EXPECT_MANDATORY, 0);
        end
      end
      commit_stage();
      wait_results(30000);
      note($sformatf("egress mode %s: %0d results", mode.name(), results_total - results_before));
    endtask

    task test_egress();
      egress_phase(READY_RANDOM, 50);
      egress_phase(READY_TOGGLE, 0);
      egress_phase(READY_WAIT, 0);
      egress_phase(READY_FOLLOW, 0);
      egress_phase(READY_RANDOM, 15);

      // two carriers on each slice, whose numbers differ in every bit
      reg_write(REG_CARRIER_MAP1, 32'h89AB_CDEF);
      egress_phase(READY_RANDOM, 70, 16'hFFFF);
      reg_write(REG_CARRIER_MAP1, MAP1_RESET);

      ready_mode = READY_HIGH;
      settle(100);
      read_counters();
      check_no_drops(8'hFF);
      check_conservation();
    endtask

    // --------------------------------------------------------------------------
    // carrier order and skew
    // --------------------------------------------------------------------------
    task test_skew();
      longint start;
      real    period;
      period     = MISSION_RB_CYCLES;
      ready_mode = READY_HIGH;

      // opposite carrier orders, skews 280 ns apart
      start = core_cycle + 2;
      for (int c = 0; c < NUM_CARRIERS; c++) begin
        real offset_a;
        real offset_b;
        real skew;
        offset_a = c * period / NUM_CARRIERS;
        offset_b = (NUM_CARRIERS - 1 - c) * period / NUM_CARRIERS + period / (2.0 * NUM_CARRIERS);
        skew     = (c - NUM_CARRIERS / 2) * 280.0 / core_period_ns;
        if (skew > 0.0) begin
          offset_b += skew;
        end else begin
          offset_a -= skew;
        end
        plan_carrier(c, 10, start, period, offset_a, offset_b, 1, 1, 0, EXPECT_MANDATORY, 1);
      end
      commit_stage();
      wait_results(20000);
      read_counters();
      check_no_drops(8'hFF);
      note($sformatf("opposite orders and 280 ns skew steps: %0d results", results_total));

      // 4 us: site A leads on slices 0 to 3, site B on slices 4 to 7
      start = core_cycle + 2;
      plan_mission(16'h000F, 24, start, 4000.0, EXPECT_MANDATORY, 1);
      plan_mission(16'h00F0, 24, start, -4000.0, EXPECT_MANDATORY, 1);
      commit_stage();
      wait_results(30000);
      settle(200);
      read_counters();
      check_no_drops(8'hFF);
      check_count("DROP_UNMAPPED", count_unmapped, 0);
      check_conservation();
      note($sformatf("4 us skew: %0d results", results_total));
    endtask

    // Slice 1 takes 32 site A records and stalls the decode on the next,
    // and the rest wait in the ingress FIFO and the bench's queue. The drain
    // limit allows the 32-cycle age sweep and the credit loop on top of the
    // age limit for the sixteen records that must leave first.
    localparam int FILL_RECORDS      = 48;
    localparam int FILL_CHECK_CYCLES = 1000;
    localparam int FILL_DRAIN_CYCLES = AGE_LIMIT + 400;

    task test_drops();
      longint start;
      longint records_slice0;
      longint records_slice1;
      ready_mode = READY_HIGH;
      start = core_cycle + 2;
      plan_mission(16'h0001, 20, start, 4500.0, EXPECT_NONE, 0);
      plan_mission(16'h00FC, 20, start, 1000.0, EXPECT_MANDATORY, 1);
      plan_carrier(1, 20, start, MISSION_RB_CYCLES, carrier_offset(1, 0), 0.0, 1, 0, 0, EXPECT_NONE, 0);
      commit_stage();
      wait_results(40000);
      settle(AGE_LIMIT + 600);
      read_counters();
      check_no_drops(8'hFC);
      records_slice0 = records_in_carrier[0];
      check_count("DROP_AGE[0] + DROP_ORDER[0]", count_age[0] + count_order[0], records_slice0);
      if (count_age[0] < records_slice0 / 2) begin
        fail($sformatf("DROP_AGE[0] reads %0d, at least the %0d site A records expected",
                       count_age[0], records_slice0 / 2));
      end
      records_slice1 = records_in_carrier[1];
      check_count("DROP_AGE[1]", count_age[1], records_slice1);
      check_count("DROP_ORDER[1]", count_order[1], 0);
      check_count("results of carriers 0 and 1", seen_carrier[0] + seen_carrier[1], 0);
      check_conservation();
      note($sformatf("4.5 us skew on slice 0 (%0d age, %0d order drops), silent site B on slice 1 (%0d age drops)",
                     count_age[0], count_order[0], count_age[1]));

      // Site A of carrier 1 sends back to back while site B stays silent, so
      // slice 1 fills with unmatched records and the decode stalls on its
      // credit. The slice holds no pair and raises no hold, so its age drops
      // must go on and free the ingress.
      clear_counters();
      start = core_cycle + 2;
      plan_carrier(1, FILL_RECORDS, start, 0.0, 0.0, 0.0, 1, 0, 0, EXPECT_NONE, 0);
      commit_stage();
      wait_until(start + FILL_CHECK_CYCLES);
      if (ingress_idle() || s_axis_tready !== 1'b0) begin
        fail($sformatf("ingress not held by the full site A buffer of slice 1 (%0d records accepted)",
                       records_in_carrier[1]));
      end
      while (!ingress_idle() && core_cycle < start + FILL_DRAIN_CYCLES) begin
        @(posedge core_clk);
      end
      if (!ingress_idle()) begin
        fail($sformatf("ingress still held %0d cycles after the full buffer of slice 1 began, %0d of %0d records taken",
                       core_cycle - start, records_in_carrier[1], FILL_RECORDS));
      end
      note($sformatf("full buffer on slice 1: ingress free again %0d cycles after the first record", core_cycle - start));
      settle(AGE_LIMIT + 600);
      read_counters();
      check_no_drops(8'hFD);
      check_count("DROP_AGE[1] after the full buffer", count_age[1], FILL_RECORDS);
      check_count("DROP_ORDER[1] after the full buffer", count_order[1], 0);
      check_conservation();
    endtask

    // --------------------------------------------------------------------------
    // map change and realignment
    // --------------------------------------------------------------------------
    localparam int MAP_GUARD      = 300;
    localparam int MOVED_CARRIER  = 2;
    localparam int MOVE_RBS       = 36;
    localparam int MOVE_MISSION   = 50;

    task test_remap();
      longint start;
      longint unmap_at;
      longint remap_at;
      longint move_at;
      longint write_done;
      int     lead;
      int     resume_seq;
      int     min_order_drops;
      int     moved_results;
      real    period;
      real    offset;
      period     = MISSION_RB_CYCLES;
      offset     = carrier_offset(MOVED_CARRIER, 0);
      lead       = int'(cycles_of_ns(3000.0));
      ready_mode = READY_HIGH;

      // unmap carrier 2 while site A leads by 3 us, then remap
      start    = core_cycle + 2;
      unmap_at = start + lead + 4 * longint'(period);
      remap_at = unmap_at + AGE_LIMIT + 600;
      plan_mission(16'h0001, 64, start, 0.0, EXPECT_MANDATORY, 0);
      resume_seq = -1;
      for (int k = 0; k < 24; k++) begin
        int     seq;
        int     case_index;
        longint release_a;
        longint release_b;
        int     expectation;
        seq        = next_seq[MOVED_CARRIER];
        case_index = pick_case(0);
        release_a  = start + longint'(k * period + offset);
        release_b  = release_a + lead;
        if (release_a >= unmap_at + 4 * longint'(period)) begin
          break;
        end
        next_seq[MOVED_CARRIER] = (seq + 1) % SLOT_SEQ;
        expectation = (release_b < unmap_at - MAP_GUARD) ? EXPECT_MANDATORY : EXPECT_OPTIONAL;
        if (resume_seq < 0 && release_a >= unmap_at - lead) begin
          resume_seq = seq;
        end
        expect_rb(MOVED_CARRIER, seq, case_index, expectation, 8'b0000_0100, release_b, 0);
        stage_record(0, MOVED_CARRIER, seq, case_index, release_a, k * 64 + 2 * MOVED_CARRIER, KIND_RECORD);
        if (release_b < unmap_at + 4 * longint'(period)) begin
          stage_record(1, MOVED_CARRIER, seq, case_index, release_b, k * 64 + 2 * MOVED_CARRIER + 1,
                       KIND_RECORD);
        end
      end
      commit_stage();
      wait_until(unmap_at);
      reg_write(REG_CARRIER_MAP0, {MAP0_RESET[31:12], 4'h2, MAP0_RESET[7:0]});
      note("carrier 2 unmapped");
      wait_until(remap_at);
      reg_write(REG_CARRIER_MAP0, MAP0_RESET);
      write_done = core_cycle;
      note("carrier 2 mapped again, sites resume at the stranded positions");

      // the sites resume at the slot position of the stranded records, with new data
      start = core_cycle + MAP_GUARD;
      next_seq[MOVED_CARRIER] = resume_seq;
      reset_order(MOVED_CARRIER);
      plan_carrier(MOVED_CARRIER, 10, start, period, offset, offset + lead, 1, 1, 0, EXPECT_MANDATORY, 1);
      commit_stage();
      wait_results(40000);
      settle(AGE_LIMIT + 600);
      read_counters();
      check_no_drops(8'hFB);
      if (count_unmapped == 0 || count_age[2] == 0) begin
        fail($sformatf("map change left DROP_UNMAPPED %0d and DROP_AGE[2] %0d, both expected above 0",
                       count_unmapped, count_age[2]));
      end
      check_conservation();
      note($sformatf("unmap and remap: %0d unmapped, %0d age and %0d order drops on slice 2",
                     count_unmapped, count_age[2], count_order[2]));

      // Carrier 2 moves from slice 2 to slice 3 while site A leads by 3 us, and
      // shares slice 3 with carrier 3 at twice the rate that one slice must
      // take, so the deadlines of slice 3 grow by RB_INTERVAL_LIMIT per queued RB.
      clear_counters();
      start   = core_cycle + 2;
      move_at = start + lead + 10 * longint'(period);
      min_order_drops = 0;
      moved_results   = 0;
      plan_mission(16'h0009, MOVE_MISSION, start, 0.0, EXPECT_MANDATORY, 1);
      for (int k = 0; k < MOVE_RBS; k++) begin
        int     seq;
        int     case_index;
        longint release_a;
        longint release_b;
        seq        = next_seq[MOVED_CARRIER];
        case_index = pick_case(0);
        release_a  = start + longint'(k * period + offset);
        release_b  = release_a + lead;
        next_seq[MOVED_CARRIER] = (seq + 1) % SLOT_SEQ;
        if (release_b < move_at - MAP_GUARD) begin
          expect_rb(MOVED_CARRIER, seq, case_index, EXPECT_MANDATORY, 8'b0000_0100, release_b, 0);
        end else if (release_a > move_at + MAP_GUARD) begin
          expect_rb(MOVED_CARRIER, seq, case_index, EXPECT_MANDATORY, 8'b0000_1000, release_b, 1);
          moved_results++;
        end else begin
          expect_rb(MOVED_CARRIER, seq, case_index, EXPECT_OPTIONAL, 8'b0000_1100, release_b, 0);
          if (release_a < move_at - MAP_GUARD && release_b > move_at + MAP_GUARD) begin
            min_order_drops++;
          end
        end
        stage_record(0, MOVED_CARRIER, seq, case_index, release_a, k * 64 + 2 * MOVED_CARRIER, KIND_RECORD);
        stage_record(1, MOVED_CARRIER, seq, case_index, release_b, k * 64 + 2 * MOVED_CARRIER + 1,
                     KIND_RECORD);
      end
      commit_stage();
      wait_until(move_at);
      reg_write(REG_CARRIER_MAP0, {MAP0_RESET[31:12], 4'hB, MAP0_RESET[7:0]});
      if (core_cycle > move_at + MAP_GUARD / 2) begin
        fail($sformatf("map write took until cycle %0d, planned at %0d", core_cycle, move_at));
      end
      note($sformatf("carrier 2 moved to slice 3, %0d of its results expected there", moved_results));
      wait_results(40000);
      settle(AGE_LIMIT + 600);
      read_counters();
      check_no_drops(8'hF3);
      check_count("DROP_AGE[3]", count_age[3], 0);
      if (count_order[3] < min_order_drops) begin
        fail($sformatf("DROP_ORDER[3] reads %0d, at least %0d site B records behind the moved queue head",
                       count_order[3], min_order_drops));
      end
      check_count("DROP_UNMAPPED", count_unmapped, 0);
      check_conservation();
      note($sformatf("carrier move: slice 2 %0d age / %0d order drops, slice 3 %0d age / %0d order drops",
                     count_age[2], count_order[2], count_age[3], count_order[3]));
    endtask

    // --------------------------------------------------------------------------
    // events and registers
    // --------------------------------------------------------------------------
    task register_tests();
      logic [1:0]  resp;
      logic [31:0] data;
      logic [1:0]  write_resp;
      logic [31:0] read_data;
      logic [1:0]  read_resp;
      logic [11:0] unmapped_addr [16] = '{12'h008, 12'h00C, 12'h018, 12'h01C, 12'h028, 12'h02C,
                                        12'h034, 12'h038, 12'h03C, 12'h048, 12'h0FC, 12'h180,
                                        12'h1F0, 12'h200, 12'h800, 12'hFFC};
      logic [11:0] misaligned_addr [6] = '{12'h001, 12'h002, 12'h011, 12'h013, 12'h022, 12'h101};

      // reset values
      reg_check(REG_ID, ID_VALUE);
      reg_check(REG_VERSION, VERSION_VALUE);
      reg_check(REG_DIAG_LOAD, 32'h0);
      reg_check(REG_SKETCH_SCALE, SCALE_RESET);
      reg_check(REG_CARRIER_MAP0, MAP0_RESET);
      reg_check(REG_CARRIER_MAP1, MAP1_RESET);
      reg_check(REG_COUNTER_CLEAR, 32'h0);
      reg_check(REG_DROP_MALFORMED, 32'h0);
      reg_check(REG_DROP_UNMAPPED, 32'h0);
      for (int s = 0; s < 8; s++) begin
        for (int i = 0; i < 4; i++) begin
          reg_check(slice_reg(s, i), 32'h0);
        end
      end

      // read-write registers, unused bits and byte strobes
      reg_write(REG_DIAG_LOAD, 32'hFFFF_FFFF);
      reg_check(REG_DIAG_LOAD, 32'h0000_FFFF);
      reg_write(REG_DIAG_LOAD, 32'hA5A5_1234, 4'b0001);
      reg_check(REG_DIAG_LOAD, 32'h0000_FF34);
      reg_write(REG_DIAG_LOAD, 32'h0000_5600, 4'b0010);
      reg_check(REG_DIAG_LOAD, 32'h0000_5634);
      reg_write(REG_DIAG_LOAD, 32'hFFFF_0000, 4'b1100);
      reg_check(REG_DIAG_LOAD, 32'h0000_5634);
      reg_write(REG_DIAG_LOAD, 32'h0);
      reg_write(REG_SKETCH_SCALE, 32'h0001_0ABC);
      reg_check(REG_SKETCH_SCALE, 32'h0000_0ABC);
      reg_write(REG_SKETCH_SCALE, 32'h0000_2000, 4'b0010);
      reg_check(REG_SKETCH_SCALE, 32'h0000_20BC);
      reg_write(REG_SKETCH_SCALE, SCALE_RESET);
      reg_write(REG_CARRIER_MAP0, 32'h1234_5678, 4'b0101);
      reg_check(REG_CARRIER_MAP0, {MAP0_RESET[31:24], 8'h34, MAP0_RESET[15:8], 8'h78});
      reg_write(REG_CARRIER_MAP0, MAP0_RESET);
      reg_write(REG_CARRIER_MAP1, 32'h0123_4567);
      reg_check(REG_CARRIER_MAP1, 32'h0123_4567);
      reg_write(REG_CARRIER_MAP1, MAP1_RESET);
      reg_check(REG_CARRIER_MAP1, MAP1_RESET);

      // read-only registers reject writes
      reg_write(REG_ID, 32'h0, 4'hF, RESP_SLVERR);
      reg_write(REG_VERSION, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
      reg_write(REG_DROP_MALFORMED, 32'h55, 4'hF, RESP_SLVERR);
      reg_write(REG_DROP_UNMAPPED, 32'h55, 4'hF, RESP_SLVERR);
      reg_write(slice_reg(3, 0), 32'h55, 4'hF, RESP_SLVERR);
      reg_write(slice_reg(7, 3), 32'h55, 4'hF, RESP_SLVERR);
      reg_check(REG_ID, ID_VALUE);
      reg_check(REG_VERSION, VERSION_VALUE);
      reg_check(REG_DROP_MALFORMED, 32'h0);
      reg_check(slice_reg(3, 0), 32'h0);

      // unmapped and misaligned addresses
      foreach (unmapped_addr[i]) begin
        reg_check(unmapped_addr[i], 32'h0, RESP_SLVERR);
      end
      foreach (misaligned_addr[i]) begin
        reg_check(misaligned_addr[i], 32'h0, RESP_SLVERR);
      end
      reg_write(12'h008, 32'h1, 4'hF, RESP_SLVERR);
      reg_write(12'h200, 32'h1, 4'hF, RESP_SLVERR);
      reg_write(12'h011, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
      reg_write(12'h012, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
      reg_check(REG_DIAG_LOAD, 32'h0);

      // channel orderings and slow response takers
      axil_write(REG_DIAG_LOAD, 32'h0000_0111, 4'hF, resp, 2, 0);
      if (resp !== RESP_OKAY) fail("write with address ahead of data refused");
      reg_check(REG_DIAG_LOAD, 32'h0000_0111);
      axil_write(REG_DIAG_LOAD, 32'h0000_0112, 4'hF, resp, -2, 3);
      if (resp !== RESP_OKAY) fail("write with data ahead of address refused");
      axil_read(REG_DIAG_LOAD, data, resp, 3);
      if (data !== 32'h0000_0112 || resp !== RESP_OKAY) begin
        fail($sformatf("read with delayed rready: %08h response %b", data, resp));
      end

      // read and write of one register in the same cycle
      fork
        axil_write(REG_DIAG_LOAD, 32'h0000_0222, 4'hF, write_resp);
        axil_read(REG_DIAG_LOAD, read_data, read_resp);
      join
      if (write_resp !== RESP_OKAY || read_resp !== RESP_OKAY) begin
        fail("read and write in the same cycle refused");
      end
      if (axil_ar_cycle <= axil_w_cycle && read_data !== 32'h0000_0112) begin
        fail($sformatf("read alongside a write returned %08h, old value 00000112 expected", read_data));
      end
      if (axil_ar_cycle > axil_w_cycle && read_data !== 32'h0000_0222) begin
        fail($sformatf("read after a write returned %08h, new value 00000222 expected", read_data));
      end
      note($sformatf("read accepted at cycle %0d, write data at cycle %0d", axil_ar_cycle, axil_w_cycle));
      reg_check(REG_DIAG_LOAD, 32'h0000_0222);
      reg_write(REG_DIAG_LOAD, 32'h0);
    endtask

    localparam int UNPAIRED_RECORDS = 5;

    task test_events();
      longint start;
      int     expect_malformed;
      int     expect_unmapped;
      ready_mode = READY_HIGH;
      register_tests();

      // records of a disabled carrier and of one unmapped since reset, back to back
      reg_write(REG_CARRIER_MAP0, {4'h7, MAP0_RESET[27:0]});
      start = core_cycle + 2;
      plan_carrier(7, 4, start, 0.0, 0.0, 0.0, 1, 1, 0, EXPECT_NONE, 0);
      plan_carrier(11, 2, start, 0.0, 0.0, 0.0, 1, 1, 0, EXPECT_NONE, 0);
      commit_stage();
      while (!ingress_idle()) @(posedge core_clk);
      settle(100);
      reg_write(REG_CARRIER_MAP0, MAP0_RESET);
      expect_unmapped = 12;

      // site A records that never find a partner, on carriers 8 to 15 mapped
      // to slices 0 to 7 beside their own carriers
      reg_write(REG_CARRIER_MAP1, MAP0_RESET);
      start = core_cycle + 2;
      for (int c = 8; c < 16; c++) begin
        plan_carrier(c, UNPAIRED_RECORDS, start, 0.0, 0.0, 0.0, 1, 0, 0, EXPECT_NONE, 0);
      end
      commit_stage();

      // duplicate site A records of carrier 1, each dropped by the order rule
      start = core_cycle + 40;
      for (int k = 0; k < 3; k++) begin
        int seq;
        int case_index;
        seq        = next_seq[1];
        case_index = pick_case(0);
        expect_rb(1, seq, case_index, EXPECT_MANDATORY, 8'b10, start, 0);
        stage_record(0, 1, seq, case_index, start, 6 * k, KIND_RECORD);
        stage_record(0, 1, seq, case_index, start, 6 * k + 1, KIND_RECORD);
        stage_record(1, 1, seq, case_index, start, 6 * k + 2, KIND_RECORD);
        next_seq[1] = (seq + 1) % SLOT_SEQ;
      end
      plan_carrier(1, 1, start + 1, 0.0, 0.0, 0.0, 1, 1, 0, EXPECT_MANDATORY, 0);
      commit_stage();
      wait_results(4000);

      // Slice 0 fills with pairs behind a stopped egress, so malformed beats
      // queue in the ingress FIFO and are dropped on consecutive core cycles
      // once the egress runs again.
      ready_mode = READY_LOW;
      start = core_cycle + 2;
      plan_carrier(0, 48, start, 0.0, 0.0, 0.0, 1, 1, 4, EXPECT_MANDATORY, 0);
      expect_malformed = 0;
      for (int k = 0; k < 24; k++) begin
        record_kind_t kind;
        kind = (k % 8 == 5) ? KIND_BAD_RB : (k % 8 == 6) ? KIND_BAD_GROUP : (k % 8 == 7) ? KIND_NO_LAST :
               KIND_SINGLE;
        stage_record(k % 2, 9, 0, pick_case(0), start, 64 * 64 + k, kind);
        expect_malformed++;
      end
      commit_stage();
      settle(3000);
      if (s_axis_tready !== 1'b0) begin
        fail("ingress not held by the full slice behind a stopped egress");
      end
      ready_mode = READY_HIGH;
      wait_results(20000);

      // results of every slice at once, with floored ones; carriers 8 to 15
      // keep their unpaired heads
      start = core_cycle + 2;
      for (int c = 0; c < NUM_CARRIERS; c++) begin
        plan_carrier(c, 4, start, 0.0, 0.0, 0.0, 1, 1, 2, EXPECT_MANDATORY, 0);
      end
      commit_stage();
      wait_results(20000);

      // the unpaired records leave by age
      settle(AGE_LIMIT + 600);
      read_counters();
      check_count("DROP_MALFORMED", count_malformed, expect_malformed);
      check_count("DROP_UNMAPPED", count_unmapped, expect_unmapped);
      for (int s = 0; s < 8; s++) begin
        check_count($sformatf("DROP_AGE[%0d]", s), count_age[s], UNPAIRED_RECORDS);
        check_count($sformatf("DROP_ORDER[%0d]", s), count_order[s], (s == 1) ? 3 : 0);
      end
      check_conservation();
      note($sformatf("counters: %0d malformed, %0d unmapped, results %0d %0d %0d %0d %0d %0d %0d %0d",
                     count_malformed, count_unmapped, count_results[0], count_results[1], count_results[2],
                     count_results[3], count_results[4], count_results[5], count_results[6],
                     count_results[7]));

      // counter clear
      reg_write(REG_COUNTER_CLEAR, 32'h0);
      reg_check(REG_DROP_MALFORMED, count_malformed);
      reg_write(REG_COUNTER_CLEAR, 32'h1);
      read_counters();
      clear_tallies();
      check_count("DROP_MALFORMED after clear", count_malformed, 0);
      check_count("DROP_UNMAPPED after clear", count_unmapped, 0);
      for (int s = 0; s < 8; s++) begin
        check_count($sformatf("RESULTS[%0d] after clear", s), count_results[s], 0);
        check_count($sformatf("FLOORED[%0d] after clear", s), count_floored[s], 0);
        check_count($sformatf("DROP_AGE[%0d] after clear", s), count_age[s], 0);
        check_count($sformatf("DROP_ORDER[%0d] after clear", s), count_order[s], 0);
      end
      reg_check(REG_COUNTER_CLEAR, 32'h0);
    endtask

    // --------------------------------------------------------------------------
    // egress back-pressure with skewed sites
    // --------------------------------------------------------------------------
    // With one carrier per slice at the mission rate, the slices take about
    // 20 RBs after the egress stops before their site A buffers run out of
    // credits, so the hold is measured from the ingress stall.
    localparam int  BACKPRESSURE_RBS = 60;
    localparam real STALL_LIMIT_NS   = 8000.0;

    task test_backpressure();
      longint start;
      longint stop_at;
      ready_mode = READY_HIGH;
      start   = core_cycle + 2;
      stop_at = start + cycles_of_ns(3900.0) + 6 * longint'(MISSION_RB_CYCLES);
      plan_mission(MAPPED_CARRIERS, BACKPRESSURE_RBS, start, 3900.0, EXPECT_MANDATORY, 0);
      commit_stage();
      wait_until(stop_at);
      ready_mode = READY_LOW;
      while (s_axis_tready !== 1'b0 && core_cycle < stop_at + cycles_of_ns(STALL_LIMIT_NS)) begin
        @(posedge core_clk);
      end
      if (s_axis_tready !== 1'b0) begin
        fail($sformatf("ingress not held after %0.0f ns of egress back-pressure", STALL_LIMIT_NS));
      end
      note($sformatf("ingress held %0d cycles after egr_ready fell, egr_ready low for 2 us more",
                     core_cycle - stop_at));
      settle(int'(cycles_of_ns(2000.0)));
      if (s_axis_tready !== 1'b0) begin
        fail("ingress not held after 2 us of egress back-pressure");
      end
      ready_mode = READY_HIGH;
      wait_results(40000);
      settle(200);
      read_counters();
      check_no_drops(8'hFF);
      check_conservation();
    endtask

    // --------------------------------------------------------------------------
    // configuration change in mid-traffic
    // --------------------------------------------------------------------------
    task change_setting(int setting);
      logic [31:0] value;
      value = case_settings[setting];
      settings_active = setting + 1;
      if (value[15:0] != case_settings[setting - 1][15:0]) begin
        reg_write(REG_DIAG_LOAD, {16'h0, value[15:0]});
      end
      if (value[31:16] != case_settings[setting - 1][31:16]) begin
        reg_write(REG_SKETCH_SCALE, {16'h0, value[31:16]});
      end
      setting_done[setting] = core_cycle;
      note($sformatf("setting %0d written: diag %04h scale %04h", setting, value[15:0], value[31:16]));
    endtask

    task test_config();
      longint start;
      ready_mode = READY_HIGH;
      if (case_settings[0] !== {16'h1000, 16'h0}) begin
        fail($sformatf("setting 0 is %08h, not the register reset values", case_settings[0]));
      end
      start = core_cycle + 2;
      plan_mission(MAPPED_CARRIERS, 18, start, 300.0, EXPECT_MANDATORY, 0);
      commit_stage();
      wait_until(start + 6 * longint'(MISSION_RB_CYCLES));
      change_setting(1);
      wait_until(start + 12 * longint'(MISSION_RB_CYCLES));
      change_setting(2);
      wait_results(30000);
      for (int k = 0; k < NUM_SETTINGS; k++) begin
        note($sformatf("results under setting %0d: %0d", k, setting_seen[k]));
        if (setting_seen[k] == 0) begin
          fail($sformatf("no result under setting %0d", k));
        end
      end
      settle(200);
      read_counters();
      check_no_drops(8'hFF);
      check_conservation();
    endtask

    task finish_run();
      int open;
      open = 0;
      foreach (expected[key]) begin
        if (expected[key].mandatory && expected[key].seen == 0) open++;
      end
      if (open > 0) begin
        fail($sformatf("%0d expected results never arrived", open));
      end
      note($sformatf("run %s: %0d results checked, %0d errors", test_name, results_total, errors));
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL (%0d errors)", errors);
      end
      $finish;
    endtask
  endclass

  irc_runs runs;

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
      if (core_period_ns <= 0.0) core_period_ns = CORE_PERIOD_NS;
    end
    runs = new;
    void'($urandom(seed));
    link_phase_ns = real'($urandom % 2560) / 1000.0;
    case (test_name)
      "resets":       watchdog_us = 80.0;
      "remap":        watchdog_us = 80.0;
      default:        watchdog_us = 60.0;
    endcase
    runs.load_cases();
    runs.init_state();
    note($sformatf("run %s, seed %0d, core period %0.6f ns, link phase %0.3f ns",
                   test_name, seed, core_period_ns, link_phase_ns));
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, watchdog_us));
        runs.finish_run();
      end
    join_none
    initial_reset();
    runs.settle(4);
    case (test_name)
      "workload":     runs.test_workload();
      "latency":      runs.test_latency();
      "resets":       runs.test_resets();
      "egress":       runs.test_egress();
      "skew":         runs.test_skew();
      "drops":        runs.test_drops();
      "remap":        runs.test_remap();
      "events":       runs.test_events();
      "backpressure": runs.test_backpressure();
      "config":       runs.test_config();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    runs.finish_run();
  end

endmodule
