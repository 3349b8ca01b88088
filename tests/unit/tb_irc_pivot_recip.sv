// ============================================================================
// tb_irc_pivot_recip.sv  --  pivot reciprocal against model vectors
// ============================================================================
module tb_irc_pivot_recip;

  localparam int NUM_VECTORS = 33024;
  localparam int LATENCY     = 6;

  logic        clk = 1'b0;
  logic        rst;
  logic        in_valid;
  logic [15:0] in_pivot;
  logic        out_valid;
  logic [15:0] out_mant;
  logic [2:0]  out_shift;
  logic        out_floored;

  always #5 clk = ~clk;

  irc_pivot_recip dut (
    .clk         (clk),
    .rst         (rst),
    .in_valid    (in_valid),
    .in_pivot    (in_pivot),
    .out_valid   (out_valid),
    .out_mant    (out_mant),
    .out_shift   (out_shift),
    .out_floored (out_floored)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  // {pivot[15:0], mant[15:0], shift[3:0], floored[3:0]}
  logic [39:0] vectors [NUM_VECTORS];
  string       vector_file;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/unit/irc_pivot_recip_vectors.hex";
    end
    $readmemh(vector_file, vectors);
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  bit done = 1'b0;

  initial begin
    rst      = 1'b1;
    in_valid = 1'b0;
    in_pivot = '0;
    repeat (8) @(posedge clk);
    rst <= 1'b0;

    for (int i = 0; i < NUM_VECTORS; i++) begin
      // random idle cycles between pivots, none on most
      while ($urandom_range(7) == 0) begin
        @(posedge clk);
        in_valid <= 1'b0;
        in_pivot <= 16'($urandom);
      end
      @(posedge clk);
      in_valid <= 1'b1;
      in_pivot <= vectors[i][39:24];
    end
    @(posedge clk);
    in_valid <= 1'b0;
    repeat (LATENCY + 4) @(posedge clk);
    done = 1'b1;
  end

  // ==========================================================================
  // Checker
  // ==========================================================================

  int cycle      = 0;
  int issued     = 0;
  int checked    = 0;
  int errors     = 0;
  int issue_cycle [$];
  int issue_index [$];

  always @(posedge clk) begin
    if (rst) begin
      if (out_valid) begin
        errors++;
        $display("ERROR: out_valid during reset in cycle %0d", cycle);
      end
    end else begin
      if (out_valid) begin
        if (issue_index.size() == 0) begin
          errors++;
          $display("ERROR: out_valid without an input in cycle %0d", cycle);
        end else begin
          int index;
          int start;
          index = issue_index.pop_front();
          start = issue_cycle.pop_front();
          if (cycle - start != LATENCY) begin
            errors++;
            $display("ERROR: pivot %h came out after %0d cycles", vectors[index][39:24], cycle - start);
          end
          if (out_mant !== vectors[index][23:8] || out_shift !== vectors[index][6:4] || out_floored !== vectors[index][0]) begin
            errors++;
            if (errors < 20) begin
              $display("ERROR: pivot %h gave m %h n %0d f %0d, expected m %h n %0d f %0d", vectors[index][39:24], out_mant, out_shift, out_floored, vectors[index][23:8], vectors[index][6:4], vectors[index][0]);
            end
          end
          checked++;
        end
      end
      if (in_valid) begin
        if (in_pivot !== vectors[issued][39:24]) begin
          $fatal(1, "stimulus out of step at vector %0d", issued);
        end
        issue_index.push_back(issued);
        issue_cycle.push_back(cycle);
        issued++;
      end
    end
    cycle++;
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  initial begin
    wait (done);
    if (checked != NUM_VECTORS || issue_index.size() != 0) begin
      errors++;
      $display("ERROR: %0d of %0d results seen", checked, NUM_VECTORS);
    end
    if (errors != 0) begin
      $fatal(1, "tb_irc_pivot_recip: FAIL, %0d errors in %0d results", errors, checked);
    end
    $display("tb_irc_pivot_recip: PASS, %0d results in %0d cycles", checked, cycle);
    $finish;
  end

endmodule
