// ============================================================================
// irc_pivot_recip.sv  --  pivot floor and Newton reciprocal
// ============================================================================
module irc_pivot_recip (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [15:0] in_pivot,
  output logic        out_valid,
  output logic [15:0] out_mant,
  output logic [2:0]  out_shift,
  output logic        out_floored
);

  import irc_pkg::PIVOT_FLOOR;

  localparam int                 STAGES   = 6;
  localparam int                 SEED_ONE = 1 << 22;
  localparam logic signed [15:0] FLOOR    = 16'(PIVOT_FLOOR);

  // ==========================================================================
  // Seed table
  // ==========================================================================

  // Entry k is 1 / (1 + (k + 0.5) / 64) in Q1.15, rounded: the reciprocal of
  // the centre of interval k of the normalized pivot.
  logic [14:0] seed_table [64];

  for (genvar k = 0; k < 64; k++) begin : g_seed
    localparam int DIVISOR = 129 + 2 * k;
    assign seed_table[k] = 15'((SEED_ONE + DIVISOR / 2) / DIVISOR);
  end

  // ==========================================================================
  // Valid pipeline
  // ==========================================================================

  logic [STAGES-1:0] valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], in_valid};
    end
  end

  assign out_valid = valid[STAGES-1];

  // ==========================================================================
  // Stage 1: input register
  // ==========================================================================

  logic signed [15:0] pivot_1;

  always_ff @(posedge clk) begin
    pivot_1 <= in_pivot;
  end

  // ==========================================================================
  // Stage 2: floor, normalize, seed
  // ==========================================================================

  logic        floored;
  logic [14:0] floor_pivot;
  logic [2:0]  shift;
  logic [14:0] normal;

  assign floored     = pivot_1 <= FLOOR;
  assign floor_pivot = floored ? 15'(PIVOT_FLOOR) : pivot_1[14:0];

  always_comb begin
    shift = 3'd6;
    for (int b = 8; b <= 14; b++) begin
      if (floor_pivot[b]) begin
        shift = 3'(14 - b);
      end
    end
  end

  assign normal = floor_pivot << shift;

  logic [13:0] frac_2;
  logic [14:0] seed_2;
  logic [2:0]  shift_2;
  logic        floored_2;

  always_ff @(posedge clk) begin
    frac_2    <= normal[13:0];
    seed_2    <= seed_table[normal[13:8]];
    shift_2   <= shift;
    floored_2 <= floored;
  end

  // ==========================================================================
  // Stage 3: q * y0
  // ==========================================================================

  logic [29:0] first_product;

  assign first_product = {1'b1, frac_2} * seed_2;

  // bits below 13 cannot change rnd(q * y0, 14)
  logic [16:0] first_high_3;
  logic [14:0] seed_3;
  logic [2:0]  shift_3;
  logic        floored_3;

  always_ff @(posedge clk) begin
    first_high_3 <= first_product[29:13];
    seed_3       <= seed_2;
    shift_3      <= shift_2;
    floored_3    <= floored_2;
  end

  // ==========================================================================
  // Stage 4: Newton error
  // ==========================================================================

  // t = rnd(q * y0, 14) lies in 32514..33020 over the whole input range, so
  // only e - 2^15 = 2^15 - t is kept, as a 10-bit signed value.
  logic [15:0]        newton_t;
  logic signed [9:0]  error;

  assign newton_t = 16'((first_high_3 + 17'd1) >> 1);
  assign error    = 10'(16'd32768 - newton_t);

  logic signed [9:0]  error_4;
  logic [14:0]        seed_4;
  logic [2:0]         shift_4;
  logic               floored_4;

  always_ff @(posedge clk) begin
    error_4   <= error;
    seed_4    <= seed_3;
    shift_4   <= shift_3;
    floored_4 <= floored_3;
  end

  // ==========================================================================
  // Stage 5: y0 * (e - 2^15)
  // ==========================================================================

  logic signed [25:0] second_product;

  assign second_product = $signed({1'b0, seed_4}) * error_4;

  logic signed [10:0] second_high_5;
  logic [14:0]        seed_5;
  logic [2:0]         shift_5;
  logic               floored_5;

  always_ff @(posedge clk) begin
    second_high_5 <= second_product[24:14];
    seed_5        <= seed_4;
    shift_5       <= shift_4;
    floored_5     <= floored_4;
  end

  // ==========================================================================
  // Stage 6: round, clamp, output register
  // ==========================================================================

  // rnd(y0 * e, 15) = y0 + rnd(y0 * (e - 2^15), 15). The result never
  // exceeds 32766 over the whole input range, so the clamp at 32767 needs no
  // logic.
  logic signed [10:0] correction;
  logic signed [16:0] mant_sum;

  assign correction = (second_high_5 + 11'sd1) >>> 1;
  assign mant_sum   = $signed({2'b00, seed_5}) + 17'(correction);

  always_ff @(posedge clk) begin
    out_mant    <= 16'(mant_sum);
    out_shift   <= shift_5;
    out_floored <= floored_5;
  end

endmodule
