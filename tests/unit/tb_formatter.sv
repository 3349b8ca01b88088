// ============================================================================
// tb_formatter.sv  --  result formatter timing unit test
// ============================================================================
`timescale 1ns/1ps

module tb_formatter;

  import irc_pkg::*;

  // ==========================================================================
  // Clock, reset and cycle count
  // ==========================================================================
  localparam real PERIOD = 1.162;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #(PERIOD / 2) clk = ~clk;

  // Cycle k ends at rising edge k. Stimulus changes on the falling edge.
  function automatic int cycle();
    return $rtoi($realtime / PERIOD + 0.1);
  endfunction

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic              fmt_ready;
  logic              eng_done   = 1'b0;
  logic [RES_W-1:0]  eng_result = '0;
  logic [RTAG_W-1:0] eng_tag    = '0;
  logic              res_pending;
  logic              res_pop    = 1'b0;
  logic              res_valid;
  logic              res_last;
  logic [127:0]      res_data;
  logic [RTAG_W-1:0] res_tag;

  irc_formatter u_formatter (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (1'b0),
    .fmt_ready   (fmt_ready),
    .eng_done    (eng_done),
    .eng_result  (eng_result),
    .eng_tag     (eng_tag),
    .res_pending (res_pending),
    .res_pop     (res_pop),
    .res_valid   (res_valid),
    .res_last    (res_last),
    .res_data    (res_data),
    .res_tag     (res_tag)
  );

  // ==========================================================================
  // Beat monitor
  // ==========================================================================
  int               errors = 0;
  int               pop_cycle = -100;
  int               beats = 0;
  logic [RES_W-1:0]  expect_result;
  logic [RTAG_W-1:0] expect_tag;
  logic [RES_W-1:0]  popped_result;
  logic [RTAG_W-1:0] popped_tag;

  always @(posedge clk) begin
    if (!rst) begin
      if (res_valid) begin
        if (cycle() != pop_cycle + 2 + beats) begin
          $error("beat %0d in cycle %0d, pop in %0d", beats, cycle(), pop_cycle);
          errors++;
        end
        if (res_data != popped_result[128 * beats +: 128] || res_tag != popped_tag) begin
          $error("beat %0d data %h tag %h", beats, res_data, res_tag);
          errors++;
        end
        if (res_last != (beats == 7)) begin
          $error("res_last %b on beat %0d", res_last, beats);
          errors++;
        end
        beats++;
      end else if (beats != 0 && beats != 8) begin
        $error("gap after beat %0d in cycle %0d", beats, cycle());
        errors++;
      end
    end
  end

  // ==========================================================================
  // Stimulus tasks
  // ==========================================================================
  task automatic step();
    @(negedge clk);
    eng_done = 1'b0;
    res_pop  = 1'b0;
  endtask

  task automatic expect_bit(input string what, input logic got, input logic want);
    if (got !== want) begin
      $error("%s is %b, expected %b in cycle %0d", what, got, want, cycle());
      errors++;
    end
  endtask

  task automatic deliver(input int n);
    int done_cycle;
    while (!fmt_ready) begin
      step();
    end
    for (int w = 0; w < RES_W / 32; w++) begin
      eng_result[32 * w +: 32] = $urandom() ^ (n << 24);
    end
    eng_tag    = 17'($urandom());
    eng_done   = 1'b1;
    done_cycle = cycle();
    expect_result = eng_result;
    expect_tag    = eng_tag;
    @(negedge clk);
    eng_done = 1'b0;
    expect_bit("res_pending one cycle after eng_done", res_pending, 1'b1);
    expect_bit("fmt_ready with a result held", fmt_ready, 1'b0);
    if (cycle() != done_cycle + 1) begin
      $error("eng_done to res_pending, %0d cycles", cycle() - done_cycle);
      errors++;
    end
  endtask

  task automatic pop(input int delay);
    repeat (delay) begin
      step();
      expect_bit("res_pending while held", res_pending, 1'b1);
    end
    res_pop       = 1'b1;
    pop_cycle     = cycle();
    beats         = 0;
    popped_result = expect_result;
    popped_tag    = expect_tag;
    step();
    expect_bit("res_pending in the cycle after the pop", res_pending, 1'b1);
    step();
    expect_bit("res_pending two cycles after the pop", res_pending, 1'b0);
    repeat (6) begin
      step();
      expect_bit("fmt_ready while sending", fmt_ready, 1'b0);
    end
    step();
    expect_bit("fmt_ready after the last beat is read", fmt_ready, 1'b1);
    if (beats != 7) begin
      $error("%0d beats by cycle %0d", beats, cycle());
      errors++;
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  initial begin
    repeat (4) step();
    rst = 1'b0;
    step();
    expect_bit("res_pending after reset", res_pending, 1'b0);
    expect_bit("fmt_ready after reset", fmt_ready, 1'b1);

    for (int n = 0; n < 20; n++) begin
      deliver(n);
      pop(n % 4);
    end

    // back to back: the next result is loaded in the first ready cycle
    deliver(20);
    pop(0);
    deliver(21);
    pop(0);
    repeat (4) step();

    if (beats != 8) begin
      $error("last result ended after %0d beats", beats);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_formatter");
    end else begin
      $error("FAIL tb_formatter: %0d errors", errors);
    end
    $finish;
  end

endmodule
