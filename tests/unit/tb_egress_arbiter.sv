// ============================================================================
// tb_egress_arbiter.sv  --  all slices busy, results without gaps
// ============================================================================
`timescale 1ns / 1ps

module tb_egress_arbiter;

  localparam real PERIOD  = 1.162574;
  localparam int  RESULTS = 400;

  logic              clk = 1'b0;
  logic              rst = 1'b1;
  int                refill_min = 0;
  int                refill_max = 0;
  logic              enable = 1'b1;

  logic [7:0]        res_pending;
  logic [7:0]        res_pop;
  logic [7:0]        res_valid;
  logic [7:0]        res_last;
  logic [7:0][127:0] res_data;
  logic [7:0][16:0]  res_tag;
  int                popped [8];

  logic              egr_valid;
  logic              egr_last;
  logic [127:0]      egr_data;
  logic [19:0]       egr_tag;

  int                beats = 0;
  int                results = 0;
  int                gaps = 0;
  int                order_errors = 0;
  int                previous_slice = 7;
  logic              started = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  irc_result_path u_dut (
    .clk         (clk),
    .rst         (rst),
    .res_pending (res_pending),
    .res_pop     (res_pop),
    .res_valid   (res_valid),
    .res_last    (res_last),
    .res_data    (res_data),
    .res_tag     (res_tag),
    .egr_ready   (1'b1),
    .egr_valid   (egr_valid),
    .egr_last    (egr_last),
    .egr_data    (egr_data),
    .egr_tag     (egr_tag)
  );

  for (genvar s = 0; s < 8; s++) begin : g_source
    tb_result_source #(.SLICE(s)) u_source (
      .clk         (clk),
      .rst         (rst),
      .refill_min  (refill_min),
      .refill_max  (refill_max),
      .enable      (enable),
      .res_pending (res_pending[s]),
      .res_pop     (res_pop[s]),
      .res_valid   (res_valid[s]),
      .res_last    (res_last[s]),
      .res_data    (res_data[s]),
      .res_tag     (res_tag[s]),
      .popped      (popped[s])
    );
  end

  // ==========================================================================
  // Occupancy and order
  // ==========================================================================
  // Pending flags reach the arbiter at different times after reset, so the
  // first round may open with a bubble; from the ninth result on the
  // egress must carry a beat in every cycle.
  always @(posedge clk) begin
    if (!rst && results < RESULTS) begin
      if (egr_valid) begin
        if (!started) begin
          $display("first beat %0t", $time);
        end
        started <= 1'b1;
        beats++;
        if (egr_last) begin
          results++;
        end
        if (beats % 8 == 1 && results > 0 && int'(egr_tag[19:17]) != (previous_slice + 1) % 8) begin
          $error("result from slice %0d after slice %0d", egr_tag[19:17], previous_slice);
          order_errors++;
        end
        if (beats % 8 == 1) begin
          previous_slice = int'(egr_tag[19:17]);
        end
      end else if (results >= 8) begin
        gaps++;
      end
    end
  end

  initial begin
    repeat (10) @(posedge clk);
    rst <= 1'b0;
    while (results < RESULTS) begin
      @(posedge clk);
    end
    $display("%0d results, %0d beats, %0d idle cycles after the eighth result", results, beats, gaps);
    if (gaps == 0 && order_errors == 0 && beats == 8 * RESULTS) begin
      $display("PASS tb_egress_arbiter");
    end else begin
      $error("FAIL tb_egress_arbiter");
    end
    $finish;
  end

endmodule
