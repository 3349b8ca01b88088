// ============================================================================
// m95_miter.sv  --  original slice against mutant 95, with invariants
// ============================================================================
module m95_miter (
  input  logic          core_clk,
  input  logic          rst,
  input  logic          bcast_valid,
  input  logic          bcast_first,
  input  logic          bcast_last,
  input  logic [127:0]  bcast_data,
  input  logic [32:0]   bcast_header,
  input  logic          bcast_hold,
  input  logic          res_pop,
  input  logic [15:0]   cfg_diag_load,
  input  logic [15:0]   cfg_sketch_scale,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [3:0]    scan_in,

  // outputs of the cut submodules, shared by both slices
  input  logic          box_rd_accepted,
  input  logic [63:0]   box_rd_data,
  input  logic          box_pair_take,
  input  logic          box_rd_load,
  input  logic [4:0]    box_rd_slot_a,
  input  logic [4:0]    box_rd_slot_b,
  input  logic [2:0]    box_rd_word,
  input  logic          box_rd_en,
  input  logic          box_release_valid,
  input  logic [4:0]    box_release_slot_a,
  input  logic [4:0]    box_release_slot_b,
  input  logic          box_pair_valid,
  input  logic [2:0]    box_pair_index,
  input  logic [32:0]   box_pair_hdr_a,
  input  logic [32:0]   box_pair_hdr_b,
  input  logic          box_busy,
  input  logic          box_pair_ready,
  input  logic          box_ld_valid,
  input  logic [5:0]    box_ld_index,
  input  logic [31:0]   box_ld_data,
  input  logic          box_ld_last,
  input  logic [15:0]   box_ld_tag,
  input  logic          box_ld_waiting,
  input  logic          box_ld_ready,
  input  logic          box_eng_done,
  input  logic [1023:0] box_eng_result,
  input  logic [16:0]   box_eng_tag,
  input  logic          box_fmt_ready,
  input  logic          box_res_pending,
  input  logic          box_res_valid,
  input  logic          box_res_last,
  input  logic [127:0]  box_res_data,
  input  logic [16:0]   box_res_tag
);

  // ==========================================================================
  // Both slices
  // ==========================================================================
  logic [1:0]   o_cred_free,      m_cred_free;
  logic         o_cred_paired,    m_cred_paired;
  logic         o_res_pending,    m_res_pending;
  logic         o_res_valid,      m_res_valid;
  logic         o_res_last,       m_res_last;
  logic [127:0] o_res_data,       m_res_data;
  logic [16:0]  o_res_tag,        m_res_tag;
  logic         o_evt_result,     m_evt_result;
  logic         o_evt_floor,      m_evt_floor;
  logic [1:0]   o_evt_age_drop,   m_evt_age_drop;
  logic [1:0]   o_evt_order_drop, m_evt_order_drop;
  logic [3:0]   o_scan_out,       m_scan_out;

  irc_slice u_o (
    .core_clk, .rst, .bcast_valid, .bcast_first, .bcast_last, .bcast_data, .bcast_header, .bcast_hold,
    .cred_free (o_cred_free), .cred_paired (o_cred_paired), .res_pending (o_res_pending), .res_pop,
    .res_valid (o_res_valid), .res_last (o_res_last), .res_data (o_res_data), .res_tag (o_res_tag),
    .cfg_diag_load, .cfg_sketch_scale, .evt_result (o_evt_result), .evt_floor (o_evt_floor),
    .evt_age_drop (o_evt_age_drop), .evt_order_drop (o_evt_order_drop), .scan_en, .test_mode, .scan_in,
    .scan_out (o_scan_out)
  );

  irc_slice_m95 u_m (
    .core_clk, .rst, .bcast_valid, .bcast_first, .bcast_last, .bcast_data, .bcast_header, .bcast_hold,
    .cred_free (m_cred_free), .cred_paired (m_cred_paired), .res_pending (m_res_pending), .res_pop,
    .res_valid (m_res_valid), .res_last (m_res_last), .res_data (m_res_data), .res_tag (m_res_tag),
    .cfg_diag_load, .cfg_sketch_scale, .evt_result (m_evt_result), .evt_floor (m_evt_floor),
    .evt_age_drop (m_evt_age_drop), .evt_order_drop (m_evt_order_drop), .scan_en, .test_mode, .scan_in,
    .scan_out (m_scan_out)
  );

  // ==========================================================================
  // Claim: ports and the pins of the cut submodules agree
  // ==========================================================================
  always_comb begin
    assert ({o_cred_free, o_cred_paired, o_res_pending, o_res_valid, o_res_last, o_res_data,
             o_res_tag, o_evt_result, o_evt_floor, o_evt_age_drop, o_evt_order_drop, o_scan_out} ==
            {m_cred_free, m_cred_paired, m_res_pending, m_res_valid, m_res_last, m_res_data,
             m_res_tag, m_evt_result, m_evt_floor, m_evt_age_drop, m_evt_order_drop, m_scan_out});
    assert ({u_o.rst_q, u_o.wr_en_a, u_o.wr_en_b, u_o.wr_slot, u_o.wr_beat, u_o.bcast_data_q,
             u_o.pair_avail, u_o.pair_slot_a, u_o.pair_slot_b, u_o.hdr_a, u_o.hdr_b,
             u_o.diag_load_q, u_o.sketch_scale_q} ==
            {u_m.rst_q, u_m.wr_en_a, u_m.wr_en_b, u_m.wr_slot, u_m.wr_beat, u_m.bcast_data_q,
             u_m.pair_avail, u_m.pair_slot_a, u_m.pair_slot_b, u_m.hdr_a, u_m.hdr_b,
             u_m.diag_load_q, u_m.sketch_scale_q});
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================
  // All state agrees but for bcast_hold_q, the arrival clock and the stamps
  // taken from it. The two arrival clocks part by one in the cycle after a
  // reset, when nothing is queued, and stay one apart (shifted). A slot
  // header written since then (written) carries stamps one apart as well,
  // and only such headers can be queued, recorded, waiting or swept.
  logic        hold_differs;
  logic        shifted;
  logic [31:0] written [2];

  assign hold_differs = u_o.bcast_hold_q != u_m.bcast_hold_q;

  for (genvar s = 0; s < 2; s++) begin : g_site
    for (genvar i = 0; i < 32; i++) begin : g_slot
      logic loads;

      assign loads = u_o.u_aligner.g_site[s].g_slot[i].u_gate.enable || test_mode;

      always_ff @(posedge core_clk) begin
        if (u_o.rst_q || hold_differs) begin
          written[s][i] <= 1'b0;
        end else if (loads) begin
          written[s][i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (u_o.rst_q) begin
      shifted <= 1'b0;
    end else if (hold_differs) begin
      shifted <= 1'b1;
    end
  end

  function automatic logic apart(logic [11:0] stamp_o, logic [11:0] stamp_m);
    return stamp_o == stamp_m + 12'(shifted);
  endfunction

  always_comb begin
    assert ({u_o.rst_q, u_o.bcast_valid_q, u_o.bcast_first_q, u_o.bcast_last_q, u_o.bcast_header_q} ==
            {u_m.rst_q, u_m.bcast_valid_q, u_m.bcast_first_q, u_m.bcast_last_q, u_m.bcast_header_q});

    assert ({u_o.u_aligner.alloc_slot[0], u_o.u_aligner.alloc_slot[1], u_o.u_aligner.alloc_ok[0],
             u_o.u_aligner.alloc_ok[1], u_o.u_aligner.record_site, u_o.u_aligner.record_slot,
             u_o.u_aligner.record_ok, u_o.u_aligner.record_carrier, u_o.u_aligner.record_beat,
             u_o.u_aligner.append_waiting, u_o.u_aligner.waiting_site, u_o.u_aligner.waiting_slot,
             u_o.u_aligner.waiting_carrier, u_o.u_aligner.attention} ==
            {u_m.u_aligner.alloc_slot[0], u_m.u_aligner.alloc_slot[1], u_m.u_aligner.alloc_ok[0],
             u_m.u_aligner.alloc_ok[1], u_m.u_aligner.record_site, u_m.u_aligner.record_slot,
             u_m.u_aligner.record_ok, u_m.u_aligner.record_carrier, u_m.u_aligner.record_beat,
             u_m.u_aligner.append_waiting, u_m.u_aligner.waiting_site, u_m.u_aligner.waiting_slot,
             u_m.u_aligner.waiting_carrier, u_m.u_aligner.attention});

    assert ({u_o.u_aligner.fetch_valid, u_o.u_aligner.compare_valid, u_o.u_aligner.act_valid,
             u_o.u_aligner.fetch_carrier, u_o.u_aligner.fetch_head[0], u_o.u_aligner.fetch_head[1],
             u_o.u_aligner.fetch_has[0], u_o.u_aligner.fetch_has[1],
             u_o.u_aligner.compare_carrier, u_o.u_aligner.compare_head[0], u_o.u_aligner.compare_head[1],
             u_o.u_aligner.compare_has[0], u_o.u_aligner.compare_has[1],
             u_o.u_aligner.compare_expired[0], u_o.u_aligner.compare_expired[1],
             u_o.u_aligner.compare_rb[0], u_o.u_aligner.compare_rb[1],
             u_o.u_aligner.compare_group[0], u_o.u_aligner.compare_group[1],
             u_o.u_aligner.act_carrier, u_o.u_aligner.act_head[0], u_o.u_aligner.act_head[1],
             u_o.u_aligner.act_has[0], u_o.u_aligner.act_has[1],
             u_o.u_aligner.act_expired[0], u_o.u_aligner.act_expired[1],
             u_o.u_aligner.act_equal, u_o.u_aligner.act_a_earlier} ==
            {u_m.u_aligner.fetch_valid, u_m.u_aligner.compare_valid, u_m.u_aligner.act_valid,
             u_m.u_aligner.fetch_carrier, u_m.u_aligner.fetch_head[0], u_m.u_aligner.fetch_head[1],
             u_m.u_aligner.fetch_has[0], u_m.u_aligner.fetch_has[1],
             u_m.u_aligner.compare_carrier, u_m.u_aligner.compare_head[0], u_m.u_aligner.compare_head[1],
             u_m.u_aligner.compare_has[0], u_m.u_aligner.compare_has[1],
             u_m.u_aligner.compare_expired[0], u_m.u_aligner.compare_expired[1],
             u_m.u_aligner.compare_rb[0], u_m.u_aligner.compare_rb[1],
             u_m.u_aligner.compare_group[0], u_m.u_aligner.compare_group[1],
             u_m.u_aligner.act_carrier, u_m.u_aligner.act_head[0], u_m.u_aligner.act_head[1],
             u_m.u_aligner.act_has[0], u_m.u_aligner.act_has[1],
             u_m.u_aligner.act_expired[0], u_m.u_aligner.act_expired[1],
             u_m.u_aligner.act_equal, u_m.u_aligner.act_a_earlier});

    assert ({u_o.u_aligner.pair_count, u_o.u_aligner.pair_head[0], u_o.u_aligner.pair_head[1],
             u_o.u_aligner.pair_tail[0], u_o.u_aligner.pair_tail[1],
             u_o.u_aligner.queue_filled[0], u_o.u_aligner.queue_filled[1]} ==
            {u_m.u_aligner.pair_count, u_m.u_aligner.pair_head[0], u_m.u_aligner.pair_head[1],
             u_m.u_aligner.pair_tail[0], u_m.u_aligner.pair_tail[1],
             u_m.u_aligner.queue_filled[0], u_m.u_aligner.queue_filled[1]});

    assert ({u_o.u_aligner.sweep_next, u_o.u_aligner.sweep_slot, u_o.u_aligner.sweep_live[0],
             u_o.u_aligner.sweep_live[1], u_o.u_aligner.sweep_carrier[0], u_o.u_aligner.sweep_carrier[1]} ==
            {u_m.u_aligner.sweep_next, u_m.u_aligner.sweep_slot, u_m.u_aligner.sweep_live[0],
             u_m.u_aligner.sweep_live[1], u_m.u_aligner.sweep_carrier[0], u_m.u_aligner.sweep_carrier[1]});

    assert ({u_o.u_aligner.slot_free[0], u_o.u_aligner.slot_free[1], u_o.u_aligner.slot_queued[0],
             u_o.u_aligner.slot_queued[1], u_o.u_aligner.slot_expired[0], u_o.u_aligner.slot_expired[1],
             u_o.u_aligner.credit_owed[0], u_o.u_aligner.credit_owed[1]} ==
            {u_m.u_aligner.slot_free[0], u_m.u_aligner.slot_free[1], u_m.u_aligner.slot_queued[0],
             u_m.u_aligner.slot_queued[1], u_m.u_aligner.slot_expired[0], u_m.u_aligner.slot_expired[1],
             u_m.u_aligner.credit_owed[0], u_m.u_aligner.credit_owed[1]});

    assert ({u_o.cred_free, u_o.cred_paired, u_o.evt_result, u_o.evt_floor, u_o.evt_age_drop,
             u_o.evt_order_drop} ==
            {u_m.cred_free, u_m.cred_paired, u_m.evt_result, u_m.evt_floor, u_m.evt_age_drop,
             u_m.evt_order_drop});

    for (int s = 0; s < 2; s++) begin
      for (int c = 0; c < 16; c++) begin
        assert (u_o.u_aligner.queue_head[s][c] == u_m.u_aligner.queue_head[s][c] &&
                 u_o.u_aligner.queue_tail[s][c] == u_m.u_aligner.queue_tail[s][c]);
      end
      for (int i = 0; i < 32; i++) begin
        assert (u_o.u_aligner.slot_next[s][i] == u_m.u_aligner.slot_next[s][i]);
        assert (u_o.u_aligner.slot_header[s][i][31:0] == u_m.u_aligner.slot_header[s][i][31:0]);
        assert (!u_o.u_aligner.slot_queued[s][i] || written[s][i]);
        assert (!written[s][i] || apart(u_o.u_aligner.slot_header[s][i][43:32],
                                        u_m.u_aligner.slot_header[s][i][43:32]));
      end
      assert (!u_o.u_aligner.sweep_live[s] || apart(u_o.u_aligner.sweep_stamp[s], u_m.u_aligner.sweep_stamp[s]));
    end

    assert (apart(u_o.u_aligner.stamp_now, u_m.u_aligner.stamp_now));
    assert (!u_o.u_aligner.record_ok || written[u_o.u_aligner.record_site][u_o.u_aligner.record_slot]);
    assert (!u_o.u_aligner.append_waiting || written[u_o.u_aligner.waiting_site][u_o.u_aligner.waiting_slot]);
    assert (!hold_differs ||
            (!shifted && !u_o.bcast_hold_q && !u_o.bcast_valid_q && !u_o.u_aligner.record_ok &&
             !u_o.u_aligner.append_waiting && u_o.u_aligner.slot_queued[0] == '0 &&
             u_o.u_aligner.slot_queued[1] == '0 && !u_o.u_aligner.sweep_live[0] && !u_o.u_aligner.sweep_live[1]));
  end

endmodule
