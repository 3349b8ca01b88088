// ============================================================================
// irc_cmul.sv  --  pipelined complex multiply, round and accumulate
// ============================================================================
module irc_cmul (
  input  logic        clk,
  input  logic        issue_conj,
  input  logic        issue_scale,
  input  logic [31:0] issue_a,
  input  logic [31:0] issue_b,
  input  logic [31:0] acc,
  output logic [31:0] result,
  output logic [31:0] lower
);

  // ==========================================================================
  // Operand registers
  // ==========================================================================

  // A scaling carries the reciprocal mantissa in the real half of a and its
  // shift in the low bits of the imaginary half, so that half is cleared.
  // The sign of the conjugate goes onto b's imaginary part here:
  // re = ar*br + ai*bs and im = ai*br - ar*bs, with bs = bi or -bi.
  logic signed [15:0] a_re_0;
  logic signed [15:0] a_im_0;
  logic signed [15:0] b_re_0;
  logic signed [16:0] b_im_0;
  logic               scale_0;
  logic [2:0]         shift_0;

  always_ff @(posedge clk) begin
    a_re_0  <= issue_a[15:0];
    a_im_0  <= issue_scale ? 16'sd0 : issue_a[31:16];
    b_re_0  <= issue_b[15:0];
    b_im_0  <= issue_conj ? 17'($signed(issue_b[31:16])) : -17'($signed(issue_b[31:16]));
    scale_0 <= issue_scale;
    shift_0 <= issue_a[18:16];
  end

  // ==========================================================================
  // Stage 1: sums of two products, split at bit 8 of b
  // ==========================================================================

  logic signed [8:0]  b_re_low;
  logic signed [7:0]  b_re_high;
  logic signed [8:0]  b_im_low;
  logic signed [8:0]  b_im_high;
  logic signed [24:0] re_low;
  logic signed [25:0] re_high;
  logic signed [24:0] im_low;
  logic signed [25:0] im_high;

  assign b_re_low  = {1'b0, b_re_0[7:0]};
  assign b_re_high = b_re_0[15:8];
  assign b_im_low  = {1'b0, b_im_0[7:0]};
  assign b_im_high = b_im_0[16:8];
  assign re_low    = a_re_0 * b_re_low  + a_im_0 * b_im_low;
  assign re_high   = a_re_0 * b_re_high + a_im_0 * b_im_high;
  assign im_low    = a_im_0 * b_re_low  - a_re_0 * b_im_low;
  assign im_high   = a_im_0 * b_re_high - a_re_0 * b_im_high;

  logic signed [24:0] re_low_1;
  logic signed [25:0] re_high_1;
  logic signed [24:0] im_low_1;
  logic signed [25:0] im_high_1;
  logic               scale_1;
  logic [2:0]         shift_1;

  always_ff @(posedge clk) begin
    re_low_1  <= re_low;
    re_high_1 <= re_high;
    im_low_1  <= im_low;
    im_high_1 <= im_high;
    scale_1   <= scale_0;
    shift_1   <= shift_0;
  end

  // ==========================================================================
  // Stage 2: join the halves, add the rounding half, drop eleven bits
  // ==========================================================================

  logic signed [33:0] half_lsb;
  logic signed [33:0] sum_re;
  logic signed [33:0] sum_im;

  assign half_lsb = scale_1 ? (34'sd1 <<< (5'd16 - 5'(shift_1))) : 34'sd2048;
  assign sum_re   = (34'(re_high_1) <<< 8) + 34'(re_low_1) + half_lsb;
  assign sum_im   = (34'(im_high_1) <<< 8) + 34'(im_low_1) + half_lsb;

  logic signed [21:0] top_re_2;
  logic signed [21:0] top_im_2;
  logic               scale_2;
  logic [2:0]         shift_2;
  logic [31:0]        acc_2;

  always_ff @(posedge clk) begin
    top_re_2 <= sum_re[32:11];
    top_im_2 <= sum_im[32:11];
    scale_2  <= scale_1;
    shift_2  <= shift_1;
    acc_2    <= acc;
  end

  // ==========================================================================
  // Stage 3: shift, subtract, saturate
  // ==========================================================================

  // A scaling writes X = -L. Clamping -v to +-32767 equals the negation of
  // sat16(v) saturated again, so no second pass over L is needed.
  logic [2:0]         right;
  logic signed [21:0] value_re;
  logic signed [21:0] value_im;
  logic signed [22:0] base_re;
  logic signed [22:0] base_im;
  logic signed [22:0] diff_re;
  logic signed [22:0] diff_im;
  logic signed [22:0] floor_value;

  assign right       = scale_2 ? 3'(3'd6 - shift_2) : 3'd1;
  assign value_re    = top_re_2 >>> right;
  assign value_im    = top_im_2 >>> right;
  assign base_re     = scale_2 ? 23'sd0 : 23'($signed(acc_2[15:0]));
  assign base_im     = scale_2 ? 23'sd0 : 23'($signed(acc_2[31:16]));
  assign diff_re     = base_re - 23'(value_re);
  assign diff_im     = base_im - 23'(value_im);
  assign floor_value = scale_2 ? -23'sd32767 : -23'sd32768;

  function automatic logic [15:0] clamp(input logic signed [22:0] x,
                                        input logic signed [22:0] low);
    if (x > 23'sd32767) begin
      return 16'h7fff;
    end else if (x < low) begin
      return 16'(low);
    end
    return 16'(x);
  endfunction

  assign result = {clamp(diff_im, floor_value), clamp(diff_re, floor_value)};
  assign lower  = {clamp(23'(value_im), -23'sd32768), clamp(23'(value_re), -23'sd32768)};

endmodule
