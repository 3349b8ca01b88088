// ============================================================================
// irc_tb_hold_rule.sv  --  hold, stall and drop checks of release 2.1
// ============================================================================
module irc_tb_hold_rule;

  import irc_tb_pkg::*;

  irc_tb_credits credits ();

  // ==========================================================================
  // Limits
  // ==========================================================================
  // Stall limits in cycles. STALL_LIMIT, AGE_STALL and DRAIN_STALL take
  // STALL_PER_COLUMN more for every column of the stalled slice, and
  // SILENT_STALL that and PUSHED_COLUMN more for a slice past the bound in
  // another column. A stall without hold on a slice whose records leave by
  // age waits for an age drop, 3,562 + 2c unheld cycles at most after its
  // record, and the decode needs four unheld cycles for each of the 511
  // records in between, hence AGE_STALL. H, the hold seen at slice 0 in the
  // HOLD_WINDOW cycles before such a stall, is printed with it.
  localparam int STALL_LIMIT      = 38;
  localparam int PARTNER_STALL    = 0;
  localparam int SILENT_STALL     = 3;
  localparam int PUSHED_COLUMN    = 6;
  localparam int STRANDED_STALL   = 0;
  localparam int AGE_STALL        = 1518;
  localparam int DRAIN_STALL      = 1;
  localparam int STALL_PER_COLUMN = 2;
  localparam int HOLD_WINDOW      = 3600;

  // The hold rises in the second cycle of a stall and ends with it.
  localparam int HOLD_SHORTFALL   = 1;

  // Port history for the counter reads and the windows. It must outlast
  // the longest stall, which an egress stop of 60,000 cycles sets.
  localparam int HOLD_READ_LAG    = 2;
  localparam int HISTORY          = 1 << 17;

  // selftest inputs
  int    limit_cut       = 0;
  int    hold_read_extra = 0;
  string mark_force      = "";

  // ==========================================================================
  // Congestion mark forced for the selftests
  // ==========================================================================
