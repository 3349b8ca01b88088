// ============================================================================
// irc_aligner.sv  --  per-carrier record queues, pairing and drops
// ============================================================================
module irc_aligner
  import irc_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                test_mode,

  // registered broadcast
  input  logic                bcast_valid,
  input  logic                bcast_first,
  input  logic                bcast_last,
  input  logic [HDR_W-1:0]    bcast_header,
  input  logic                bcast_hold,

  // site buffer writes
  output logic                wr_en_a,
  output logic                wr_en_b,
  output logic [4:0]          wr_slot,
  output logic [1:0]          wr_beat,

  // oldest open pair and its headers
  output logic                pair_avail,
  output logic                pair_held,
  output logic [4:0]          pair_slot_a,
  output logic [4:0]          pair_slot_b,
  output logic [HDR_W-1:0]    hdr_a,
  output logic [HDR_W-1:0]    hdr_b,
  input  logic                pair_take,

  // slot release after the words are read
  input  logic                release_valid,
  input  logic [4:0]          release_slot_a,
  input  logic [4:0]          release_slot_b,

  // credits and events
  output logic [1:0]          cred_free,
  output logic [1:0]          evt_age_drop,
  output logic [1:0]          evt_order_drop
);

  localparam logic signed [11:0] HALF_SEQ = 12'((SLOT_SEQ - 1) / 2);

  // slot header word
  localparam int CAR_LO   = 0;
  localparam int RB_LO    = 4;
  localparam int GRP_LO   = 13;
  localparam int EXP_LO   = 16;
  localparam int STAMP_LO = 32;
  localparam int SLOT_W   = 44;

  // ==========================================================================
  // Slot state
  // ==========================================================================
  logic [31:0]       slot_free    [2];
  logic [31:0]       slot_queued  [2];
  logic [31:0]       slot_expired [2];
  logic [SLOT_W-1:0] slot_header  [2][32];
  logic [4:0]        slot_next    [2][32];

  // carrier queues, index [site][carrier]
  logic [4:0]        queue_head   [2][16];
  logic [4:0]        queue_tail   [2][16];
  logic [15:0]       queue_filled [2];

  // ==========================================================================
  // Arrival clock
  // ==========================================================================
  logic [11:0] stamp_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      stamp_now <= '0;
    end else if (!bcast_hold) begin
      stamp_now <= stamp_now + 12'd1;
    end
  end

  // ==========================================================================
  // Slot allocation
  // ==========================================================================
  // The lowest free slot is registered; records come at least four cycles
  // apart, so it is always up to date when a record starts.
  logic [4:0] alloc_slot [2];
  logic       alloc_ok   [2];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      alloc_ok[s]   <= |slot_free[s];
      alloc_slot[s] <= '0;
      for (int i = 31; i >= 0; i--) begin
        if (slot_free[s][i]) begin
          alloc_slot[s] <= 5'(i);
        end
      end
    end
  end

  // ==========================================================================
  // Record write
  // ==========================================================================
  logic       record_site;
  logic [4:0] record_slot;
  logic       record_ok;
  logic [3:0] record_carrier;
  logic [1:0] record_beat;

  logic       header_site;
  logic       beat_site;
  logic       beat_ok;
  logic [3:0] beat_carrier;
  logic       take_slot;

  assign header_site  = bcast_header[HDR_SITE];
  assign beat_site    = bcast_first ? header_site : record_site;
  assign beat_ok      = bcast_first ? alloc_ok[header_site] : record_ok;
  assign beat_carrier = bcast_first ? bcast_header[HDR_CAR_LO +: 4] : record_carrier;
  assign take_slot    = bcast_valid && bcast_first && alloc_ok[header_site];

  assign wr_en_a = bcast_valid && beat_ok && !beat_site;
  assign wr_en_b = bcast_valid && beat_ok && beat_site;
  assign wr_slot = bcast_first ? alloc_slot[header_site] : record_slot;
  assign wr_beat = bcast_first ? 2'd0 : record_beat;

  // A record that finds no free slot is discarded whole, with no credit
  // returned, because only a top that ignored its credits can send it.
  always_ff @(posedge clk) begin
    if (rst) begin
      record_site    <= 1'b0;
      record_slot    <= '0;
      record_ok      <= 1'b0;
      record_carrier <= '0;
      record_beat    <= '0;
    end else if (bcast_valid) begin
      record_beat <= bcast_first ? 2'd1 : record_beat + 2'd1;
      if (bcast_first) begin
        record_site    <= header_site;
        record_slot    <= alloc_slot[header_site];
        record_ok      <= alloc_ok[header_site];
        record_carrier <= bcast_header[HDR_CAR_LO +: 4];
      end
    end
  end

  // ==========================================================================
  // Slot headers
  // ==========================================================================
  // Each slot's header registers run on their own gated clock, which is
  // enabled only in the cycle that the slot is taken.
  logic [SLOT_W-1:0] new_header;

  assign new_header = {stamp_now, bcast_header[HDR_EXP_LO +: 16], bcast_header[HDR_GRP_LO +: 3], bcast_header[HDR_RB_LO +: 9], bcast_header[HDR_CAR_LO +: 4]};

  for (genvar s = 0; s < 2; s++) begin : g_site
    for (genvar i = 0; i < 32; i++) begin : g_slot
      logic              slot_clk;
      logic [SLOT_W-1:0] header_q;

      irc_clock_gate u_gate (
        .clk       (clk),
        .enable    (take_slot && header_site == 1'(s) && alloc_slot[s] == 5'(i)),
        .test_mode (test_mode),
        .gclk      (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        header_q <= new_header;
      end

      assign slot_header[s][i] = header_q;
    end
  end

  // ==========================================================================
  // Queue append
  // ==========================================================================
  // An append waits one cycle when the examine stage acts, so that the two
  // never update the same queue, or the link array, in one cycle.
  logic       append_request;
  logic       append_waiting;
  logic       waiting_site;
  logic [4:0] waiting_slot;
  logic [3:0] waiting_carrier;
  logic       append_go;
  logic       append_site;
  logic [4:0] append_slot;
  logic [3:0] append_carrier;
  logic       act_valid;

  assign append_request = bcast_valid && bcast_last && beat_ok;
  assign append_go      = (append_request || append_waiting) && !act_valid;
  assign append_site    = append_waiting ? waiting_site    : beat_site;
  assign append_slot    = append_waiting ? waiting_slot    : wr_slot;
  assign append_carrier = append_waiting ? waiting_carrier : beat_carrier;

  always_ff @(posedge clk) begin
    if (rst) begin
      append_waiting <= 1'b0;
    end else begin
      append_waiting <= (append_request || append_waiting) && act_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (append_request && act_valid) begin
      waiting_site    <= beat_site;
      waiting_slot    <= wr_slot;
      waiting_carrier <= beat_carrier;
    end
  end

  // ==========================================================================
  // Examine: select, fetch, compare, act
  // ==========================================================================
  logic [15:0] attention;
  logic [15:0] attention_set;
  logic        select_go;
  logic [3:0]  select_carrier;

  logic        fetch_valid;
  logic [3:0]  fetch_carrier;
  logic [4:0]  fetch_head    [2];
  logic        fetch_has     [2];

  logic        compare_valid;
  logic [3:0]  compare_carrier;
  logic [4:0]  compare_head    [2];
  logic        compare_has     [2];
  logic        compare_expired [2];
  logic [8:0]  compare_rb      [2];
  logic [2:0]  compare_group   [2];

  logic [3:0]  act_carrier;
  logic [4:0]  act_head        [2];
  logic        act_has         [2];
  logic        act_expired     [2];
  logic        act_equal;
  logic        act_a_earlier;

  always_comb begin
    select_carrier = '0;
    for (int c = 15; c >= 0; c--) begin
      if (attention[c]) begin
        select_carrier = 4'(c);
      end
    end
  end

  assign select_go = |attention && !fetch_valid && !compare_valid && !act_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid   <= 1'b0;
      compare_valid <= 1'b0;
      act_valid     <= 1'b0;
    end else begin
      fetch_valid   <= select_go;
      compare_valid <= fetch_valid;
      act_valid     <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (select_go) begin
      fetch_carrier <= select_carrier;
      for (int s = 0; s < 2; s++) begin
        fetch_head[s] <= queue_head[s][select_carrier];
        fetch_has[s]  <= queue_filled[s][select_carrier];
      end
    end
  end

  // ==========================================================================
  // Header read port
  // ==========================================================================
  // One read port per site serves two readers: the fetch stage reads the
  // queue heads, and in every other cycle the port shows the oldest pair.
  logic [4:0]        read_slot    [2];
  logic [SLOT_W-1:0] read_header  [2];
  logic              read_expired [2];

  assign read_slot[0] = fetch_valid ? fetch_head[0] : pair_slot_a;
  assign read_slot[1] = fetch_valid ? fetch_head[1] : pair_slot_b;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      read_header[s]  = slot_header[s][read_slot[s]];
      read_expired[s] = slot_expired[s][read_slot[s]];
    end
  end

  assign hdr_a = {read_header[0][EXP_LO +: 16], read_header[0][GRP_LO +: 3], read_header[0][RB_LO +: 9], read_header[0][CAR_LO +: 4], 1'b0};
  assign hdr_b = {read_header[1][EXP_LO +: 16], read_header[1][GRP_LO +: 3], read_header[1][RB_LO +: 9], read_header[1][CAR_LO +: 4], 1'b1};

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      compare_carrier <= fetch_carrier;
      for (int s = 0; s < 2; s++) begin
        compare_head[s]    <= fetch_head[s];
        compare_has[s]     <= fetch_has[s];
        compare_expired[s] <= read_expired[s];
        compare_rb[s]      <= read_header[s][RB_LO +: 9];
        compare_group[s]   <= read_header[s][GRP_LO +: 3];
      end
    end
  end

  // ==========================================================================
  // Slot order
  // ==========================================================================
  // seq = group * 273 + rb; A is earlier when (seqB - seqA) mod 1911 is in
  // 1..955, which for the plain difference is 1..955 or below -955.
  logic [10:0]        seq [2];
  logic signed [11:0] seq_distance;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      seq[s] = 11'(compare_group[s] * 11'd273) + 11'(compare_rb[s]);
    end
  end

  assign seq_distance = $signed({1'b0, seq[1]}) - $signed({1'b0, seq[0]});

  always_ff @(posedge clk) begin
    if (compare_valid) begin
      act_carrier    <= compare_carrier;
      act_head[0]    <= compare_head[0];
      act_head[1]    <= compare_head[1];
      act_has[0]     <= compare_has[0];
      act_has[1]     <= compare_has[1];
      act_expired[0] <= compare_expired[0];
      act_expired[1] <= compare_expired[1];
      act_equal      <= seq[0] == seq[1];
      act_a_earlier  <= (seq_distance > 12'sd0 && seq_distance <= HALF_SEQ) || seq_distance < -HALF_SEQ;
    end
  end

  // ==========================================================================
  // Pairing and drop decision
  // ==========================================================================
  logic       both_heads;
  logic       make_pair;
  logic [1:0] drop_order;
  logic [1:0] drop_age;
  logic [1:0] pop_head;
  logic [1:0] drop_slot;

  assign both_heads    = act_has[0] && act_has[1];
  assign make_pair     = act_valid && both_heads && act_equal;
  assign drop_order[0] = act_valid && both_heads && !act_equal && act_a_earlier;
  assign drop_order[1] = act_valid && both_heads && !act_equal && !act_a_earlier;
  assign drop_age[0]   = act_valid && act_has[0] && !act_has[1] && act_expired[0];
  assign drop_age[1]   = act_valid && act_has[1] && !act_has[0] && act_expired[1];
  assign drop_slot     = drop_order | drop_age;

  assign pop_head[0] = make_pair || drop_slot[0];
  assign pop_head[1] = make_pair || drop_slot[1];

  assign evt_age_drop   = drop_age;
  assign evt_order_drop = drop_order;

  // ==========================================================================
  // Pair list
  // ==========================================================================
  // Open pairs are kept as two lists in step, one per site, linked through
  // the slots' queue links, which are free once a slot leaves its carrier
  // queue. The lists are not taken from in fetch or act cycles, so they
  // never pop and push in one cycle.
  logic [4:0] pair_head [2];
  logic [4:0] pair_tail [2];
  logic [5:0] pair_count;

  assign pair_avail  = pair_count != 6'd0 && !fetch_valid && !act_valid;
  assign pair_held   = pair_count != 6'd0;
  assign pair_slot_a = pair_head[0];
  assign pair_slot_b = pair_head[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_count <= '0;
    end else begin
      pair_count <= pair_count + 6'(make_pair) - 6'(pair_take);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (make_pair) begin
        pair_tail[s] <= act_head[s];
        if (pair_count == 6'd0) begin
          pair_head[s] <= act_head[s];
        end
      end else if (pair_take) begin
        pair_head[s] <= slot_next[s][pair_head[s]];
      end
    end
  end

  // ==========================================================================
  // Queue update
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 2; s++) begin
        queue_filled[s] <= '0;
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (pop_head[s] && act_head[s] == queue_tail[s][act_carrier]) begin
          queue_filled[s][act_carrier] <= 1'b0;
        end
      end
      if (append_go) begin
        queue_filled[append_site][append_carrier] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (pop_head[s]) begin
        queue_head[s][act_carrier] <= slot_next[s][act_head[s]];
      end
    end
    if (append_go) begin
      queue_tail[append_site][append_carrier] <= append_slot;
      if (queue_filled[append_site][append_carrier]) begin
        slot_next[append_site][queue_tail[append_site][append_carrier]] <= append_slot;
      end else begin
        queue_head[append_site][append_carrier] <= append_slot;
      end
    end
    for (int s = 0; s < 2; s++) begin
      if (make_pair && pair_count != 6'd0) begin
        slot_next[s][pair_tail[s]] <= act_head[s];
      end
    end
  end

  // ==========================================================================
  // Age sweep
  // ==========================================================================
  // One slot per site is checked each cycle, so a queued slot is marked
  // expired within 32 cycles of passing the age limit. A comparator per slot
  // would find it at once, at about four times the logic.
  logic [4:0]  sweep_next;
  logic [4:0]  sweep_slot;
  logic        sweep_live    [2];
  logic [11:0] sweep_stamp   [2];
  logic [3:0]  sweep_carrier [2];
  logic [11:0] sweep_age     [2];
  logic [1:0]  sweep_expire;
  logic [15:0] expire_carrier [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_next <= '0;
      sweep_slot <= '0;
      for (int s = 0; s < 2; s++) begin
        sweep_live[s] <= 1'b0;
      end
    end else begin
      sweep_next <= sweep_next + 5'd1;
      sweep_slot <= sweep_next;
      for (int s = 0; s < 2; s++) begin
        sweep_live[s] <= slot_queued[s][sweep_next] && !slot_expired[s][sweep_next];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      sweep_stamp[s]   <= slot_header[s][sweep_next][STAMP_LO +: 12];
      sweep_carrier[s] <= slot_header[s][sweep_next][CAR_LO +: 4];
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      sweep_age[s]      = stamp_now - sweep_stamp[s];
      sweep_expire[s]   = sweep_live[s] && slot_queued[s][sweep_slot] && sweep_age[s] > 12'(AGE_LIMIT);
      expire_carrier[s] = sweep_expire[s] ? 16'(1) << sweep_carrier[s] : 16'd0;
    end
  end

  // ==========================================================================
  // Slot flags
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 2; s++) begin
        slot_free[s]    <= '1;
        slot_queued[s]  <= '0;
        slot_expired[s] <= '0;
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (sweep_expire[s]) begin
          slot_expired[s][sweep_slot] <= 1'b1;
        end
        if (pop_head[s]) begin
          slot_queued[s][act_head[s]] <= 1'b0;
        end
        if (drop_slot[s]) begin
          slot_free[s][act_head[s]] <= 1'b1;
        end
      end
      if (release_valid) begin
        slot_free[0][release_slot_a] <= 1'b1;
        slot_free[1][release_slot_b] <= 1'b1;
      end
      if (append_go) begin
        slot_queued[append_site][append_slot] <= 1'b1;
      end
      if (take_slot) begin
        slot_free[header_site][alloc_slot[header_site]]    <= 1'b0;
        slot_expired[header_site][alloc_slot[header_site]] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Attention
  // ==========================================================================
  always_comb begin
    attention_set = expire_carrier[0] | expire_carrier[1];
    if (append_go) begin
      attention_set[append_carrier] = 1'b1;
    end
    if (pop_head[0] || pop_head[1]) begin
      attention_set[act_carrier] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      attention <= '0;
    end else begin
      attention <= (attention & ~(select_go ? 16'(1) << select_carrier : 16'd0)) | attention_set;
    end
  end

  // ==========================================================================
  // Credit return
  // ==========================================================================
  // A drop and a release can free two slots of one site in one cycle, and
  // the credit port carries one per cycle, so the surplus is counted.
  logic [5:0] credit_owed [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_owed[0] <= '0;
      credit_owed[1] <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        credit_owed[s] <= credit_owed[s] + 6'(drop_slot[s]) + 6'(release_valid) - 6'(cred_free[s]);
      end
    end
  end

  assign cred_free[0] = credit_owed[0] != 6'd0;
  assign cred_free[1] = credit_owed[1] != 6'd0;

endmodule
