// ============================================================================
// tb_slice_path.sv  --  site buffers, aligner and pair reader unit test
// ============================================================================
`timescale 1ns/1ps

module tb_slice_path;

  import irc_pkg::*;

  // ==========================================================================
  // Clock, reset and cycle count
  // ==========================================================================
  localparam real PERIOD = 1.162;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #(PERIOD / 2) clk = ~clk;

  // Cycle k ends at rising edge k. Derived from time, not counted, so that
  // no process races a counter update at the edge.
  function automatic int cycle();
    return $rtoi($realtime / PERIOD + 0.1);
  endfunction

  // ==========================================================================
  // Device under test
  // ==========================================================================
  // Stimulus drives the aligner as the slice's input registers do, so every
  // cycle count below is one less than at the slice port.
  logic              bcast_valid = 1'b0;
  logic              bcast_first = 1'b0;
  logic              bcast_last  = 1'b0;
  logic [127:0]      bcast_data  = '0;
  logic [HDR_W-1:0]  bcast_header = '0;
  logic              bcast_hold  = 1'b0;
  logic              pair_ready  = 1'b1;
  logic              test_mode   = 1'b0;

  logic              wr_en_a;
  logic              wr_en_b;
  logic [4:0]        wr_slot;
  logic [1:0]        wr_beat;
  logic              pair_avail;
  logic [4:0]        pair_slot_a;
  logic [4:0]        pair_slot_b;
  logic              pair_take;
  logic [HDR_W-1:0]  hdr_a;
  logic [HDR_W-1:0]  hdr_b;
  logic              release_valid;
  logic [4:0]        release_slot_a;
  logic [4:0]        release_slot_b;
  logic [1:0]        cred_free;
  logic [1:0]        evt_age_drop;
  logic [1:0]        evt_order_drop;
  logic              rd_load;
  logic [4:0]        rd_slot_a;
  logic [4:0]        rd_slot_b;
  logic [2:0]        rd_word;
  logic              rd_en;
  logic              rd_accepted_a;
  logic              rd_accepted_b;
  logic [63:0]       pair_word_a;
  logic [63:0]       pair_word_b;
  logic              pair_valid;
  logic [2:0]        pair_index;
  logic [HDR_W-1:0]  pair_hdr_a;
  logic [HDR_W-1:0]  pair_hdr_b;
  logic              reader_busy;

  irc_aligner u_aligner (
    .clk            (clk),
    .rst            (rst),
    .test_mode      (test_mode),
    .bcast_valid    (bcast_valid),
    .bcast_first    (bcast_first),
    .bcast_last     (bcast_last),
    .bcast_header   (bcast_header),
    .bcast_hold     (bcast_hold),
    .wr_en_a        (wr_en_a),
    .wr_en_b        (wr_en_b),
    .wr_slot        (wr_slot),
    .wr_beat        (wr_beat),
    .pair_avail     (pair_avail),
    .pair_slot_a    (pair_slot_a),
    .pair_slot_b    (pair_slot_b),
    .pair_take      (pair_take),
    .hdr_a          (hdr_a),
    .hdr_b          (hdr_b),
    .release_valid  (release_valid),
    .release_slot_a (release_slot_a),
    .release_slot_b (release_slot_b),
    .cred_free      (cred_free),
    .evt_age_drop   (evt_age_drop),
    .evt_order_drop (evt_order_drop)
  );

  irc_site_buffer u_buffer_a (
    .clk         (clk),
    .rst         (rst),
    .wr_en       (wr_en_a),
    .wr_slot     (wr_slot),
    .wr_beat     (wr_beat),
    .wr_data     (bcast_data),
    .rd_load     (rd_load),
    .rd_slot     (rd_slot_a),
    .rd_word     (rd_word),
    .rd_en       (rd_en),
    .rd_accepted (rd_accepted_a),
    .rd_data     (pair_word_a)
  );

  irc_site_buffer u_buffer_b (
    .clk         (clk),
    .rst         (rst),
    .wr_en       (wr_en_b),
    .wr_slot     (wr_slot),
    .wr_beat     (wr_beat),
    .wr_data     (bcast_data),
    .rd_load     (rd_load),
    .rd_slot     (rd_slot_b),
    .rd_word     (rd_word),
    .rd_en       (rd_en),
    .rd_accepted (rd_accepted_b),
    .rd_data     (pair_word_b)
  );

  irc_pair_reader u_reader (
    .clk            (clk),
    .rst            (rst),
    .pair_avail     (pair_avail),
    .pair_slot_a    (pair_slot_a),
    .pair_slot_b    (pair_slot_b),
    .pair_take      (pair_take),
    .hdr_a          (hdr_a),
    .hdr_b          (hdr_b),
    .wr_en_a        (wr_en_a),
    .wr_en_b        (wr_en_b),
    .rd_load        (rd_load),
    .rd_slot_a      (rd_slot_a),
    .rd_slot_b      (rd_slot_b),
    .rd_word        (rd_word),
    .rd_en          (rd_en),
    .release_valid  (release_valid),
    .release_slot_a (release_slot_a),
    .release_slot_b (release_slot_b),
    .pair_ready     (pair_ready),
    .pair_valid     (pair_valid),
    .pair_index     (pair_index),
    .pair_hdr_a     (pair_hdr_a),
    .pair_hdr_b     (pair_hdr_b),
    .busy           (reader_busy)
  );

  // ==========================================================================
  // Sent records
  // ==========================================================================
  localparam int MAX_RECORDS = 4096;

  int          sent_count = 0;
  logic        sent_site   [MAX_RECORDS];
  logic [3:0]  sent_carrier[MAX_RECORDS];
  logic [8:0]  sent_rb     [MAX_RECORDS];
  logic [2:0]  sent_group  [MAX_RECORDS];
  logic        sent_used   [MAX_RECORDS];

  function automatic logic [63:0] record_word(int serial, int w);
    return {8'hA5, 16'(serial), 24'(serial * 40503 + w * 977), 8'(w), 8'h5A};
  endfunction

  function automatic logic [15:0] record_exps(int serial);
    return 16'(serial * 7919 + 4660);
  endfunction

  // ==========================================================================
  // Credits, modelled as the top keeps them
  // ==========================================================================
  int credit [2];
  int errors = 0;

  always @(posedge clk) begin
    if (!rst) begin
      for (int s = 0; s < 2; s++) begin
        if (cred_free[s]) begin
          credit[s] = credit[s] + 1;
          if (credit[s] > SLOTS) begin
            $error("site %0d credit above %0d at cycle %0d", s, SLOTS, cycle());
            errors++;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Events and collisions
  // ==========================================================================
  int age_drops   [2];
  int order_drops [2];
  int last_age_cycle [2];
  int last_order_cycle [2];
  int collisions = 0;

  always @(posedge clk) begin
    if (!rst) begin
      for (int s = 0; s < 2; s++) begin
        if (evt_age_drop[s]) begin
          age_drops[s]++;
          last_age_cycle[s] = cycle();
        end
        if (evt_order_drop[s]) begin
          order_drops[s]++;
          last_order_cycle[s] = cycle();
        end
      end
      if (u_reader.reading && (wr_en_a || wr_en_b)) begin
        collisions++;
        if (rd_en || rd_accepted_a || rd_accepted_b) begin
          $error("read made against a write at cycle %0d", cycle());
          errors++;
        end
      end
    end
  end

  // ==========================================================================
  // Pair stream check
  // ==========================================================================
  int pairs = 0;
  int expect_index = 0;
  int serial_a = -1;
  int serial_b = -1;
  int first_word_cycle = 0;

  function automatic int claim(logic site, logic [HDR_W-1:0] hdr);
    for (int n = 0; n < sent_count; n++) begin
      if (!sent_used[n] && sent_site[n] == site && sent_carrier[n] == hdr[HDR_CAR_LO +: 4] &&
          sent_rb[n] == hdr[HDR_RB_LO +: 9] && sent_group[n] == hdr[HDR_GRP_LO +: 3]) begin
        sent_used[n] = 1'b1;
        return n;
      end
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    if (!rst && pair_valid) begin
      if (pair_index != 3'(expect_index)) begin
        $error("pair index %0d, expected %0d at cycle %0d", pair_index, expect_index, cycle());
        errors++;
      end
      if (pair_index == 3'd0) begin
        first_word_cycle = cycle();
        serial_a = claim(1'b0, pair_hdr_a);
        serial_b = claim(1'b1, pair_hdr_b);
        if (serial_a < 0 || serial_b < 0) begin
          $error("pair of unknown records at cycle %0d: A %h B %h", cycle(), pair_hdr_a, pair_hdr_b);
          errors++;
        end
        if (pair_hdr_a[0] != 1'b0 || pair_hdr_b[0] != 1'b1 || pair_hdr_a[16:1] != pair_hdr_b[16:1]) begin
          $error("pair headers disagree at cycle %0d: A %h B %h", cycle(), pair_hdr_a, pair_hdr_b);
          errors++;
        end
        if (serial_a >= 0 && pair_hdr_a[HDR_EXP_LO +: 16] != record_exps(serial_a)) begin
          $error("site A exponents wrong at cycle %0d", cycle());
          errors++;
        end
        if (serial_b >= 0 && pair_hdr_b[HDR_EXP_LO +: 16] != record_exps(serial_b)) begin
          $error("site B exponents wrong at cycle %0d", cycle());
          errors++;
        end
      end
      if (serial_a >= 0 && pair_word_a != record_word(serial_a, int'(pair_index))) begin
        $error("site A word %0d is %h, expected %h at cycle %0d", pair_index, pair_word_a, record_word(serial_a, int'(pair_index)), cycle());
        errors++;
      end
      if (serial_b >= 0 && pair_word_b != record_word(serial_b, int'(pair_index))) begin
        $error("site B word %0d is %h, expected %h at cycle %0d", pair_index, pair_word_b, record_word(serial_b, int'(pair_index)), cycle());
        errors++;
      end
      if (pair_index == 3'd7) begin
        pairs++;
        expect_index = 0;
      end else begin
        expect_index = expect_index + 1;
      end
    end
  end

  // ==========================================================================
  // Stimulus tasks
  // ==========================================================================
  int last_beat_cycle = 0;
  int first_beat_cycle = 0;

  task automatic send_record(input logic site, input int carrier, input int rb, input int group, input bit use_credit = 1'b1);
    int serial;
    while (use_credit && credit[site] == 0) begin
      quiet_cycle();
    end
    if (use_credit) begin
      credit[site] = credit[site] - 1;
    end
    serial = sent_count;
    sent_site[serial]    = site;
    sent_carrier[serial] = 4'(carrier);
    sent_rb[serial]      = 9'(rb);
    sent_group[serial]   = 3'(group);
    sent_used[serial]    = 1'b0;
    sent_count++;
    for (int k = 0; k < 4; k++) begin
      @(negedge clk);
      bcast_valid  = 1'b1;
      bcast_first  = k == 0;
      bcast_last   = k == 3;
      bcast_data   = {record_word(serial, 2 * k + 1), record_word(serial, 2 * k)};
      bcast_header = k == 0 ? {record_exps(serial), 3'(group), 9'(rb), 4'(carrier), site} : '0;
      if (k == 0) begin
        first_beat_cycle = cycle();
      end
    end
    last_beat_cycle = cycle();
  endtask

  // Stimulus changes on the falling edge, away from the sampling edge.
  task automatic quiet_cycle();
    @(negedge clk);
    bcast_valid = 1'b0;
    bcast_first = 1'b0;
    bcast_last  = 1'b0;
  endtask

  task automatic idle(input int n);
    repeat (n) quiet_cycle();
  endtask

  task automatic restart();
    @(negedge clk);
    rst = 1'b1;
    idle(3);
    rst = 1'b0;
    credit[0] = SLOTS;
    credit[1] = SLOTS;
    for (int s = 0; s < 2; s++) begin
      age_drops[s]   = 0;
      order_drops[s] = 0;
    end
    pairs      = 0;
    sent_count = 0;
    collisions = 0;
    idle(2);
  endtask

  task automatic expect_equal(input string what, input int got, input int want);
    if (got != want) begin
      $error("%s: %0d, expected %0d", what, got, want);
      errors++;
    end else begin
      $display("  %-44s %0d", what, got);
    end
  endtask

  task automatic expect_within(input string what, input int got, input int low, input int high);
    if (got < low || got > high) begin
      $error("%s: %0d, expected %0d to %0d", what, got, low, high);
      errors++;
    end else begin
      $display("  %-44s %0d", what, got);
    end
  endtask

  task automatic expect_balanced();
    idle(60);
    expect_equal("site A credits back", credit[0], SLOTS);
    expect_equal("site B credits back", credit[1], SLOTS);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  int seed_value = 1;
  int mark;

  initial begin
    if ($value$plusargs("seed=%d", seed_value)) begin
      $display("seed %0d", seed_value);
      void'($urandom(seed_value));
    end

    // opposite carrier orders
    $display("opposite carrier orders");
    restart();
    for (int rb = 0; rb < 20; rb++) begin
      send_record(1'b0, 4, rb, 1);
      send_record(1'b1, 5, rb, 1);
      send_record(1'b0, 5, rb, 1);
      send_record(1'b1, 4, rb, 1);
    end
    idle(400);
    expect_equal("pairs", pairs, 40);
    expect_equal("drops", age_drops[0] + age_drops[1] + order_drops[0] + order_drops[1], 0);
    expect_balanced();

    // latency of an isolated pair
    $display("isolated pair latency");
    restart();
    send_record(1'b0, 9, 100, 3);
    idle(20);
    send_record(1'b1, 9, 100, 3);
    mark = last_beat_cycle;
    idle(40);
    expect_equal("pairs", pairs, 1);
    expect_equal("last beat to first pair word, cycles", first_word_cycle - mark, 8);
    expect_balanced();

    // per-carrier skew: B late on carrier 2, A late on carrier 3
    $display("per-carrier skew");
    restart();
    for (int rb = 0; rb < 36; rb++) begin
      if (rb < 30) begin
        send_record(1'b0, 2, rb, 0);
        send_record(1'b1, 3, rb, 0);
      end
      if (rb >= 6) begin
        send_record(1'b1, 2, rb - 6, 0);
      end
      if (rb >= 5 && rb < 35) begin
        send_record(1'b0, 3, rb - 5, 0);
      end
    end
    idle(600);
    expect_equal("pairs", pairs, 60);
    expect_equal("drops", age_drops[0] + age_drops[1] + order_drops[0] + order_drops[1], 0);
    expect_balanced();

    // age drop at the limit
    $display("age drop at the limit");
    restart();
    send_record(1'b0, 1, 3, 2);
    mark = first_beat_cycle;
    while (cycle() < mark + AGE_LIMIT + 5) begin
      quiet_cycle();
    end
    expect_equal("site A age drops at the limit", age_drops[0], 0);
    idle(40);
    expect_equal("site A age drops", age_drops[0], 1);
    expect_within("first beat to age drop, cycles", last_age_cycle[0] - mark, AGE_LIMIT + 5, AGE_LIMIT + 36);
    expect_balanced();

    // age drop with the hold frozen for 700 cycles
    $display("age drop with bcast_hold");
    restart();
    send_record(1'b1, 1, 3, 2);
    mark = first_beat_cycle;
    idle(1000);
    bcast_hold = 1'b1;
    idle(700);
    bcast_hold = 1'b0;
    while (cycle() < mark + AGE_LIMIT + 40) begin
      quiet_cycle();
    end
    expect_equal("site B age drops while the hold counts", age_drops[1], 0);
    idle(700);
    expect_equal("site B age drops", age_drops[1], 1);
    expect_within("first beat to age drop less hold, cycles", last_age_cycle[1] - mark - 700, AGE_LIMIT + 5, AGE_LIMIT + 36);
    expect_balanced();

    // a partner just inside the limit still pairs
    $display("partner inside the limit");
    restart();
    send_record(1'b0, 7, 11, 4);
    mark = first_beat_cycle;
    while (cycle() < mark + AGE_LIMIT - 8) begin
      quiet_cycle();
    end
    send_record(1'b1, 7, 11, 4);
    idle(100);
    expect_equal("pairs", pairs, 1);
    expect_equal("age drops", age_drops[0] + age_drops[1], 0);
    expect_balanced();

    // the earlier head goes at once
    $display("order drop of the earlier head");
    restart();
    send_record(1'b0, 6, 5, 0);
    send_record(1'b0, 6, 9, 0);
    idle(10);
    expect_equal("site A order drops before B", order_drops[0], 0);
    send_record(1'b1, 6, 9, 0);
    mark = last_beat_cycle;
    idle(40);
    expect_equal("site A order drops", order_drops[0], 1);
    expect_equal("last beat to order drop, cycles", last_order_cycle[0] - mark, 4);
    expect_equal("pairs", pairs, 1);
    expect_balanced();

    $display("order drop of site B's head");
    restart();
    send_record(1'b1, 6, 12, 0);
    send_record(1'b0, 6, 20, 0);
    idle(40);
    expect_equal("site B order drops", order_drops[1], 1);
    send_record(1'b1, 6, 20, 0);
    idle(40);
    expect_equal("pairs", pairs, 1);
    expect_balanced();

    $display("order drop across the slot wrap");
    restart();
    send_record(1'b0, 6, 272, 6);
    send_record(1'b1, 6, 0, 0);
    idle(40);
    expect_equal("site A order drops", order_drops[0], 1);
    expect_equal("site B order drops", order_drops[1], 0);
    send_record(1'b0, 6, 0, 0);
    idle(40);
    expect_equal("pairs", pairs, 1);
    expect_equal("age drops", age_drops[0] + age_drops[1], 0);
    expect_balanced();

    // a record sent without a credit finds no slot and is discarded
    $display("record beyond the buffer");
    restart();
    for (int rb = 0; rb < 32; rb++) begin
      send_record(1'b0, 8, rb, 1);
    end
    send_record(1'b0, 8, 32, 1, 1'b0);
    sent_used[sent_count - 1] = 1'b1;
    for (int rb = 0; rb < 33; rb++) begin
      send_record(1'b1, 8, rb, 1);
    end
    idle(AGE_LIMIT + 40);
    expect_equal("pairs", pairs, 32);
    expect_equal("site B age drops", age_drops[1], 1);
    expect_equal("other drops", age_drops[0] + order_drops[0] + order_drops[1], 0);
    expect_balanced();

    // random traffic with skew, reader stalls and collisions
    $display("random traffic");
    restart();
    fork
      begin
        for (int n = 0; n < 400; n++) begin
          int carrier;
          int rb;
          carrier = (n / 2) % 3;
          rb      = n / 6;
          if (n % 2 == 0) begin
            send_record(1'b0, carrier, rb, 5);
          end
          if (n >= 40 && n % 2 == 1) begin
            send_record(1'b1, ((n - 40) / 2) % 3, (n - 40) / 6, 5);
          end
          if ($urandom_range(0, 3) == 0) begin
            idle($urandom_range(1, 6));
          end
        end
        for (int n = 360; n < 400; n += 2) begin
          send_record(1'b1, (n / 2) % 3, n / 6, 5);
        end
        quiet_cycle();
      end
      begin
        repeat (6000) begin
          @(negedge clk);
          pair_ready = $urandom_range(0, 2) != 0;
        end
        pair_ready = 1'b1;
      end
    join
    idle(800);
    expect_equal("pairs", pairs, 200);
    expect_equal("drops", age_drops[0] + age_drops[1] + order_drops[0] + order_drops[1], 0);
    if (collisions == 0) begin
      $error("no write met a read");
      errors++;
    end
    $display("  %-44s %0d", "reads held by a write", collisions);
    expect_balanced();

    if (errors == 0) begin
      $display("PASS tb_slice_path");
    end else begin
      $error("FAIL tb_slice_path: %0d errors", errors);
    end
    $finish;
  end

endmodule