`define IRC_HOLD_RULE_FORCE_MARK(n, value) force credits.bench.dut.u_slice``n.congested = value;

  initial begin
    void'($value$plusargs("limit_cut=%d", limit_cut));
    void'($value$plusargs("hold_read_extra=%d", hold_read_extra));
    if ($value$plusargs("mark_force=%s", mark_force)) begin
      if (mark_force == "high") begin
        `IRC_HOLD_RULE_FORCE_MARK(0, 1'b1)
        `IRC_HOLD_RULE_FORCE_MARK(1, 1'b1)
        `IRC_HOLD_RULE_FORCE_MARK(2, 1'b1)
        `IRC_HOLD_RULE_FORCE_MARK(3, 1'b1)
        `IRC_HOLD_RULE_FORCE_MARK(4, 1'b1)
        `IRC_HOLD_RULE_FORCE_MARK(5, 1'b1)
        `IRC_HOLD_RULE_FORCE_MARK(6, 1'b1)
        `IRC_HOLD_RULE_FORCE_MARK(7, 1'b1)
      end else if (mark_force == "low") begin
        `IRC_HOLD_RULE_FORCE_MARK(0, 1'b0)
        `IRC_HOLD_RULE_FORCE_MARK(1, 1'b0)
        `IRC_HOLD_RULE_FORCE_MARK(2, 1'b0)
        `IRC_HOLD_RULE_FORCE_MARK(3, 1'b0)
        `IRC_HOLD_RULE_FORCE_MARK(4, 1'b0)
        `IRC_HOLD_RULE_FORCE_MARK(5, 1'b0)
        `IRC_HOLD_RULE_FORCE_MARK(6, 1'b0)
        `IRC_HOLD_RULE_FORCE_MARK(7, 1'b0)
      end else begin
        credits.bench.fail($sformatf("+mark_force=%s, expected high or low", mark_force));
      end
      credits.bench.note($sformatf("congestion mark of every slice forced %s", mark_force));
    end
  end

`undef IRC_HOLD_RULE_FORCE_MARK

  // ==========================================================================
  // Run rules
  // ==========================================================================
  function automatic bit hold_forbidden();
    string run;
    run = credits.bench.test_name;
    return run == "past_bound_21" || run == "silent_window" || run == "two_past" || run == "remap_mid";
  endfunction

  function automatic int column_extra(int slice);
    return STALL_PER_COLUMN * (slice % 4);
  endfunction

  // ==========================================================================
  // Hold and stall state
  // ==========================================================================
  // Slice s sees the decode's hold 1 + (s % 4) cycles after the decode, so
  // every port must follow slice 0 by its column. held_by holds the count of
  // hold cycles at slice 0 up to and including each cycle.
  bit          port_hold_seen [HISTORY];
  longint      held_by [HISTORY];
  longint      held_cycles      = 0;
  longint      held_at_clear    = 0;
  int          hold_run [8];
  bit          alignment_fault  = 0;
  int          hold_fault_phase = -1;
  bit          reported         = 0;

  // the last egress stop
  bit          stop_seen        = 0;
  longint      stop_began       = -1;
  longint      stop_ended       = -1;

  // A stall waits in the decode from cycle go - wait to go - 1. Its hold at
  // slice 0 falls in the cycles go - wait + 1 to go + 2, so it is judged two
  // cycles after the go.
  typedef struct {
    int     slice;
    int     site;
    int     carrier;
    longint wait_cycles;
    longint go;
    int     kind;
  } stall_t;

  stall_t stalls [$];

  // ==========================================================================
  // Figures of each part of a run
  // ==========================================================================
  localparam int KIND_PUSHED   = 0;
  localparam int KIND_PARTNER  = 1;
  localparam int KIND_SILENT   = 2;
  localparam int KIND_STRANDED = 3;
  localparam int KIND_OTHER    = 4;
  localparam int KINDS         = 5;

  string  kind_name [KINDS] = '{"pushed", "partner", "silent", "stranded", "other"};

  string  part              = "";
  longint part_held_start   = 0;
  int     part_holds        = 0;
  int     part_longest_hold = 0;
  int     part_stalls       = 0;
  longint part_stall_cycles = 0;
  longint part_longest [8];
  longint part_kind_longest [KINDS];
  longint part_margin       = 0;
  bit     part_margin_seen  = 0;
  int     part_free_stalls  = 0;
  longint part_excess       = 0;
  int     part_short_stop   = 0;
  int     part_short_drain  = 0;

  function automatic void clear_part();
    part_held_start   = held_cycles;
    part_holds        = 0;
    part_longest_hold = 0;
    part_stalls       = 0;
    part_stall_cycles = 0;
    for (int s = 0; s < 8; s++) part_longest[s] = 0;
    for (int k = 0; k < KINDS; k++) part_kind_longest[k] = 0;
    part_margin       = 0;
    part_margin_seen  = 0;
    part_free_stalls  = 0;
    part_excess       = -(1 << 30);
    part_short_stop   = 0;
    part_short_drain  = 0;
  endfunction

  // a stall judged against a limit
  function automatic void limit_seen(longint limit, longint wait_cycles);
    if (!part_margin_seen || limit - wait_cycles < part_margin) part_margin = limit - wait_cycles;
    part_margin_seen = 1;
  endfunction

  function automatic void report_part();
    string p;
    p = part;
    $display("FIGURE %s_hold_cycles %0d", p, held_cycles - part_held_start);
    $display("FIGURE %s_holds %0d", p, part_holds);
    $display("FIGURE %s_longest_hold_cycles %0d", p, part_longest_hold);
    $display("FIGURE %s_stalls %0d", p, part_stalls);
    $display("FIGURE %s_stall_cycles %0d", p, part_stall_cycles);
    for (int k = 0; k < KINDS; k++) begin
      $display("FIGURE %s_longest_stall_%s_cycles %0d", p, kind_name[k], part_kind_longest[k]);
    end
    if (credits.bench.test_name == "two_past") begin
      for (int s = 0; s < 8; s++) $display("FIGURE %s_longest_stall_slice%0d_cycles %0d", p, s, part_longest[s]);
    end
    if (part_margin_seen) $display("FIGURE %s_stall_margin_cycles %0d", p, part_margin);
    if (credits.bench.test_name == "stop_age") begin
      $display("FIGURE %s_stalls_without_hold %0d", p, part_free_stalls);
      if (part_free_stalls > 0) $display("FIGURE %s_d5_excess_cycles %0d", p, part_excess);
    end
    if (credits.bench.test_name == "stop_bound") begin
      $display("FIGURE %s_stalls_short_of_hold_in_stop %0d", p, part_short_stop);
      $display("FIGURE %s_stalls_short_of_hold_in_drain %0d", p, part_short_drain);
      if (held_cycles == part_held_start) begin
        credits.bench.fail($sformatf("%s: no hold at all through the egress stop", p));
      end
    end
    credits.bench.note($sformatf("%s: %0d holds, %0d hold cycles at slice 0, %0d stalls, limits cut by %0d", p,
                                 part_holds, held_cycles - part_held_start, part_stalls, limit_cut));
  endfunction

  // ==========================================================================
  // Hold at the slice ports
  // ==========================================================================
  initial begin
    for (int s = 0; s < 8; s++) hold_run[s] = 0;
    for (int i = 0; i < HISTORY; i++) begin
      port_hold_seen[i] = 0;
      held_by[i]        = 0;
    end
    clear_part();
  end

  function automatic longint held_at(longint cycle);
    if (cycle < 0) return 0;
    return held_by[cycle % HISTORY];
  endfunction

  function automatic void end_hold(int slice);
    if (slice == 0) begin
      part_holds++;
      if (hold_run[0] > part_longest_hold) part_longest_hold = hold_run[0];

      // one failure per phase, so that later checks still reach the log
      if (hold_forbidden() && credits.bench.phase_serial != hold_fault_phase) begin
        hold_fault_phase = credits.bench.phase_serial;
        credits.bench.fail($sformatf("slice 0: bcast_hold high for %0d cycles in %s, where no hold is allowed",
                                     hold_run[0], credits.bench.phase_name));
      end
    end
    hold_run[slice] = 0;
  endfunction

  always @(negedge credits.bench.core_clk) begin
    if (credits.bench.run_part != part) begin
      if (part != "") report_part();
      part = credits.bench.run_part;
      clear_part();
    end

    if (credits.port_rst !== 8'h00 || credits.bench.core_rst_n !== 1'b1) begin
      for (int s = 0; s < 8; s++) hold_run[s] = 0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        bit want;
        want = port_hold_seen[(credits.bench.core_cycle - s % 4) % HISTORY];
        if (s % 4 == 0) want = credits.port_hold[0] === 1'b1;
        if (credits.bench.checks_armed && credits.bench.core_cycle > 8 && !alignment_fault &&
            (credits.port_hold[s] === 1'b1) != want) begin
          alignment_fault = 1;
          credits.bench.fail($sformatf("slice %0d: bcast_hold %b where slice 0 gave %b %0d cycles earlier", s,
                                       credits.port_hold[s], want, s % 4));
        end
        if (credits.port_hold[s] === 1'b1) begin
          hold_run[s]++;
        end else if (hold_run[s] > 0) begin
          end_hold(s);
        end
      end
      if (credits.port_hold[0] === 1'b1) held_cycles++;
    end
    if (credits.bench.egress_stop && !stop_seen) begin
      stop_began = credits.bench.core_cycle;
      stop_ended = -1;
    end
    if (!credits.bench.egress_stop && stop_seen) stop_ended = credits.bench.core_cycle;
    stop_seen = credits.bench.egress_stop;

    port_hold_seen[credits.bench.core_cycle % HISTORY] = credits.port_hold[0] === 1'b1;
    held_by[credits.bench.core_cycle % HISTORY]        = held_cycles;

    while (stalls.size() > 0 && stalls[0].go + 2 <= credits.bench.core_cycle) judge_stall(stalls.pop_front());

    if (credits.bench.run_ending && !reported) begin
      if (part != "") report_part();
      reported = 1;
    end
  end

  // ==========================================================================
  // Stalls
  // ==========================================================================
  function automatic int kind_of(int slice);
    if (credits.bench.past_slices[slice])     return KIND_PUSHED;
    if (credits.bench.partner_slices[slice])  return KIND_PARTNER;
    if (credits.bench.silent_slices[slice])   return KIND_SILENT;
    if (credits.bench.stranded_slices[slice]) return KIND_STRANDED;
    return KIND_OTHER;
  endfunction

  always @(credits.stall_seen) begin
    stall_t entry;
    entry.slice       = credits.stall_slice;
    entry.site        = credits.stall_site;
    entry.carrier     = credits.stall_carrier;
    entry.wait_cycles = credits.stall_wait;
    entry.go          = credits.bench.core_cycle - 1 - credits.stall_slice % 4;
    entry.kind        = kind_of(credits.stall_slice);
    stalls.push_back(entry);
  end

  function automatic string stall_text(stall_t entry);
    return $sformatf("stall of %0d cycles on slice %0d site %0d carrier %0d (%s)", entry.wait_cycles, entry.slice,
                     entry.site, entry.carrier, kind_name[entry.kind]);
  endfunction

  function automatic void judge_stall(stall_t entry);
    string  run;
    longint start;
    longint hold_during;
    longint hold_before;
    longint limit;
    run   = credits.bench.test_name;
    start = entry.go - entry.wait_cycles;
    if (entry.wait_cycles + HOLD_WINDOW + 8 > HISTORY) begin
      credits.bench.fail($sformatf("%s, too long for the port history of %0d cycles", stall_text(entry), HISTORY));
      return;
    end
    hold_during = held_at(entry.go + 2) - held_at(start);
    hold_before = held_at(start) - held_at(start - HOLD_WINDOW);

    part_stalls++;
    part_stall_cycles += entry.wait_cycles;
    if (entry.wait_cycles > part_longest[entry.slice]) part_longest[entry.slice] = entry.wait_cycles;
    if (entry.wait_cycles > part_kind_longest[entry.kind]) part_kind_longest[entry.kind] = entry.wait_cycles;

    // Only the pushed slice, on the site A record of its second carrier, and
    // its column partner may stall in past_bound_21.
    if (run == "past_bound_21") begin
      if (entry.kind == KIND_PUSHED && entry.site == 0 && entry.carrier == entry.slice + 8) begin
        limit = STALL_LIMIT + column_extra(entry.slice) - limit_cut;
      end else if (entry.kind == KIND_PARTNER) begin
        limit = PARTNER_STALL - limit_cut;
      end else begin
        credits.bench.fail($sformatf("%s, outside the pushed slice's second carrier and its partner",
                                     stall_text(entry)));
        return;
      end
      limit_seen(limit, entry.wait_cycles);
      if (entry.wait_cycles > limit) begin
        credits.bench.fail($sformatf("%s, above the %0d allowed", stall_text(entry), limit));
      end
    end

    if (run == "silent_window" && entry.kind == KIND_SILENT) begin
      limit = SILENT_STALL + column_extra(entry.slice) + PUSHED_COLUMN - limit_cut;
      limit_seen(limit, entry.wait_cycles);
      if (entry.wait_cycles > limit) begin
        credits.bench.fail($sformatf("%s, above the SILENT_STALL of %0d", stall_text(entry), limit));
      end
    end

    if (run == "remap_mid") begin
      limit = STRANDED_STALL - limit_cut;
      limit_seen(limit, entry.wait_cycles);
      if (entry.wait_cycles > limit) begin
        credits.bench.fail($sformatf("%s, above the STRANDED_STALL of %0d", stall_text(entry), limit));
      end
    end

    // review finding D5
    if (run == "stop_age" && hold_during == 0 &&
        (entry.kind == KIND_PUSHED || entry.kind == KIND_SILENT || entry.kind == KIND_STRANDED)) begin
      limit = AGE_STALL + column_extra(entry.slice) - limit_cut;
      part_free_stalls++;
      limit_seen(limit, entry.wait_cycles);
      if (entry.wait_cycles - hold_before - column_extra(entry.slice) > part_excess) begin
        part_excess = entry.wait_cycles - hold_before - column_extra(entry.slice);
      end
      credits.bench.note($sformatf("%s without hold, H %0d, limit %0d", stall_text(entry), hold_before, limit));
      if (entry.wait_cycles > limit) begin
        credits.bench.fail($sformatf("%s without hold, above the %0d of an age drop (H = %0d)", stall_text(entry),
                                     limit, hold_before));
      end
    end

    // In stop_bound the ingress must be held through every stall of the
    // egress stop but its first cycle. In the drain the lag falls between a
    // pair's later record and the record that needs its slot, so a stall
    // without hold of up to DRAIN_STALL + 2c cycles is allowed there.
    if (run == "stop_bound" && entry.wait_cycles > HOLD_SHORTFALL &&
        hold_during < entry.wait_cycles - HOLD_SHORTFALL) begin
      if (stop_began >= 0 && entry.go >= stop_began && (stop_ended < 0 || start < stop_ended)) begin
        part_short_stop++;
        credits.bench.fail($sformatf("%s with %0d hold cycles at slice 0, %s", stall_text(entry), hold_during,
                                     "the ingress not held through the egress stop"));
      end else begin
        part_short_drain++;
        limit = DRAIN_STALL + column_extra(entry.slice) - limit_cut;
        limit_seen(limit, entry.wait_cycles);
        if (entry.wait_cycles > limit) begin
          credits.bench.fail($sformatf("%s with %0d hold cycles at slice 0, above the %0d allowed in the drain",
                                       stall_text(entry), hold_during, limit));
        end
      end
    end
  endfunction

  // ==========================================================================
  // INGRESS_HOLD
  // ==========================================================================
  // The counter samples the decode's hold one cycle late and counts it one
  // cycle later, and the clear that takes effect at edge W keeps the event
  // of its own cycle, so a read at edge R counts the cycles W to R - 2 of
  // the hold at slice 0.
  always @(credits.bench.hold_clear) begin
    held_at_clear = held_at(credits.bench.hold_clear_cycle - 1);
  end

  always @(credits.bench.hold_read) begin
    longint want;
    want = held_at(credits.bench.hold_read_cycle - HOLD_READ_LAG) - held_at_clear + hold_read_extra;
    if (credits.bench.hold_read_value != want) begin
      credits.bench.fail($sformatf("INGRESS_HOLD reads %0d at cycle %0d, expected %0d from the hold at slice 0",
                                   credits.bench.hold_read_value, credits.bench.hold_read_cycle, want));
    end
  end

endmodule
