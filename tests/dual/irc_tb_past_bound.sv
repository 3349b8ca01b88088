// ============================================================================
// irc_tb_past_bound.sv  --  hold and stall checks past the skew bound
// ============================================================================
module irc_tb_past_bound;

  import irc_tb_pkg::*;

  // The credit checks stay in force around the run, and these add the
  // hold, which only the past_bound run raises.
  irc_tb_credits credits ();

  // ==========================================================================
  // Limits with one slice past the bound
  // ==========================================================================
  // A credit stall lasts at most 38 + 2c cycles for a slice in column c. The hold rises in the second cycle of a
  // stall and ends with it, so each hold is one cycle shorter than its stall.
  localparam int STALL_LIMIT      = 38;
  localparam int STALL_PER_COLUMN = 2;
  localparam int HOLD_SHORTFALL   = 1;

  // port history for the counter reads
  localparam int HOLD_READ_LAG    = 2;
  localparam int HISTORY          = 64;

  // The selftest lowers both limits with +hold_limit_cut=N, or moves every
  // INGRESS_HOLD expectation with +hold_read_extra=N, to see the checks fail.
  int limit_cut       = 0;
  int hold_read_extra = 0;

  function automatic int stall_limit(int slice);
    if (slice < 0) return 0;
    return STALL_LIMIT + STALL_PER_COLUMN * (slice % 4) - limit_cut;
  endfunction

  function automatic int hold_limit(int slice);
    if (slice < 0) return 0;
    return stall_limit(slice) - HOLD_SHORTFALL;
  endfunction

  // ==========================================================================
  // Hold at the slice ports
  // ==========================================================================
  // Slice s sees the decode's hold 1 + (s % 4) cycles after the decode, so
  // every port must follow slice 0 by its column.
  bit          port_hold_seen [HISTORY];
  longint      held_by [HISTORY];
  longint      held_cycles     = 0;
  longint      held_at_clear   = 0;
  int          hold_run [8];
  int          hold_count      = 0;
  int          longest_hold    = 0;
  int          hold_margin     = 1 << 30;
  bit          alignment_fault = 0;

  // stalls of the pushed slice, and the hold that they owe
  int          stall_count     = 0;
  longint      longest_stall   = 0;
  longint      owed_hold       = 0;
  longint      owed_at_turn    = 0;
  longint      held_at_turn    = 0;
  int          turn_slice      = -1;
  int          turn_hold       = 0;
  longint      turn_stall      = 0;
  bit          reported        = 0;

  initial begin
    void'($value$plusargs("hold_limit_cut=%d", limit_cut));
    void'($value$plusargs("hold_read_extra=%d", hold_read_extra));
    for (int s = 0; s < 8; s++) hold_run[s] = 0;
    for (int i = 0; i < HISTORY; i++) begin
      port_hold_seen[i] = 0;
      held_by[i]        = 0;
    end
  end

  function automatic void end_hold(int slice);
    int limit;
    limit = hold_limit(credits.bench.pushed_slice);
    if (hold_run[slice] > limit) begin
      credits.bench.fail($sformatf("slice %0d: bcast_hold high for %0d cycles, above the %0d allowed with %s", slice,
                                   hold_run[slice], limit, (credits.bench.pushed_slice < 0) ? "no slice pushed" :
                                   $sformatf("slice %0d pushed", credits.bench.pushed_slice)));
    end
    if (limit - hold_run[slice] < hold_margin) hold_margin = limit - hold_run[slice];
    if (hold_run[slice] > longest_hold) longest_hold = hold_run[slice];
    if (hold_run[slice] > turn_hold) turn_hold = hold_run[slice];
    if (slice == 0) hold_count++;
    hold_run[slice] = 0;
  endfunction

  // A slice's turn ends in a stretch without stalls, so the hold that its
  // stalls owe has been seen in full.
  function automatic void close_turn();
    string turn;
    turn = (turn_slice < 0) ? "no slice pushed" : $sformatf("slice %0d pushed", turn_slice);
    if (held_cycles - held_at_turn != owed_hold - owed_at_turn) begin
      credits.bench.fail($sformatf("%s: bcast_hold high for %0d cycles at slice 0, the stalls owe %0d", turn,
                                   held_cycles - held_at_turn, owed_hold - owed_at_turn));
    end
    if (turn_slice >= 0) begin
      credits.bench.note($sformatf("%s: %0d hold cycles at slice 0, the stalls owe %0d, longest hold %0d, longest stall %0d",
                                   turn, held_cycles - held_at_turn, owed_hold - owed_at_turn, turn_hold, turn_stall));
    end
    turn_slice   = credits.bench.pushed_slice;
    held_at_turn = held_cycles;
    owed_at_turn = owed_hold;
    turn_hold    = 0;
    turn_stall   = 0;
  endfunction

  always @(negedge credits.bench.core_clk) begin
    if (credits.bench.pushed_slice != turn_slice) close_turn();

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
    port_hold_seen[credits.bench.core_cycle % HISTORY] = credits.port_hold[0] === 1'b1;
    held_by[credits.bench.core_cycle % HISTORY]        = held_cycles;

    if (credits.bench.run_ending && !reported) begin
      report();
      reported = 1;
    end
  end

  // ==========================================================================
  // Stalls
  // ==========================================================================
  // Only the pushed slice may stall, on the site A record of its second
  // carrier, which needs the credit of the pair that waited behind the first
  // carrier's pair in the joint load.
  always @(credits.stall_seen) begin
    int pushed;
    int limit;
    pushed = credits.bench.pushed_slice;
    limit  = stall_limit(pushed);
    stall_count++;
    if (credits.stall_slice != pushed || credits.stall_site != 0 || credits.stall_carrier != pushed + 8) begin
      credits.bench.fail($sformatf("stall of %0d cycles on slice %0d site %0d carrier %0d, %s",
                                   credits.stall_wait, credits.stall_slice, credits.stall_site, credits.stall_carrier,
                                   (pushed < 0) ? "no slice pushed" : $sformatf("slice %0d pushed", pushed)));
    end else if (credits.stall_wait > limit) begin
      credits.bench.fail($sformatf("slice %0d carrier %0d: stall of %0d cycles, above the %0d of column %0d",
                                   credits.stall_slice, credits.stall_carrier, credits.stall_wait, limit,
                                   pushed % 4));
    end
    if (credits.stall_wait > longest_stall) longest_stall = credits.stall_wait;
    if (credits.stall_wait > turn_stall) turn_stall = credits.stall_wait;
    owed_hold += credits.stall_wait - HOLD_SHORTFALL;
  end

  // ==========================================================================
  // INGRESS_HOLD
  // ==========================================================================
  // The counter samples the decode's hold one cycle late and counts it one
  // cycle later, and the clear that takes effect at edge W keeps the event
  // of its own cycle, so a read at edge R counts the cycles W to R - 2 of
  // the hold at slice 0.
  always @(credits.bench.hold_clear) begin
    held_at_clear = held_by[(credits.bench.hold_clear_cycle - 1) % HISTORY];
  end

  always @(credits.bench.hold_read) begin
    longint want;
    want = held_by[(credits.bench.hold_read_cycle - HOLD_READ_LAG) % HISTORY] - held_at_clear + hold_read_extra;
    if (credits.bench.hold_read_value != want) begin
      credits.bench.fail($sformatf("INGRESS_HOLD reads %0d at cycle %0d, expected %0d from the hold at slice 0",
                                   credits.bench.hold_read_value, credits.bench.hold_read_cycle, want));
    end
  end

  function automatic void report();
    $display("FIGURE past_bound_longest_hold_cycles %0d", longest_hold);
    $display("FIGURE past_bound_longest_stall_cycles %0d", longest_stall);
    $display("FIGURE past_bound_holds %0d", hold_count);
    $display("FIGURE past_bound_hold_cycles %0d", held_cycles);
    $display("FIGURE past_bound_stalls %0d", stall_count);
    if (hold_count > 0) $display("FIGURE past_bound_hold_margin_cycles %0d", hold_margin);
    credits.bench.note($sformatf("past_bound: %0d holds, longest %0d cycles, %0d stalls, longest %0d cycles, hold limit cut by %0d",
                                 hold_count, longest_hold, stall_count, longest_stall, limit_cut));
  endfunction

endmodule
