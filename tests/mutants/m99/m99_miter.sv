// ============================================================================
// m99_miter.sv  --  original engine against mutant 99, with invariants
// ============================================================================
module m99_miter (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        ld_valid,
  input  logic [5:0]  ld_index,
  input  logic [31:0] ld_data,
  input  logic        ld_last,
  input  logic [15:0] ld_tag,
  input  logic        fmt_ready
);

  import m99_live_pkg::*;

  logic          ready_gold,  ready_mutant;
  logic          done_gold,   done_mutant;
  logic [1023:0] result_gold, result_mutant;
  logic [16:0]   tag_gold,    tag_mutant;

  irc_ldl_engine #(
    .NUM_CMUL (NUM_CMUL)
  ) u_gold (
    .clk, .rst, .test_mode, .ld_ready(ready_gold), .ld_valid, .ld_index, .ld_data, .ld_last,
    .ld_tag, .fmt_ready, .eng_done(done_gold), .eng_result(result_gold), .eng_tag(tag_gold)
  );

  irc_ldl_engine_m99 #(
    .NUM_CMUL (NUM_CMUL)
  ) u_mutant (
    .clk, .rst, .test_mode, .ld_ready(ready_mutant), .ld_valid, .ld_index, .ld_data, .ld_last,
    .ld_tag, .fmt_ready, .eng_done(done_mutant), .eng_result(result_mutant), .eng_tag(tag_mutant)
  );

  // ports
  always_comb begin
    assert (ready_gold == ready_mutant);
    assert (done_gold == done_mutant);
    assert (result_gold == result_mutant);
    assert (tag_gold == tag_mutant);
  end

  // control and matrix store
  always_comb begin
    assert (u_gold.state[0] == u_mutant.state[0]);
    assert (u_gold.state[1] == u_mutant.state[1]);
    assert (u_gold.load_ptr == u_mutant.load_ptr);
    assert (u_gold.start_ptr == u_mutant.start_ptr);
    assert (u_gold.out_ptr == u_mutant.out_ptr);
    assert (u_gold.loading == u_mutant.loading);
    assert (u_gold.done_hold == u_mutant.done_hold);
    assert (u_gold.tag[0] == u_mutant.tag[0]);
    assert (u_gold.tag[1] == u_mutant.tag[1]);
    assert (u_gold.floored[0] == u_mutant.floored[0]);
    assert (u_gold.floored[1] == u_mutant.floored[1]);
    assert (u_gold.phase == u_mutant.phase);
    assert (u_gold.busy == u_mutant.busy);
    assert (u_gold.word == u_mutant.word);
    assert (u_gold.u_store.value == u_mutant.u_store.value);
  end

  // the sequencer plays the microcode from phase 0 of each start
  always_comb begin
    assert (u_gold.phase < 8'(II));
    if (u_gold.busy != 2'b00) begin
      assert (u_gold.word == irc_ldl_sched_pkg::ucode(NUM_CMUL, int'(u_gold.phase)));
    end
  end

  // The multipliers and the reciprocal are left free, bound only to give
  // both copies equal outputs for equal operands.
  logic [65:0] issue_gold   [NUM_CMUL][1:3];
  logic [65:0] issue_mutant [NUM_CMUL][1:3];
  logic [31:0] acc_gold     [NUM_CMUL];
  logic [31:0] acc_mutant   [NUM_CMUL];
  logic [15:0] pivot_gold   [1:6];
  logic [15:0] pivot_mutant [1:6];

  for (genvar u = 0; u < NUM_CMUL; u++) begin : g_cmul
    assign issue_gold[u]   = '{u_gold.g_cmul[u].u_cmul.issue_1, u_gold.g_cmul[u].u_cmul.issue_2,
                               u_gold.g_cmul[u].u_cmul.issue_3};
    assign issue_mutant[u] = '{u_mutant.g_cmul[u].u_cmul.issue_1, u_mutant.g_cmul[u].u_cmul.issue_2,
                               u_mutant.g_cmul[u].u_cmul.issue_3};
    assign acc_gold[u]     = u_gold.g_cmul[u].u_cmul.acc_1;
    assign acc_mutant[u]   = u_mutant.g_cmul[u].u_cmul.acc_1;

    always_comb begin
      if (issue_gold[u][3] == issue_mutant[u][3]) begin
        assume (u_gold.g_cmul[u].u_cmul.lower == u_mutant.g_cmul[u].u_cmul.lower);
        // a scaling takes no accumulate operand
        if (issue_gold[u][3][64] || acc_gold[u] == acc_mutant[u]) begin
          assume (u_gold.g_cmul[u].u_cmul.result == u_mutant.g_cmul[u].u_cmul.result);
        end
      end
    end
  end

  assign pivot_gold   = '{u_gold.u_recip.pivot_1, u_gold.u_recip.pivot_2, u_gold.u_recip.pivot_3,
                          u_gold.u_recip.pivot_4, u_gold.u_recip.pivot_5, u_gold.u_recip.pivot_6};
  assign pivot_mutant = '{u_mutant.u_recip.pivot_1, u_mutant.u_recip.pivot_2,
                          u_mutant.u_recip.pivot_3, u_mutant.u_recip.pivot_4,
                          u_mutant.u_recip.pivot_5, u_mutant.u_recip.pivot_6};

  always_comb begin
    if (pivot_gold[6] == pivot_mutant[6]) begin
      assume (u_gold.recip_mant == u_mutant.recip_mant);
      assume (u_gold.recip_shift == u_mutant.recip_shift);
      assume (u_gold.recip_floored == u_mutant.recip_floored);
    end
  end

  // values of a busy half, by the phase tables of the schedule
  logic [7:0] phase;

  assign phase = u_gold.phase;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      if (u_gold.busy[h]) begin
        assert (u_gold.half_context[h] == u_mutant.half_context[h]);
        for (int r = 0; r < irc_ldl_sched_pkg::cmul_l_regs(NUM_CMUL); r++) begin
          if (LIVE_L[h][phase][r]) begin
            assert (u_gold.l_pool[r] == u_mutant.l_pool[r]);
          end
        end
        for (int r = 0; r < irc_ldl_sched_pkg::cmul_m_regs(NUM_CMUL); r++) begin
          if (LIVE_M[h][phase][r]) begin
            assert (u_gold.m_pool[r] == u_mutant.m_pool[r]);
          end
        end
        for (int r = 0; r < irc_ldl_sched_pkg::cmul_b_regs(NUM_CMUL); r++) begin
          if (LIVE_B[h][phase][r]) begin
            assert (u_gold.b_pool[r] == u_mutant.b_pool[r]);
          end
        end
        for (int u = 0; u < NUM_CMUL; u++) begin
          for (int d = 1; d <= 3; d++) begin
            if (LIVE_CMUL[u][h][phase][d]) begin
              assert (issue_gold[u][d] == issue_mutant[u][d]);
              // The scale flag follows the microcode, since it decides
              // whether the result may take a differing acc_1.
              assert (issue_gold[u][d][64] == LIVE_SCALE[u][h][phase][d]);
            end
          end
          if (LIVE_ACC[u][h][phase][0]) begin
            assert (acc_gold[u] == acc_mutant[u]);
          end
        end
        for (int d = 1; d <= 6; d++) begin
          if (LIVE_RECIP[h][phase][d]) begin
            assert (pivot_gold[d] == pivot_mutant[d]);
          end
        end
      end
    end
  end

endmodule
