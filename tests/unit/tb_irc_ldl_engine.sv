// ============================================================================
// tb_irc_ldl_engine.sv  --  LDL engine unit testbench against model vectors
// ============================================================================
`timescale 1ns / 1ps

module tb_irc_ldl_engine;

  parameter int NUM_CMUL = 2;

  localparam int  CASE_WORDS  = 70;
  localparam int  TAG_WORD    = 36;
  localparam int  RESULT_WORD = 37;
  localparam int  ETAG_WORD   = 69;
  localparam int  MAX_CASES   = 400;
  localparam int  II          = irc_ldl_sched_pkg::cmul_ii(NUM_CMUL);
  localparam int  LATENCY     = irc_ldl_sched_pkg::cmul_done_at(NUM_CMUL) + 3;
  localparam real PERIOD      = 1.162574;

  // ==========================================================================
  // Clock, reset, device
  // ==========================================================================

  logic          clk = 1'b0;
  logic          rst = 1'b1;
  logic          ld_ready;
  logic          ld_valid = 1'b0;
  logic [5:0]    ld_index = '0;
  logic [31:0]   ld_data = '0;
  logic          ld_last = 1'b0;
  logic [15:0]   ld_tag = '0;
  logic          fmt_ready = 1'b0;
  logic          eng_done;
  logic [1023:0] eng_result;
  logic [16:0]   eng_tag;

  always #(PERIOD / 2.0) clk = !clk;

  irc_ldl_engine #(
    .NUM_CMUL (NUM_CMUL)
  ) dut (
    .clk        (clk),
    .rst        (rst),
    .test_mode  (1'b0),
    .ld_ready   (ld_ready),
    .ld_valid   (ld_valid),
    .ld_index   (ld_index),
    .ld_data    (ld_data),
    .ld_last    (ld_last),
    .ld_tag     (ld_tag),
    .fmt_ready  (fmt_ready),
    .eng_done   (eng_done),
    .eng_result (eng_result),
    .eng_tag    (eng_tag)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [31:0] vectors [1 + MAX_CASES * CASE_WORDS];
  int          cases;
  string       path;

  function automatic logic [31:0] word_of(input int n, input int w);
    return vectors[1 + n * CASE_WORDS + w];
  endfunction

  // ==========================================================================
  // Stimulus plan
  // ==========================================================================

  // Cases before SPLIT see random load gaps and a slow formatter. The rest
  // are loaded as the front end loads them, 36 entries over 61 cycles from
  // ld_ready, into a formatter that frees its buffer ten cycles after each
  // result, and the result spacing there is the interval.
  int      split;
  int      cycle = 0;
  bit      steady = 1'b1;
  int      loaded = 0;
  int      checked = 0;
  int      errors = 0;
  longint  ld_last_cycle [MAX_CASES];
  longint  done_cycle [MAX_CASES];

  int last_seen = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (ld_valid && ld_last) begin
      ld_last_cycle[last_seen] = cycle;
      last_seen++;
    end
  end

  typedef enum int {
    DENSE,
    RANDOM,
    SPREAD
  } load_style_t;

  localparam int SPREAD_GAPS = 24;

  task automatic load_case(input int n, input load_style_t style);
    int idle;

    while (!ld_ready) begin
      @(posedge clk);
    end
    for (int e = 0; e < 36; e++) begin
      idle = 0;
      if (style == RANDOM && $urandom_range(0, 3) == 0) begin
        idle = $urandom_range(1, 4);
      end else if (style == SPREAD) begin
        idle = (e == 0) ? 1 : (e * SPREAD_GAPS) / 35 - ((e - 1) * SPREAD_GAPS) / 35;
      end
      if (idle > 0) begin
        ld_valid <= 1'b0;
        ld_last  <= 1'b0;
        repeat (idle) @(posedge clk);
      end
      ld_valid <= 1'b1;
      ld_index <= 6'(e);
      ld_data  <= word_of(n, e);
      ld_last  <= e == 35;
      ld_tag   <= word_of(n, TAG_WORD)[15:0];
      @(posedge clk);
    end
    ld_valid <= 1'b0;
    ld_last  <= 1'b0;
  endtask

  // ==========================================================================
  // Formatter model
  // ==========================================================================

  int busy_for = 0;

  always @(posedge clk) begin
    if (rst) begin
      fmt_ready <= 1'b0;
    end else if (eng_done) begin
      fmt_ready <= 1'b0;
      busy_for  <= steady ? 10 : $urandom_range(1, 300);
    end else if (busy_for > 1) begin
      busy_for <= busy_for - 1;
    end else begin
      fmt_ready <= steady || $urandom_range(0, 7) != 0;
      busy_for  <= 0;
    end
  end

  // ==========================================================================
  // Result check
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst && eng_done) begin
      logic [1023:0] expect_result;
      logic [16:0]   expect_tag;
      for (int w = 0; w < 32; w++) begin
        expect_result[32*w +: 32] = word_of(checked, RESULT_WORD + w);
      end
      expect_tag = word_of(checked, ETAG_WORD)[16:0];
      if (!fmt_ready) begin
        $error("eng_done while fmt_ready is low");
        errors++;
      end
      if (eng_result !== expect_result || eng_tag !== expect_tag) begin
        errors++;
        for (int w = 0; w < 32; w++) begin
          if (eng_result[32*w +: 32] !== expect_result[32*w +: 32]) begin
            $display("  word %0d: got %08h, expected %08h", w,
                     eng_result[32*w +: 32], expect_result[32*w +: 32]);
          end
        end
        if (eng_tag !== expect_tag) begin
          $display("  tag: got %05h, expected %05h", eng_tag, expect_tag);
        end
        $error("case %0d: result mismatch", checked);
      end
      done_cycle[checked] = cycle;
      checked++;
    end
  end

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    int     latency;
    int     first;
    real    interval;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/ldl_engine_vectors.hex";
    end
    $readmemh(path, vectors);
    cases = int'(vectors[0]);
    if (cases < 40 || cases > MAX_CASES) begin
      $fatal(1, "vector file %s: bad case count %0d", path, cases);
    end
    split = cases / 2;

    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);

    // one RB into an idle engine for the latency
    steady = 1'b1;
    load_case(0, DENSE);
    loaded = 1;
    wait (checked == 1);
    latency = int'(done_cycle[0] - ld_last_cycle[0]);
    steady  = 1'b0;

    // gaps in the load, slow formatter
    for (int n = 1; n < split; n++) begin
      load_case(n, RANDOM);
      loaded++;
    end
    wait (checked == split);
    @(posedge clk);

    // front-end spacing, prompt formatter
    steady = 1'b1;
    for (int n = split; n < cases; n++) begin
      load_case(n, SPREAD);
      loaded++;
    end
    wait (checked == cases);
    repeat (20) @(posedge clk);

    first    = split + 4;
    interval = real'(done_cycle[cases - 1] - done_cycle[first]) / real'(cases - 1 - first);

    $display("ldl engine NUM_CMUL %0d: %0d results checked, %0d errors", NUM_CMUL, checked, errors);
    $display("ldl engine NUM_CMUL %0d: latency %0d cycles from ld_last to eng_done", NUM_CMUL, latency);
    $display("ldl engine NUM_CMUL %0d: steady interval %.2f cycles per RB (II %0d)", NUM_CMUL, interval, II);

    if (latency != LATENCY) begin
      $error("latency %0d, expected %0d", latency, LATENCY);
      errors++;
    end
    if (interval > real'(II) + 0.01) begin
      $error("interval %.2f above II %0d", interval, II);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS tb_irc_ldl_engine");
    $finish;
  end

  initial begin
    #(PERIOD * 400000);
    $fatal(1, "timeout after %0d results", checked);
  end

endmodule
