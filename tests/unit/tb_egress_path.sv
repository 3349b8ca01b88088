// ============================================================================
// tb_egress_path.sv  --  egress under every ready pattern
// ============================================================================
`timescale 1ns / 1ps

module tb_egress_path;

  localparam real PERIOD = 1.162574;
  localparam int  RESULTS_PER_PATTERN = 300;

  logic              clk = 1'b0;
  logic              rst = 1'b1;
  int                refill_min = 0;
  int                refill_max = 40;
  logic              enable = 1'b0;

  logic [7:0]        res_pending;
  logic [7:0]        res_pop;
  logic [7:0]        res_valid;
  logic [7:0]        res_last;
  logic [7:0][127:0] res_data;
  logic [7:0][16:0]  res_tag;
  int                popped [8];

  logic              egr_ready;
  logic              egr_valid;
  logic              egr_last;
  logic [127:0]      egr_data;
  logic [19:0]       egr_tag;

  int                pattern;
  int                received [8] = '{default: 0};
  int                received_total = 0;
  int                current_slice = 0;
  int                current_beat = 0;
  int                errors = 0;
  logic              held_valid = 1'b0;
  logic [148:0]      held_beat;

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
    .egr_ready   (egr_ready),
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
  // Receiver ready patterns
  // ==========================================================================
  // 0 random, 1 toggling every cycle, 2 raised in the cycle that valid is
  // seen, 3 raised one cycle after valid is seen, 4 always high
  logic ready_toggle;
  logic ready_late;
  logic ready_random;

  always_ff @(posedge clk) begin
    ready_toggle <= rst ? 1'b0 : ~ready_toggle;
    ready_late   <= egr_valid & ~(ready_late & egr_valid) & ($urandom_range(3, 0) != 0);
    ready_random <= $urandom_range(1, 0);
  end

  always_comb begin
    case (pattern)
      0:       egr_ready = ready_random;
      1:       egr_ready = ready_toggle;
      2:       egr_ready = egr_valid & ready_random;
      3:       egr_ready = ready_late;
      default: egr_ready = 1'b1;
    endcase
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  function automatic logic [127:0] beat_data(int slice, int number, int index);
    return {32'(slice), 32'(number), 32'(index), 32'(number * 2654435761 + index * 40503 + slice)};
  endfunction

  always @(posedge clk) begin
    if (!rst) begin
      // a beat offered and not taken stays exactly as it was
      if (held_valid && !(egr_valid && {egr_last, egr_tag, egr_data} == held_beat)) begin
        $error("beat changed or withdrawn while not ready");
        errors++;
      end
      held_valid <= egr_valid & ~egr_ready;
      held_beat  <= {egr_last, egr_tag, egr_data};

      if (egr_valid && egr_ready) begin
        int slice;
        slice = int'(egr_tag[19:17]);
        if (current_beat == 0) begin
          current_slice = slice;
        end
        if (slice != current_slice) begin
          $error("slice %0d beat inside a result of slice %0d", slice, current_slice);
          errors++;
        end
        if (egr_data != beat_data(slice, received[slice], current_beat) ||
            egr_tag[16:0] != 17'(received[slice]) ||
            egr_last != (current_beat == 7)) begin
          $error("slice %0d result %0d beat %0d: got %h tag %h last %b",
                 slice, received[slice], current_beat, egr_data, egr_tag, egr_last);
          errors++;
        end
        if (current_beat == 7) begin
          current_beat = 0;
          received[slice]++;
          received_total++;
        end else begin
          current_beat++;
        end
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    int popped_total;
    pattern = 0;
    repeat (10) @(posedge clk);
    rst <= 1'b0;

    for (int p = 0; p < 5; p++) begin
      int start;
      pattern    = p;
      refill_max = (p == 4) ? 4 : 40;
      enable     = 1'b1;
      start      = received_total;
      while (received_total - start < RESULTS_PER_PATTERN) begin
        @(posedge clk);
      end
      enable = 1'b0;
      repeat (3000) @(posedge clk);
      popped_total = 0;
      for (int s = 0; s < 8; s++) begin
        popped_total += popped[s];
        if (received[s] != popped[s]) begin
          $error("pattern %0d slice %0d: %0d results popped, %0d received", p, s, popped[s], received[s]);
          errors++;
        end
      end
      $display("pattern %0d: %0d results received in all", p, popped_total);
    end

    if (errors == 0) begin
      $display("PASS tb_egress_path");
    end else begin
      $error("FAIL tb_egress_path: %0d errors", errors);
    end
    $finish;
  end

endmodule
