// ============================================================================
// irc_ldl_engine.sv  --  LDL^H factorization and inverse factor
// ============================================================================
module irc_ldl_engine #(
  parameter int NUM_CMUL = 1
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          test_mode,

  // joint matrix load
  output logic          ld_ready,
  input  logic          ld_valid,
  input  logic [5:0]    ld_index,
  input  logic [31:0]   ld_data,
  input  logic          ld_last,
  input  logic [15:0]   ld_tag,

  // result to the formatter
  input  logic          fmt_ready,
  output logic          eng_done,
  output logic [1023:0] eng_result,
  output logic [16:0]   eng_tag
);

  import irc_ldl_sched_pkg::*;

  localparam int II     = irc_ldl_sched_pkg::cmul_ii(NUM_CMUL);
  localparam int L_REGS = irc_ldl_sched_pkg::cmul_l_regs(NUM_CMUL);
  localparam int M_REGS = irc_ldl_sched_pkg::cmul_m_regs(NUM_CMUL);
  localparam int B_REGS = irc_ldl_sched_pkg::cmul_b_regs(NUM_CMUL);
  localparam int BYPASS = L_REGS + M_REGS;

  typedef enum logic [1:0] {
    FREE = 2'd0,
    FULL = 2'd1,
    RUN  = 2'd2,
    DONE = 2'd3
  } context_state_t;

  // ==========================================================================
  // Contexts: load, start, hand-over
  // ==========================================================================

  context_state_t state [2];
  logic           load_ptr;
  logic           start_ptr;
  logic           out_ptr;
  logic           loading;
  logic [15:0]    tag [2];
  logic           floored [2];
  logic           done_hold;

  logic           start;
  logic           done_event;
  logic           done_context;
  logic           pivot_event;
  logic           pivot_context;
  logic           pivot_floored;

  assign ld_ready = !loading && state[load_ptr] == FREE;
  assign eng_done = state[out_ptr] == DONE && fmt_ready && !done_hold;
  assign eng_tag  = {floored[out_ptr], tag[out_ptr]};

  always_ff @(posedge clk) begin
    if (rst) begin
      state[0]  <= FREE;
      state[1]  <= FREE;
      load_ptr  <= 1'b0;
      start_ptr <= 1'b0;
      out_ptr   <= 1'b0;
      loading   <= 1'b0;
      done_hold <= 1'b0;
    end else begin
      done_hold <= eng_done;

      if (ld_valid) begin
        loading <= !ld_last;
      end
      if (ld_valid && ld_last) begin
        state[load_ptr] <= FULL;
        load_ptr        <= !load_ptr;
      end

      if (start) begin
        state[start_ptr] <= RUN;
        start_ptr        <= !start_ptr;
      end

      if (done_event) begin
        state[done_context] <= DONE;
      end

      // The pointer moves a cycle after the hand-over, so that eng_result
      // and eng_tag hold through the edge at which the formatter takes them.
      if (eng_done) begin
        state[out_ptr] <= FREE;
      end
      if (done_hold) begin
        out_ptr <= !out_ptr;
      end
    end
  end

  // tag and floor flag stay with their context until the hand-over
  always_ff @(posedge clk) begin
    if (ld_valid && ld_last) begin
      tag[load_ptr] <= ld_tag;
    end
    for (int c = 0; c < 2; c++) begin
      if (start && start_ptr == c) begin
        floored[c] <= 1'b0;
      end else if (pivot_event && pivot_context == c && pivot_floored) begin
        floored[c] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  // Two RBs share the microcode period: half 0 runs offsets 0..II-1 of the
  // newer RB, half 1 offsets II..2*II-1 of the older one. An idle engine
  // restarts the period at once, so an RB that finds it idle has a fixed
  // latency.
  logic [7:0]        phase;
  logic [7:0]        phase_next;
  logic [1:0]        busy;
  logic [1:0]        busy_live;
  logic              half_context [2];
  logic              idle;
  logic              boundary;
  logic [WORD_W-1:0] word;

  assign idle     = busy == 2'b00;
  assign start    = state[start_ptr] == FULL && (idle || phase == 8'(II - 1));
  assign boundary = start || (phase == 8'(II - 1) && !idle);

  always_comb begin
    busy_live = busy;
    if (done_event) begin
      busy_live[word[F_DN_HALF]] = 1'b0;
    end
  end

  always_comb begin
    if (boundary || phase == 8'(II - 1)) begin
      phase_next = '0;
    end else begin
      phase_next = phase + 8'd1;
    end
  end

  // The microcode is looked up from the phase register alone, and the
  // restart only picks the first word, to keep the start logic off the
  // lookup path.
  logic [WORD_W-1:0] word_next;

  always_comb begin
    if (boundary) begin
      word_next = ucode(NUM_CMUL, 0);
    end else begin
      word_next = ucode(NUM_CMUL, int'(phase) + 1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase           <= '0;
      busy            <= '0;
      half_context[0] <= 1'b0;
      half_context[1] <= 1'b0;
      word            <= '0;
    end else begin
      phase <= phase_next;
      word  <= word_next;
      if (boundary) begin
        busy[1]         <= busy_live[0];
        half_context[1] <= half_context[0];
        busy[0]         <= start;
        if (start) begin
          half_context[0] <= start_ptr;
        end
      end else begin
        busy <= busy_live;
      end
    end
  end

  // ==========================================================================
  // Microcode fields
  // ==========================================================================

  logic           rd_valid;
  logic           rd_context;
  logic [5:0]     rd_entry;
  logic [B_W-1:0] rd_dest;
  logic           rc_valid;
  logic           rc_context;
  logic [2:0]     rc_column;
  logic           rt_valid;
  logic           rt_context;
  logic [2:0]     rt_column;
  logic           rt_mvalid;
  logic [M_W-1:0] rt_dest;

  assign rd_valid     = word[F_RD_VALID];
  assign rd_context   = half_context[word[F_RD_HALF]];
  assign rd_entry     = word[F_RD_ENTRY +: 6];
  assign rd_dest      = word[F_RD_DEST +: B_W];
  assign rc_valid     = word[F_RC_VALID] && busy[word[F_RC_HALF]];
  assign rc_context   = half_context[word[F_RC_HALF]];
  assign rc_column    = word[F_RC_COLUMN +: 3];
  assign rt_valid     = word[F_RT_VALID] && busy[word[F_RT_HALF]];
  assign rt_context   = half_context[word[F_RT_HALF]];
  assign rt_column    = word[F_RT_COLUMN +: 3];
  assign rt_mvalid    = word[F_RT_MVALID];
  assign rt_dest      = word[F_RT_DEST +: M_W];
  assign done_event   = word[F_DN_VALID] && busy[word[F_DN_HALF]];
  assign done_context = half_context[word[F_DN_HALF]];

  // ==========================================================================
  // Pivot reciprocal
  // ==========================================================================

  logic [15:0] diag_data;
  logic        recip_valid;
  logic [15:0] recip_mant;
  logic [2:0]  recip_shift;
  logic        recip_floored;

  irc_pivot_recip u_recip (
    .clk         (clk),
    .rst         (rst),
    .in_valid    (rc_valid),
    .in_pivot    (diag_data),
    .out_valid   (recip_valid),
    .out_mant    (recip_mant),
    .out_shift   (recip_shift),
    .out_floored (recip_floored)
  );

  // inverse pivot rnd(m * 2^n, 6), unsigned Q7.9
  logic [22:0] inverse_full;
  logic [15:0] inverse_pivot;

  assign inverse_full  = (23'(recip_mant) << recip_shift) + 23'd32;
  assign inverse_pivot = inverse_full[21:6];

  assign pivot_event   = rt_valid;
  assign pivot_context = rt_context;
  assign pivot_floored = recip_floored;

  // ==========================================================================
  // Operand pools
  // ==========================================================================

  // Pool registers are shared by both halves. The generator gives every
  // value a register whose modulo lifetime no other value overlaps, so
  // writes from an idle half need no qualification.
  logic [31:0]                     l_pool [L_REGS];
  logic [18:0]                     m_pool [M_REGS > 0 ? M_REGS : 1];
  logic [31:0]                     b_pool [B_REGS];
  logic [31:0]                     read_data;
  logic [NUM_CMUL-1:0][31:0]       cmul_result;
  logic [NUM_CMUL-1:0][31:0]       cmul_lower;

  for (genvar u = 0; u < NUM_CMUL; u++) begin : g_l_pool
    localparam int BASE  = cmul_l_base(NUM_CMUL, u);
    localparam int COUNT = (u + 1 < NUM_CMUL) ? cmul_l_base(NUM_CMUL, u + 1) - BASE : L_REGS - BASE;

    logic           l_write;
    logic [L_W-1:0] l_dest;

    assign l_write = word[F_WR_LVALID + u * UNIT_W];
    assign l_dest  = word[F_WR_LDEST + u * UNIT_W +: L_W];

    for (genvar r = 0; r < COUNT; r++) begin : g_reg
      always_ff @(posedge clk) begin
        if (l_write && l_dest == L_W'(r)) begin
          l_pool[BASE + r] <= cmul_lower[u];
        end
      end
    end
  end

  for (genvar r = 0; r < M_REGS; r++) begin : g_m_pool
    always_ff @(posedge clk) begin
      if (word[F_RT_VALID] && rt_mvalid && rt_dest == M_W'(r)) begin
        m_pool[r] <= {recip_shift, recip_mant};
      end
    end
  end

  for (genvar r = 0; r < B_REGS; r++) begin : g_b_pool
    always_ff @(posedge clk) begin
      if (rd_valid && rd_dest == B_W'(r)) begin
        b_pool[r] <= read_data;
      end
    end
  end

  // ==========================================================================
  // Complex multipliers
  // ==========================================================================

  logic [NUM_CMUL-1:0]             write_valid;
  logic [NUM_CMUL-1:0]             write_context;
  logic [NUM_CMUL-1:0][SLOT_W-1:0] write_slot;
  logic [NUM_CMUL-1:0]             acc_context;
  logic [NUM_CMUL-1:0][SLOT_W-1:0] acc_slot;
  logic [NUM_CMUL-1:0][31:0]       acc_data;

  for (genvar u = 0; u < NUM_CMUL; u++) begin : g_cmul
    localparam int BASE = u * UNIT_W;

    logic [A_W-1:0] a_code;
    logic [B_W-1:0] b_code;
    logic [31:0]    operand_a;
    logic [31:0]    operand_b;

    assign a_code = word[F_IS_A + BASE +: A_W];
    assign b_code = word[F_IS_B + BASE +: B_W];

    always_comb begin
      operand_a = '0;
      for (int r = 0; r < L_REGS; r++) begin
        if (a_code == A_W'(r)) begin
          operand_a = l_pool[r];
        end
      end
      for (int r = 0; r < M_REGS; r++) begin
        if (a_code == A_W'(L_REGS + r)) begin
          operand_a = {13'd0, m_pool[r]};
        end
      end
      if (a_code == A_W'(BYPASS)) begin
        operand_a = {13'd0, recip_shift, recip_mant};
      end
    end

    always_comb begin
      operand_b = '0;
      for (int r = 0; r < B_REGS; r++) begin
        if (b_code == B_W'(r)) begin
          operand_b = b_pool[r];
        end
      end
    end

    irc_cmul u_cmul (
      .clk         (clk),
      .issue_conj  (word[F_IS_CONJ + BASE]),
      .issue_scale (word[F_IS_SCALE + BASE]),
      .issue_a     (operand_a),
      .issue_b     (operand_b),
      .acc         (acc_data[u]),
      .result      (cmul_result[u]),
      .lower       (cmul_lower[u])
    );

    assign acc_context[u]   = half_context[word[F_AC_HALF + BASE]];
    assign acc_slot[u]      = word[F_AC_SLOT + BASE +: SLOT_W];
    assign write_valid[u]   = word[F_WR_VALID + BASE] && busy[word[F_WR_HALF + BASE]];
    assign write_context[u] = half_context[word[F_WR_HALF + BASE]];
    assign write_slot[u]    = word[F_WR_SLOT + BASE +: SLOT_W];
  end

  // ==========================================================================
  // Matrix store
  // ==========================================================================

  irc_matrix_store #(
    .NUM_CMUL (NUM_CMUL)
  ) u_store (
    .clk            (clk),
    .load_valid     (ld_valid),
    .load_context   (load_ptr),
    .load_index     (ld_index),
    .load_data      (ld_data),
    .write_valid    (write_valid),
    .write_context  (write_context),
    .write_slot     (write_slot),
    .write_data     (cmul_result),
    .pivot_valid    (rt_valid),
    .pivot_context  (rt_context),
    .pivot_column   (rt_column),
    .pivot_data     (inverse_pivot),
    .read_context   (rd_context),
    .read_entry     (rd_entry),
    .read_data      (read_data),
    .acc_context    (acc_context),
    .acc_slot       (acc_slot),
    .acc_data       (acc_data),
    .diag_context   (rc_context),
    .diag_column    (rc_column),
    .diag_data      (diag_data),
    .result_context (out_ptr),
    .result         (eng_result)
  );

endmodule
