// ============================================================================
// tb_irc_joint_load.sv  --  joint matrix load against model vectors
// ============================================================================
module tb_irc_joint_load;

  localparam int NUM_PAIRS   = 160;
  localparam int NUM_ENTRIES = 36;

  logic        clk = 1'b0;
  logic        rst;
  logic        pair_ready;
  logic        pair_valid;
  logic [2:0]  pair_index;
  logic [63:0] pair_word_a;
  logic [63:0] pair_word_b;
  logic [32:0] pair_hdr_a;
  logic [32:0] pair_hdr_b;
  logic [15:0] cfg_diag_load;
  logic [15:0] cfg_sketch_scale;
  logic        ld_ready;
  logic        ld_valid;
  logic [5:0]  ld_index;
  logic [31:0] ld_data;
  logic        ld_last;
  logic [15:0] ld_tag;

  always #5 clk = ~clk;

  irc_joint_load dut (
    .clk              (clk),
    .rst              (rst),
    .test_mode        (1'b0),
    .pair_ready       (pair_ready),
    .pair_valid       (pair_valid),
    .pair_index       (pair_index),
    .pair_word_a      (pair_word_a),
    .pair_word_b      (pair_word_b),
    .pair_hdr_a       (pair_hdr_a),
    .pair_hdr_b       (pair_hdr_b),
    .cfg_diag_load    (cfg_diag_load),
    .cfg_sketch_scale (cfg_sketch_scale),
    .ld_ready         (ld_ready),
    .ld_valid         (ld_valid),
    .ld_index         (ld_index),
    .ld_data          (ld_data),
    .ld_last          (ld_last),
    .ld_tag           (ld_tag)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [1121:0] inputs   [NUM_PAIRS];
  logic [1167:0] expected [NUM_PAIRS];
  string         input_file;
  string         expected_file;

  initial begin
    if (!$value$plusargs("inputs=%s", input_file)) begin
      input_file = "tests/unit/irc_joint_load_inputs.hex";
    end
    if (!$value$plusargs("expected=%s", expected_file)) begin
      expected_file = "tests/unit/irc_joint_load_expected.hex";
    end
    $readmemh(input_file, inputs);
    $readmemh(expected_file, expected);
  end

  // ==========================================================================
  // Pair stream
  // ==========================================================================

  // Configuration and headers carry noise except with word 0, so that a
  // sample taken at any other word shows up as a wrong entry.
  task automatic drive_noise();
    pair_valid       <= 1'b0;
    pair_index       <= 3'($urandom);
    pair_word_a      <= {$urandom, $urandom};
    pair_word_b      <= {$urandom, $urandom};
    pair_hdr_a       <= {1'($urandom), $urandom};
    pair_hdr_b       <= {1'($urandom), $urandom};
    cfg_diag_load    <= 16'($urandom);
    cfg_sketch_scale <= 16'($urandom);
  endtask

  // The stream is driven on the falling edge, so that the gated word clocks
  // never race the inputs in either simulator.
  bit stream_done = 1'b0;

  initial begin
    rst = 1'b1;
    drive_noise();
    repeat (8) @(negedge clk);
    rst <= 1'b0;

    for (int k = 0; k < NUM_PAIRS; k++) begin
      do begin
        @(negedge clk);
        drive_noise();
      end while (!pair_ready || $urandom_range(3) == 0);
      for (int w = 0; w < 8; w++) begin
        if (w != 0) begin
          while ($urandom_range(4) == 0) begin
            @(negedge clk);
            drive_noise();
          end
          @(negedge clk);
          drive_noise();
        end
        pair_valid  <= 1'b1;
        pair_index  <= 3'(w);
        pair_word_a <= inputs[k][128*w +: 64];
        pair_word_b <= inputs[k][128*w + 64 +: 64];
        if (w == 0) begin
          pair_hdr_a       <= inputs[k][1024 +: 33];
          pair_hdr_b       <= inputs[k][1057 +: 33];
          cfg_diag_load    <= inputs[k][1090 +: 16];
          cfg_sketch_scale <= inputs[k][1106 +: 16];
        end
      end
      @(negedge clk);
      drive_noise();
    end
    stream_done = 1'b1;
  end

  // ==========================================================================
  // Engine model
  // ==========================================================================

  // ld_ready rises after a random wait and falls once the first entry of the
  // granted load is seen.
  bit granted = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      ld_ready <= 1'b0;
      granted  <= 1'b0;
    end else if (ld_valid && ld_index == 6'd0) begin
      ld_ready <= 1'b0;
      granted  <= 1'b0;
    end else if (ld_ready) begin
      granted <= 1'b1;
    end else if ($urandom_range(15) == 0) begin
      ld_ready <= 1'b1;
    end
  end

  // ==========================================================================
  // Checker
  // ==========================================================================

  int errors      = 0;
  int pair_count  = 0;
  int entry_count = 0;
  int next_entry  = 0;
  bit busy        = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      if (ld_valid || pair_ready) begin
        errors++;
        $display("ERROR: ld_valid or pair_ready during reset");
      end
    end else begin
      // busy from the cycle after word 0 up to the last entry
      if (pair_ready && busy && !(ld_valid && ld_last)) begin
        errors++;
        $display("ERROR: pair_ready high while pair %0d is held", pair_count);
      end
      if (pair_valid && pair_index == 3'd0) begin
        busy = 1'b1;
      end
      if (ld_valid && ld_last) begin
        busy = 1'b0;
      end

      if (ld_valid) begin
        logic [31:0] want;
        if (next_entry == 0 && !granted) begin
          errors++;
          $display("ERROR: pair %0d started without ld_ready", pair_count);
        end
        want = expected[pair_count][32*next_entry +: 32];
        if (ld_index !== 6'(next_entry) || ld_data !== want || ld_last !== (next_entry == NUM_ENTRIES - 1) || ld_tag !== expected[pair_count][1152 +: 16]) begin
          errors++;
          if (errors < 20) begin
            $display("ERROR: pair %0d entry %0d: index %0d data %h last %0d tag %h, expected data %h tag %h", pair_count, next_entry, ld_index, ld_data, ld_last, ld_tag, want, expected[pair_count][1152 +: 16]);
          end
        end
        entry_count++;
        next_entry++;
        if (next_entry == NUM_ENTRIES) begin
          next_entry = 0;
          pair_count++;
        end
      end
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  initial begin
    wait (stream_done);
    repeat (200) @(posedge clk);
    if (pair_count != NUM_PAIRS || next_entry != 0) begin
      errors++;
      $display("ERROR: %0d of %0d pairs loaded", pair_count, NUM_PAIRS);
    end
    if (errors != 0) begin
      $fatal(1, "tb_irc_joint_load: FAIL, %0d errors in %0d entries", errors, entry_count);
    end
    $display("tb_irc_joint_load: PASS, %0d pairs, %0d entries", pair_count, entry_count);
    $finish;
  end

endmodule
