// ============================================================================
// irc_xcov_array.sv  --  four complex multiply-accumulate cells, cross block
// ============================================================================
module irc_xcov_array (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        term_valid,
  input  logic        term_first,
  input  logic [15:0] term_sample_a,
  input  logic [63:0] term_samples_b,
  input  logic [4:0]  term_shift,
  output logic [75:0] sum_re,
  output logic [75:0] sum_im
);

  localparam int CELLS = 4;
  localparam int SUM_W = 19;

  // ==========================================================================
  // Operand register
  // ==========================================================================

  logic              valid_1;
  logic              first_1;
  logic signed [7:0] a_re_1;
  logic signed [7:0] a_im_1;
  logic [63:0]       samples_b_1;
  logic [4:0]        shift_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= term_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_1     <= term_first;
    a_re_1      <= term_sample_a[7:0];
    a_im_1      <= term_sample_a[15:8];
    samples_b_1 <= term_samples_b;
    shift_1     <= term_shift;
  end

  // ==========================================================================
  // Product register control
  // ==========================================================================

  logic valid_2;
  logic first_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    first_2 <= first_1;
  end

  // Sums change only on a term, so that they hold still while the scaler
  // reads them between rows.
  logic sum_clk;

  irc_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (valid_2),
    .test_mode (test_mode),
    .gclk      (sum_clk)
  );

  // ==========================================================================
  // Cells
  // ==========================================================================

  for (genvar q = 0; q < CELLS; q++) begin : g_cell

    logic signed [7:0]  b_re;
    logic signed [7:0]  b_im;
    logic signed [15:0] re_re;
    logic signed [15:0] im_im;
    logic signed [15:0] im_re;
    logic signed [15:0] re_im;
    logic signed [16:0] product_re;
    logic signed [16:0] product_im;

    assign b_re = samples_b_1[16*q +: 8];
    assign b_im = samples_b_1[16*q + 8 +: 8];

    // a times conj(b)
    assign re_re      = a_re_1 * b_re;
    assign im_im      = a_im_1 * b_im;
    assign im_re      = a_im_1 * b_re;
    assign re_im      = a_re_1 * b_im;
    assign product_re = 17'(re_re) + 17'(im_im);
    assign product_im = 17'(im_re) - 17'(re_im);

    // one copy of the shift per cell keeps its fan-out off the sum path
    logic signed [16:0] product_re_2;
    logic signed [16:0] product_im_2;
    logic [4:0]         shift_2;

    always_ff @(posedge clk) begin
      product_re_2 <= product_re;
      product_im_2 <= product_im;
      shift_2      <= shift_1;
    end

    // block exponent, then accumulate
    logic signed [16:0]      term_re;
    logic signed [16:0]      term_im;
    logic signed [SUM_W-1:0] sum_re_q;
    logic signed [SUM_W-1:0] sum_im_q;

    assign term_re = product_re_2 >>> shift_2;
    assign term_im = product_im_2 >>> shift_2;

    always_ff @(posedge sum_clk) begin
      if (first_2) begin
        sum_re_q <= SUM_W'(term_re);
        sum_im_q <= SUM_W'(term_im);
      end else begin
        sum_re_q <= sum_re_q + SUM_W'(term_re);
        sum_im_q <= sum_im_q + SUM_W'(term_im);
      end
    end

    assign sum_re[SUM_W*q +: SUM_W] = sum_re_q;
    assign sum_im[SUM_W*q +: SUM_W] = sum_im_q;

  end

endmodule
