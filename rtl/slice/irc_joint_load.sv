// ============================================================================
// irc_joint_load.sv  --  joint matrix from a record pair, entry stream
// ============================================================================
module irc_joint_load (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  output logic        pair_ready,
  input  logic        pair_valid,
  input  logic [2:0]  pair_index,
  input  logic [63:0] pair_word_a,
  input  logic [63:0] pair_word_b,
  input  logic [32:0] pair_hdr_a,
  input  logic [32:0] pair_hdr_b,
  input  logic [15:0] cfg_diag_load,
  input  logic [15:0] cfg_sketch_scale,
  input  logic        ld_ready,
  output logic        ld_valid,
  output logic [5:0]  ld_index,
  output logic [31:0] ld_data,
  output logic        ld_last,
  output logic [15:0] ld_tag
);

  import irc_pkg::*;

  // ==========================================================================
  // Schedule
  // ==========================================================================

  // One step counter runs the whole load. Row p of the cross block takes its
  // four terms from step ROW_PERIOD * p, and the scaler reads its sums, real
  // then imaginary part of each column, at the eight steps from SCALE_START +
  // ROW_PERIOD * p. Rows need ROW_PERIOD >= 11, because the next row may not
  // overwrite the sums before the eighth read.
  localparam int SUM_W         = 19;
  localparam int ARRAY_LATENCY = 6;
  localparam int SCALE_LATENCY = 4;
  localparam int SCALE_START   = ARRAY_LATENCY;
  localparam int ROW_PERIOD    = 11;
  localparam int LOCAL_B_START = SCALE_START + 3 * ROW_PERIOD + SCALE_LATENCY + 7;
  localparam int LAST_STEP     = LOCAL_B_START + 9;
  localparam int STEPS         = LAST_STEP + 1;
  localparam int STEP_W        = $clog2(STEPS);
  localparam int LAST_ENTRY    = 35;

  typedef logic [STEPS-1:0] step_mask_t;

  function automatic step_mask_t term_steps();
    step_mask_t mask = '0;
    for (int p = 0; p < 4; p++) begin
      for (int v = 0; v < 4; v++) begin
        mask[SCALE_START - ARRAY_LATENCY + ROW_PERIOD * p + v] = 1'b1;
      end
    end
    return mask;
  endfunction

  function automatic step_mask_t scale_steps();
    step_mask_t mask = '0;
    for (int p = 0; p < 4; p++) begin
      for (int r = 0; r < 8; r++) begin
        mask[SCALE_START + ROW_PERIOD * p + r] = 1'b1;
      end
    end
    return mask;
  endfunction

  // Column p streams its 4 - p local entries just ahead of its four cross
  // entries, which leave every second step behind the scaler.
  function automatic step_mask_t emit_steps();
    step_mask_t mask = '0;
    for (int p = 0; p < 4; p++) begin
      int cross_first;
      cross_first = SCALE_START + ROW_PERIOD * p + SCALE_LATENCY;
      for (int i = 0; i < 4 - p; i++) begin
        mask[cross_first - 4 + p + i] = 1'b1;
      end
      for (int q = 0; q < 4; q++) begin
        mask[cross_first + 2 * q] = 1'b1;
      end
    end
    for (int i = 0; i < 10; i++) begin
      mask[LOCAL_B_START + i] = 1'b1;
    end
    return mask;
  endfunction

  localparam step_mask_t TERM_STEPS  = term_steps();
  localparam step_mask_t SCALE_STEPS = scale_steps();
  localparam step_mask_t EMIT_STEPS  = emit_steps();

  // ==========================================================================
  // Control
  // ==========================================================================

  typedef enum logic [1:0] {
    IDLE,
    FILL,
    WAIT,
    RUN
  } state_t;

  state_t            state;
  state_t            state_next;
  logic [STEP_W-1:0] step;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (pair_valid && pair_index == 3'd0) begin
          state_next = FILL;
        end
      end
      FILL: begin
        if (pair_valid && pair_index == 3'd7) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (ld_ready) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (step == STEP_W'(LAST_STEP)) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= IDLE;
      pair_ready <= 1'b0;
    end else begin
      state      <= state_next;
      pair_ready <= state_next == IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (state != RUN) begin
      step <= '0;
    end else begin
      step <= step + 1'b1;
    end
  end

  logic running;
  logic term_issue;
  logic scale_issue;
  logic emit;

  assign running     = state == RUN;
  assign term_issue  = running && TERM_STEPS[step];
  assign scale_issue = running && SCALE_STEPS[step];
  assign emit        = running && EMIT_STEPS[step];

  // ==========================================================================
  // Record store
  // ==========================================================================

  // One gated clock per word index, so that the 1,024 stored bits need no
  // load multiplexers.
  logic [63:0] word_a [8];
  logic [63:0] word_b [8];
  logic [7:0]  word_clk;

  for (genvar w = 0; w < 8; w++) begin : g_word

    irc_clock_gate u_gate (
      .clk       (clk),
      .enable    (pair_valid && pair_index == 3'(w)),
      .test_mode (test_mode),
      .gclk      (word_clk[w])
    );

    logic [63:0] stored_a;
    logic [63:0] stored_b;

    always_ff @(posedge word_clk[w]) begin
      stored_a <= pair_word_a;
      stored_b <= pair_word_b;
    end

    assign word_a[w] = stored_a;
    assign word_b[w] = stored_b;

  end

  // header fields and configuration, sampled with word 0
  logic [15:0] tag;
  logic [4:0]  shift_sum [4];
  logic [15:0] diag_load_e;
  logic [15:0] sketch_scale;

  always_ff @(posedge word_clk[0]) begin
    tag          <= {pair_hdr_a[HDR_CAR_LO +: 4], pair_hdr_a[HDR_GRP_LO +: 3], pair_hdr_a[HDR_RB_LO +: 9]};
    diag_load_e  <= 16'((17'(cfg_diag_load) + 17'd1) >> 1);
    sketch_scale <= cfg_sketch_scale;
    for (int v = 0; v < 4; v++) begin
      shift_sum[v] <= 5'(pair_hdr_a[HDR_EXP_LO + 4*v +: 4]) + 5'(pair_hdr_b[HDR_EXP_LO + 4*v +: 4]);
    end
  end

  assign ld_tag = tag;

  // ==========================================================================
  // Cross-covariance array
  // ==========================================================================

  logic [1:0]  term_row;
  logic [1:0]  term_vector;
  logic [75:0] sum_re;
  logic [75:0] sum_im;

  always_ff @(posedge clk) begin
    if (!running) begin
      term_row    <= '0;
      term_vector <= '0;
    end else if (term_issue) begin
      {term_row, term_vector} <= {term_row, term_vector} + 4'd1;
    end
  end

  irc_xcov_array u_xcov_array (
    .clk            (clk),
    .rst            (rst),
    .test_mode      (test_mode),
    .term_valid     (term_issue),
    .term_first     (term_vector == 2'd0),
    .term_sample_a  (word_a[4 + term_vector][16*term_row +: 16]),
    .term_samples_b (word_b[4 + term_vector]),
    .term_shift     (shift_sum[term_vector]),
    .sum_re         (sum_re),
    .sum_im         (sum_im)
  );

  // ==========================================================================
  // Scaler
  // ==========================================================================

  // read r = 2q + part: real part of column q, then its imaginary part
  logic [2:0] scale_read;

  always_ff @(posedge clk) begin
    if (!running) begin
      scale_read <= '0;
    end else if (scale_issue) begin
      scale_read <= scale_read + 3'd1;
    end
  end

  logic signed [SUM_W-1:0] scale_operand;
  logic                    scale_part_1;

  always_ff @(posedge clk) begin
    if (scale_read[0]) begin
      scale_operand <= sum_im[SUM_W*scale_read[2:1] +: SUM_W];
    end else begin
      scale_operand <= sum_re[SUM_W*scale_read[2:1] +: SUM_W];
    end
    scale_part_1 <= scale_read[0];
  end

  // two partial products, one per byte of the scaling
  logic signed [26:0] partial_low;
  logic signed [26:0] partial_high;
  logic signed [26:0] partial_low_2;
  logic signed [26:0] partial_high_2;
  logic               scale_part_2;

  assign partial_low  = scale_operand * $signed({1'b0, sketch_scale[7:0]});
  assign partial_high = scale_operand * $signed({1'b0, sketch_scale[15:8]});

  always_ff @(posedge clk) begin
    partial_low_2  <= partial_low;
    partial_high_2 <= partial_high;
    scale_part_2   <= scale_part_1;
  end

  // C = sat16(rnd(sum * scale, 11))
  logic signed [34:0] high_shifted;
  logic signed [34:0] low_extended;
  logic signed [34:0] scale_product;
  logic signed [23:0] cross_round;
  logic signed [15:0] cross_value;
  logic signed [15:0] cross_value_3;
  logic               scale_part_3;

  assign high_shifted  = {partial_high_2, 8'd0};
  assign low_extended  = 35'(partial_low_2);
  assign scale_product = high_shifted + low_extended + 35'sd1024;
  assign cross_round   = scale_product[34:11];

  always_comb begin
    if (cross_round > 24'sd32767) begin
      cross_value = 16'sd32767;
    end else if (cross_round < -24'sd32768) begin
      cross_value = -16'sd32768;
    end else begin
      cross_value = 16'(cross_round);
    end
  end

  always_ff @(posedge clk) begin
    cross_value_3 <= cross_value;
    scale_part_3  <= scale_part_2;
  end

  // the joint matrix holds e(conj(C)), and e(sat16(-x)) = -(x >>> 1) for
  // every 16-bit x
  logic signed [15:0] cross_e;
  logic [15:0]        cross_re;

  always_comb begin
    if (scale_part_3) begin
      cross_e = -(cross_value_3 >>> 1);
    end else begin
      cross_e = 16'((17'(cross_value_3) + 17'sd1) >>> 1);
    end
  end

  always_ff @(posedge clk) begin
    if (!scale_part_3) begin
      cross_re <= cross_e;
    end
  end

  // ==========================================================================
  // Entry stream
  // ==========================================================================

  logic [2:0] row;
  logic [2:0] column;
  logic [5:0] entry;

  always_ff @(posedge clk) begin
    if (!running) begin
      row    <= '0;
      column <= '0;
      entry  <= '0;
    end else if (emit) begin
      entry <= entry + 6'd1;
      if (row == 3'd7) begin
        column <= column + 3'd1;
        row    <= column + 3'd1;
      end else begin
        row <= row + 3'd1;
      end
    end
  end

  // local entry: site, then a 32-bit slot of the covariance words
  logic        is_cross;
  logic        is_diag;
  logic [1:0]  local_row;
  logic [1:0]  local_column;
  logic [2:0]  slot;
  logic [63:0] cov_word [4];
  logic [31:0] cov_slot;
  logic [15:0] cov_diag;

  assign is_cross     = row[2] && !column[2];
  assign is_diag      = row == column;
  assign local_row    = row[1:0];
  assign local_column = column[1:0];

  always_comb begin
    case ({local_column, local_row})
      4'b00_01: slot = 3'd2;
      4'b00_10: slot = 3'd3;
      4'b00_11: slot = 3'd4;
      4'b01_10: slot = 3'd5;
      4'b01_11: slot = 3'd6;
      default:  slot = 3'd7;
    endcase
  end

  for (genvar w = 0; w < 4; w++) begin : g_cov
    assign cov_word[w] = column[2] ? word_b[w] : word_a[w];
  end

  assign cov_slot = cov_word[slot[2:1]][32*slot[0] +: 32];
  assign cov_diag = cov_word[0][16*local_row +: 16];

  // local entries in Q2.14
  logic signed [15:0] slot_re;
  logic signed [15:0] slot_im;
  logic signed [17:0] diag_sum;
  logic signed [15:0] local_re;
  logic signed [15:0] local_im;

  assign slot_re  = cov_slot[15:0];
  assign slot_im  = cov_slot[31:16];
  assign diag_sum = 18'((18'(signed'(cov_diag)) + 18'sd1) >>> 1) + 18'(signed'({1'b0, diag_load_e}));

  always_comb begin
    if (is_diag) begin
      local_re = (diag_sum > 18'sd32767) ? 16'sd32767 : 16'(diag_sum);
      local_im = '0;
    end else begin
      local_re = 16'((17'(slot_re) + 17'sd1) >>> 1);
      local_im = -(slot_im >>> 1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ld_valid <= 1'b0;
      ld_last  <= 1'b0;
    end else begin
      ld_valid <= emit;
      ld_last  <= emit && entry == 6'(LAST_ENTRY);
    end
  end

  always_ff @(posedge clk) begin
    ld_index <= entry;
    if (is_cross) begin
      ld_data <= {cross_e, cross_re};
    end else begin
      ld_data <= {local_im, local_re};
    end
  end

endmodule
