// ============================================================================
// tb_irc_xcov_array.sv  --  cross-covariance array against model vectors
// ============================================================================
module tb_irc_xcov_array;

  localparam int NUM_ROWS = 800;
  localparam int SUM_W    = 19;

  logic        clk = 1'b0;
  logic        rst;
  logic        term_valid;
  logic        term_first;
  logic [15:0] term_sample_a;
  logic [63:0] term_samples_b;
  logic [4:0]  term_shift;
  logic [75:0] sum_re;
  logic [75:0] sum_im;

  always #5 clk = ~clk;

  irc_xcov_array dut (
    .clk            (clk),
    .rst            (rst),
    .test_mode      (1'b0),
    .term_valid     (term_valid),
    .term_first     (term_first),
    .term_sample_a  (term_sample_a),
    .term_samples_b (term_samples_b),
    .term_shift     (term_shift),
    .sum_re         (sum_re),
    .sum_im         (sum_im)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  // four terms of 86 bits, then the expected sums re[q] and im[q]
  logic [495:0] vectors [NUM_ROWS];
  string        vector_file;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/unit/irc_xcov_array_vectors.hex";
    end
    $readmemh(vector_file, vectors);
  end

  // ==========================================================================
  // Stimulus and check
  // ==========================================================================

  int errors  = 0;
  int checked = 0;

  task automatic drive_idle();
    term_valid     <= 1'b0;
    term_first     <= 1'($urandom);
    term_sample_a  <= 16'($urandom);
    term_samples_b <= {$urandom, $urandom};
    term_shift     <= 5'($urandom);
  endtask

  initial begin
    rst = 1'b1;
    drive_idle();
    repeat (6) @(posedge clk);
    rst <= 1'b0;

    for (int r = 0; r < NUM_ROWS; r++) begin
      for (int v = 0; v < 4; v++) begin
        logic [85:0] term;
        term = vectors[r][86*v +: 86];
        while ($urandom_range(3) == 0) begin
          @(posedge clk);
          drive_idle();
        end
        @(posedge clk);
        term_valid     <= 1'b1;
        term_first     <= term[0];
        term_shift     <= term[5:1];
        term_sample_a  <= term[21:6];
        term_samples_b <= term[85:22];
      end
      @(posedge clk);
      drive_idle();

      // the last term reaches the sums three edges after it is driven, and
      // idle cycles after that must leave them alone
      repeat (3 + $urandom_range(4)) @(posedge clk);
      for (int q = 0; q < 4; q++) begin
        logic [SUM_W-1:0] want_re;
        logic [SUM_W-1:0] want_im;
        want_re = vectors[r][344 + SUM_W*q +: SUM_W];
        want_im = vectors[r][420 + SUM_W*q +: SUM_W];
        if (sum_re[SUM_W*q +: SUM_W] !== want_re || sum_im[SUM_W*q +: SUM_W] !== want_im) begin
          errors++;
          if (errors < 20) begin
            $display("ERROR: row %0d column %0d: sum (%0d, %0d), expected (%0d, %0d)", r, q, $signed(sum_re[SUM_W*q +: SUM_W]), $signed(sum_im[SUM_W*q +: SUM_W]), $signed(want_re), $signed(want_im));
          end
        end
        checked++;
      end
    end

    if (errors != 0) begin
      $fatal(1, "tb_irc_xcov_array: FAIL, %0d errors in %0d sums", errors, checked);
    end
    $display("tb_irc_xcov_array: PASS, %0d complex sums of %0d rows", checked, NUM_ROWS);
    $finish;
  end

endmodule
