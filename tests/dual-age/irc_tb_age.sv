// ============================================================================
// irc_tb_age.sv  --  stall, lag and age checks of release 2.2
// ============================================================================
module irc_tb_age;

  import irc_tb_pkg::*;

  irc_tb_hold_rule rule ();

  // ==========================================================================
  // Limits
  // ==========================================================================
  // Stalls without hold on a slice whose records leave by age, in cycles,
  // for a slice in column c and n records per RB time at the ingress. H > 0
  // holds in the drain, from the start of an egress stop to DRAIN_TAIL
  // cycles after the lag is repaid, for a stall with a hold in the
  // HOLD_WINDOW before it, and for one whose slot was taken HOLD_WINDOW
  // earlier in the drain, since a record that arrives while the slice
  // drains ages in its stream. There a silent site or a lost partner allows
  // SILENT_STALL + 2c - 4n, none while n >= 12, and once per carrier of a
  // site that fell silent near the bound DUE_STALL + 2c - 4n. A partner
  // 3,517 to 3,600 cycles late allows DUE_STALL + 2c - 4n per RB time, and
  // a stranded record STRANDED_STALL + 2c. With H = 0 only a late partner
  // may stall, PAST_STALL + 2c per RB time.
  localparam int SILENT_STALL     = 42;
  localparam int DUE_STALL        = 363;
  localparam int STRANDED_STALL   = 1518;
  localparam int PAST_STALL       = 38;
  localparam int MISSION_STALL    = 0;
  localparam int DECODE_CYCLES    = 4;
  localparam int STALL_PER_COLUMN = 2;
  localparam int HOLD_WINDOW      = 3600;
  localparam int HOLD_SHORTFALL   = 1;
  localparam int DRAIN_TAIL       = 450;

  // A link reset loses partners in the ingress FIFO. The slices whose
  // records went missing between the ingress and their port are judged as
  // a silent site, and the others by the in-bound allowance of release 2.1
  // in a drain, INBOUND_DRAIN_STALL + 2c.
  localparam int INBOUND_DRAIN_STALL = 1;

  // Pairs of other slices can be lost behind the stalls of a site falling
  // silent near the bound and of a late partner, once they exceed the
  // spare of a pair in stream time.
  localparam int PAIR_SPARE       = 27;

  // After a stop the engines limit the drain: two carriers at a period of
  // 91 cycles leave 43 of every 225.05 cycles, and the ingress repays its
  // lag at REPAY_RATE cycles per RB time less the stall cycles of the
  // cause slices over the same records. The rate is counted per RB time of
  // the sources, from the record with the largest lag to the first one
  // back within LAG_SETTLED, and is judged once the lag has passed
  // LAG_JUDGED.
  localparam int REPAY_RATE       = 43;
  localparam int LAG_SETTLED      = 32;
  localparam int LAG_JUDGED       = 64;

  // A record without partner in a stream that stands still leaves at the
  // age limit. Its credit is on cred_free AGE_LIMIT - AGE_EARLY to
  // AGE_LIMIT + AGE_SPREAD cycles after its first beat at the slice port:
  // the stamp, the sweep, the drop and the credit's own cycles.
  localparam int AGE_EARLY        = 4;
  localparam int AGE_SPREAD       = AGE_SWEEP + 16;

  localparam int HISTORY          = 1 << 17;

  // selftest inputs
  int stall_cut    = 0;
  int first_cut    = 0;
  int rate_raise   = 0;
  int age_cut      = 0;
  int free_mask_at = -1;

  initial begin
    void'($value$plusargs("stall_cut=%d", stall_cut));
    void'($value$plusargs("first_cut=%d", first_cut));
    void'($value$plusargs("rate_raise=%d", rate_raise));
    void'($value$plusargs("age_cut=%d", age_cut));
    void'($value$plusargs("free_mask_at=%d", free_mask_at));
  end

  // ==========================================================================
  // Hold history at slice 0
  // ==========================================================================
  longint held_by [HISTORY];
  longint held_cycles = 0;

  function automatic longint held_at(longint cycle);
    if (cycle < 0) return 0;
    return held_by[cycle % HISTORY];
  endfunction

  initial begin
    for (int i = 0; i < HISTORY; i++) held_by[i] = 0;
  end

  // ==========================================================================
  // Stalls
  // ==========================================================================
  typedef struct {
    int     slice;
    int     site;
    int     carrier;
    int     cause;
    bit     near_bound;
    longint wait_cycles;
    longint go;
    longint lag;
    longint hold_during;
    longint hold_before;
  } stall_t;

  stall_t pending [$];
  stall_t stalls [$];
  longint lag_of [int];

  always @(rule.credits.stall_seen) begin
    stall_t     entry;
    logic [32:0] header;
    header            = rule.credits.port_header[rule.credits.stall_slice];
    entry.slice       = rule.credits.stall_slice;
    entry.site        = rule.credits.stall_site;
    entry.carrier     = rule.credits.stall_carrier;
    entry.cause       = rule.credits.bench.age_cause[entry.slice];
    entry.near_bound  = rule.credits.bench.age_near_bound[entry.slice];
    entry.wait_cycles = rule.credits.stall_wait;
    entry.go          = rule.credits.bench.core_cycle - 1 - entry.slice % 4;
    entry.lag         = lag_of.exists(int'(header[16:0])) ? lag_of[int'(header[16:0])] : -1;
    entry.hold_during = 0;
    entry.hold_before = 0;
    pending.push_back(entry);
  end

  // A stall waits in the decode from go - wait to go - 1, and its hold at
  // slice 0 falls in go - wait + 1 to go + 2.
  function automatic bit touched(stall_t entry);
    longint start;
    start = entry.go - entry.wait_cycles;
    return in_drain(entry.go) || in_drain(start - HOLD_WINDOW) || entry.hold_before > 0;
  endfunction

  function automatic void judge_later(stall_t entry);
    longint start;
    start             = entry.go - entry.wait_cycles;
    entry.hold_during = held_at(entry.go + 2) - held_at(start);
    entry.hold_before = held_at(start) - held_at(start - HOLD_WINDOW);
    if (entry.hold_during < entry.wait_cycles - HOLD_SHORTFALL && entry.wait_cycles > PAIR_SPARE &&
        touched(entry) &&
        ((entry.cause == CAUSE_SILENT && entry.near_bound) ||
         entry.cause == CAUSE_PAST)) begin
      rule.credits.bench.age_loss_stalls++;
    end
    stalls.push_back(entry);
  endfunction

  // ==========================================================================
  // Records lost between the ingress and the slice ports
  // ==========================================================================
  bit at_ingress [int];
  bit at_port [int];

  always @(rule.credits.bench.record_taken) begin
    at_ingress[int'(rule.credits.bench.taken_record.header[16:0])] = 1;
  end

  always @(negedge rule.credits.bench.core_clk) begin
    for (int s = 0; s < 8; s++) begin
      if (rule.credits.port_first[s] === 1'b1) at_port[int'(rule.credits.port_header[s][16:0])] = 1;
    end
  end

  // With the default map of the link runs a carrier c is served by slice
  // c mod 8.
  function automatic bit [7:0] partner_lost();
    bit [7:0] slices;
    slices = '0;
    foreach (at_ingress[key]) if (!at_port.exists(key)) slices[(key >> 1) % 8] = 1'b1;
    return slices;
  endfunction

  // ==========================================================================
  // Stops and the lag of the ingress
  // ==========================================================================
  typedef struct {
    longint began;
    longint ended;
    longint peak_lag;
    longint peak_offer;
    longint peak_taken;
    longint last_lag;
    longint last_offer;
    longint settled;
    longint settled_lag;
    longint settled_offer;
  } stop_t;

  stop_t stops [$];
  bit    stop_seen = 0;

  always @(rule.credits.bench.record_taken) begin
    longint lag;
    longint offer;
    lag   = rule.credits.bench.taken_lag;
    offer = rule.credits.bench.taken_record.accepted - lag;
    lag_of[int'(rule.credits.bench.taken_record.header[16:0])] = lag;

    // Once the sources have sent their last records the backlog drains
    // faster than any repayment, so the last RB times are not counted.
    if (stops.size() > 0 && stops[$].settled < 0 && offer < rule.credits.bench.age_lag_until) begin
      if (lag > stops[$].peak_lag) begin
        stops[$].peak_lag   = lag;
        stops[$].peak_offer = offer;
        stops[$].peak_taken = rule.credits.bench.taken_record.accepted;
      end
      stops[$].last_lag   = lag;
      stops[$].last_offer = offer;
      if (stops[$].ended >= 0 && stops[$].peak_lag > LAG_SETTLED && lag <= LAG_SETTLED) begin
        stops[$].settled       = rule.credits.bench.taken_record.accepted;
        stops[$].settled_lag   = lag;
        stops[$].settled_offer = offer;
      end
    end
  end

  function automatic bit in_drain(longint cycle);
    foreach (stops[i]) begin
      longint last_cycle;
      last_cycle = (stops[i].settled >= 0) ? stops[i].settled + DRAIN_TAIL : rule.credits.bench.core_cycle;
      if (cycle >= stops[i].began && cycle <= last_cycle) return 1;
    end
    return 0;
  endfunction

  function automatic bit in_stop(longint cycle);
    foreach (stops[i]) begin
      if (cycle >= stops[i].began && (stops[i].ended < 0 || cycle < stops[i].ended)) return 1;
    end
    return 0;
  endfunction

  // ==========================================================================
  // Credits of slice 3 withheld for the selftests
  // ==========================================================================
  // From free_mask_at cycles after the first stop ends, cred_free of slice
  // 3 is forced low for free_mask_cycles, so the credits of those cycles
  // never reach the decode and the slice runs short of them.
  int free_mask_cycles = 400;
  bit free_masked      = 0;

  initial void'($value$plusargs("free_mask_cycles=%d", free_mask_cycles));

  always @(negedge rule.credits.bench.core_clk) begin
    longint from;
    if (free_mask_at >= 0 && stops.size() > 0 && stops[0].ended >= 0) begin
      from = stops[0].ended + free_mask_at;
      if (!free_masked && rule.credits.bench.core_cycle == from) begin
        force rule.credits.bench.dut.u_slice3.cred_free = 2'b00;
        free_masked = 1;
        rule.credits.bench.note("cred_free of slice 3 forced low");
      end else if (free_masked && rule.credits.bench.core_cycle == from + free_mask_cycles) begin
        release rule.credits.bench.dut.u_slice3.cred_free;
      end
    end
  end

  // ==========================================================================
  // Records that leave at the age limit
  // ==========================================================================
  longint orphan_port [16][$];
  longint returned [16];
  int     matched [16];
  longint youngest;
  longint oldest;
  int     aged_checked;
  bit     age_fault;

  function automatic void clear_age();
    for (int i = 0; i < 16; i++) begin
      orphan_port[i].delete();
      returned[i] = 0;
      matched[i]  = 0;
    end
    youngest     = 1 << 30;
    oldest       = -1;
    aged_checked = 0;
    age_fault    = 0;
  endfunction

  // Between the bounds of the window the k-th credit of a slice and site is
  // the k-th of its records that can still come back inside the window.
  function automatic void watch_age(longint now);
    longint from;
    longint to;
    from = rule.credits.bench.age_window_from;
    to   = rule.credits.bench.age_window_to;
    for (int s = 0; s < 8; s++) begin
      logic [32:0] header;
      header = rule.credits.port_header[s];
      if (rule.credits.port_first[s] === 1'b1 && now < to) begin
        int key;
        key = tag_key(int'(header[4:1]), int'(header[16:14]) * NUM_RB + int'(header[13:5]));
        if (rule.credits.bench.age_orphan.exists(2 * key + int'(header[0]))) begin
          orphan_port[2 * s + int'(header[0])].push_back(now);
        end
      end
    end
    if (now < from || now >= to) return;

    for (int i = 0; i < 16; i++) begin
      int least;
      int most;
      if (rule.credits.port_free[i / 2][i % 2] === 1'b1) begin
        returned[i]++;
        while (matched[i] < orphan_port[i].size() &&
               orphan_port[i][matched[i]] + AGE_LIMIT + AGE_SPREAD < from) matched[i]++;
        if (matched[i] < orphan_port[i].size()) begin
          longint age;
          age = now - orphan_port[i][matched[i]];
          if (age < youngest) youngest = age;
          if (age > oldest) oldest = age;
          matched[i]++;
          aged_checked++;
        end
      end
      least = 0;
      most  = 0;
      foreach (orphan_port[i][k]) begin
        longint due;
        due = orphan_port[i][k] + AGE_LIMIT;
        if (due - AGE_EARLY >= from && due + AGE_SPREAD - age_cut <= now) least++;
        if (due - AGE_EARLY <= now && due + AGE_SPREAD >= from) most++;
      end
      if (!age_fault && returned[i] < least) begin
        age_fault = 1;
        rule.credits.bench.fail($sformatf("slice %0d site %0d: %0d credits back by cycle %0d, fewer than the %0d records past their age limit",
                                          i / 2, i % 2, returned[i], now, least));
      end
      if (!age_fault && returned[i] > most) begin
        age_fault = 1;
        rule.credits.bench.fail($sformatf("slice %0d site %0d: %0d credits back by cycle %0d, more than the %0d records that reached their age limit",
                                          i / 2, i % 2, returned[i], now, most));
      end
    end
  endfunction

  function automatic longint column_extra(int slice);
    return STALL_PER_COLUMN * (slice % 4);
  endfunction

  function automatic longint at_least_zero(longint value);
    return (value > 0) ? value : 0;
  endfunction

  // limit of a stall without hold on a cause slice, H > 0 or H = 0
  function automatic longint held_limit(int cause, int slice, int n, bit [7:0] lost);
    case (cause)
      CAUSE_PAST:     return DUE_STALL + column_extra(slice) - DECODE_CYCLES * n;
      CAUSE_STRANDED: return STRANDED_STALL + column_extra(slice);
      CAUSE_LINK:     return lost[slice] ? at_least_zero(SILENT_STALL + column_extra(slice) - DECODE_CYCLES * n) :
                                           INBOUND_DRAIN_STALL + column_extra(slice);
      default:        return at_least_zero(SILENT_STALL + column_extra(slice) - DECODE_CYCLES * n);
    endcase
  endfunction

  function automatic longint mission_limit(int cause, int slice);
    return (cause == CAUSE_PAST) ? PAST_STALL + column_extra(slice) : MISSION_STALL;
  endfunction

  function automatic longint first_limit(int slice, int n);
    return DUE_STALL + column_extra(slice) - DECODE_CYCLES * n;
  endfunction

  typedef struct {
    longint go;
    longint wait_cycles;
    longint limit;
    stall_t entry;
  } late_t;

  // ==========================================================================
  // Figures and checks of each part
  // ==========================================================================
  string    part        = "";
  bit       reported    = 0;
  int       part_column = -1;
  int       part_slice  = -1;
  int       part_cause  = CAUSE_NONE;
  int       part_rate   = 0;
  bit [7:0] part_near   = '0;
  bit       window_seen = 0;

  function automatic void clear_part();
    pending.delete();
    stalls.delete();
    stops.delete();
    lag_of.delete();
    at_ingress.delete();
    at_port.delete();
    clear_age();
    part_column = -1;
    part_slice  = -1;
    part_cause  = CAUSE_NONE;
    part_rate   = 0;
    part_near   = '0;
    window_seen = 0;
  endfunction

  function automatic string stall_text(stall_t entry);
    return $sformatf("stall of %0d cycles on slice %0d site %0d carrier %0d, %0d hold cycles, lag %0d, H %0d",
                     entry.wait_cycles, entry.slice, entry.site, entry.carrier, entry.hold_during, entry.lag,
                     entry.hold_before);
  endfunction

  function automatic void report_part();
    string    p;
    int       n;
    int       cause_slice;
    int       cause;
    bit [7:0] lost;
    bit       first_used [16];
    late_t    late [$];
    late_t    table_stalls [$];
    longint   held_longest;
    longint   mission_longest;
    longint   first_longest;
    longint   per_rb_longest;
    longint   per_rb_limit;
    longint   inbound_longest;
    int       inbound_in_stop;
    int       per_rb_over;
    longint   held_margin;
    longint   mission_margin;
    bit       held_judged;
    bit       mission_judged;
    bit       first_allowed;
    p             = part;
    n             = part_rate;
    lost          = partner_lost();
    cause_slice   = part_slice;
    cause         = part_cause;
    first_allowed = part_near != '0;
    for (int c = 0; c < 16; c++) first_used[c] = 0;
    held_longest    = 0;
    mission_longest = 0;
    first_longest   = 0;
    per_rb_longest  = 0;
    per_rb_limit    = -1;
    inbound_longest = 0;
    inbound_in_stop = 0;
    per_rb_over     = 0;
    held_margin     = 1 << 30;
    mission_margin  = 1 << 30;
    held_judged     = 0;
    mission_judged  = 0;

    foreach (stalls[i]) begin
      stall_t entry;
      bit     inbound;
      bit     held_life;
      longint limit;
      late_t  item;
      entry = stalls[i];
      if (entry.hold_during >= entry.wait_cycles - HOLD_SHORTFALL) continue;

      // In a stop every stall of a slice within the bound is held but its
      // first cycle.
      inbound = entry.cause == CAUSE_NONE || (entry.cause == CAUSE_LINK && !lost[entry.slice]);
      if (inbound) begin
        if (entry.wait_cycles > inbound_longest) inbound_longest = entry.wait_cycles;
        if (in_stop(entry.go - entry.wait_cycles)) begin
          inbound_in_stop++;
          rule.credits.bench.fail($sformatf("%s: %s, the ingress not held through the egress stop", p,
                                            stall_text(entry)));
          continue;
        end
        if (entry.cause == CAUSE_NONE) continue;
      end

      held_life = touched(entry);
      if (inbound && !in_drain(entry.go)) held_life = 0;
      if (!inbound) begin
        item.go          = entry.go;
        item.wait_cycles = entry.wait_cycles;
        item.entry       = entry;
        table_stalls.push_back(item);
      end

      if (held_life) begin
        limit = held_limit(entry.cause, entry.slice, n, lost) - stall_cut;
        if (entry.wait_cycles > limit && entry.cause == CAUSE_SILENT && entry.near_bound &&
            !first_used[entry.carrier]) begin
          first_used[entry.carrier] = 1;
          if (entry.wait_cycles > first_longest) first_longest = entry.wait_cycles;
          limit = first_limit(entry.slice, n) - first_cut;
          if (entry.wait_cycles > limit) begin
            rule.credits.bench.fail($sformatf("%s: %s, above the %0d allowed once per carrier of a site falling silent",
                                              p, stall_text(entry), limit));
          end
          continue;
        end
        if (entry.wait_cycles > held_longest) held_longest = entry.wait_cycles;
        if (limit + stall_cut - entry.wait_cycles < held_margin) held_margin = limit + stall_cut - entry.wait_cycles;
        held_judged = 1;
        if (entry.wait_cycles > limit) begin
          rule.credits.bench.fail($sformatf("%s: %s, above the %0d allowed %s", p, stall_text(entry), limit,
                                            in_drain(entry.go) ? "in the drain" : "after a hold in the record's life"));
        end
      end else begin
        limit = mission_limit(entry.cause, entry.slice) - stall_cut;
        if (entry.wait_cycles > mission_longest) mission_longest = entry.wait_cycles;
        if (limit + stall_cut - entry.wait_cycles < mission_margin) mission_margin = limit + stall_cut - entry.wait_cycles;
        mission_judged = 1;
        if (entry.wait_cycles > limit) begin
          rule.credits.bench.fail($sformatf("%s: %s, above the %0d allowed at the mission rate", p, stall_text(entry),
                                            limit));
        end
      end

      // a late partner's stalls also add up per RB time
      if (entry.cause == CAUSE_PAST) begin
        item.go          = entry.go;
        item.wait_cycles = entry.wait_cycles;
        item.limit       = limit;
        item.entry       = entry;
        late.push_back(item);
      end
    end

    foreach (late[i]) begin
      longint sum;
      sum = 0;
      foreach (late[j]) begin
        if (late[j].entry.slice == late[i].entry.slice && late[j].go <= late[i].go &&
            late[j].go > late[i].go - MISSION_RB_CYCLES) sum += late[j].wait_cycles;
      end
      if (sum > per_rb_longest) begin
        per_rb_longest = sum;
        per_rb_limit   = late[i].limit;
      end
      if (sum > late[i].limit) begin
        if (per_rb_over == 0) begin
          rule.credits.bench.fail($sformatf("%s: %0d stall cycles on slice %0d in the RB time up to cycle %0d, above the %0d allowed per RB time",
                                            p, sum, late[i].entry.slice, late[i].go, late[i].limit));
        end
        per_rb_over++;
      end
    end

    $display("FIGURE %s_stalls %0d", p, stalls.size());
    if (cause_slice >= 0) begin
      $display("FIGURE %s_cause_column %0d", p, part_column);
      $display("FIGURE %s_cause_records_per_rb %0d", p, n);
      $display("FIGURE %s_cause_longest_stall_drain_cycles %0d", p, held_longest);
      $display("FIGURE %s_cause_longest_stall_drain_limit %0d", p, held_limit(cause, cause_slice, n, lost));
      $display("FIGURE %s_cause_longest_stall_mission_cycles %0d", p, mission_longest);
      $display("FIGURE %s_cause_longest_stall_mission_limit %0d", p, mission_limit(cause, cause_slice));
      if (first_allowed) begin
        $display("FIGURE %s_cause_first_stall_cycles %0d", p, first_longest);
        $display("FIGURE %s_cause_first_stall_limit %0d", p, first_limit(cause_slice, n));
      end
      if (cause == CAUSE_PAST) begin
        $display("FIGURE %s_cause_stall_per_rb_cycles %0d", p, per_rb_longest);
        $display("FIGURE %s_cause_stall_per_rb_limit %0d", p,
                 (per_rb_limit >= 0) ? per_rb_limit + stall_cut : held_limit(cause, cause_slice, n, lost));
        $display("FIGURE %s_cause_stall_per_rb_over %0d", p, per_rb_over);
      end
      if (cause == CAUSE_LINK) $display("FIGURE %s_cause_slices_with_partner_lost %08b", p, lost);
      if (held_judged) $display("FIGURE %s_stall_margin_drain_cycles %0d", p, held_margin);
      if (mission_judged) $display("FIGURE %s_stall_margin_mission_cycles %0d", p, mission_margin);
    end
    $display("FIGURE %s_inbound_longest_stall_without_hold_cycles %0d", p, inbound_longest);
    $display("FIGURE %s_inbound_stalls_without_hold_in_stop %0d", p, inbound_in_stop);

    // repayment of the lag after each stop
    foreach (stops[i]) begin
      longint lag_end;
      longint offer_end;
      longint taken_end;
      longint stall_sum;
      real    rate;
      real    limit;
      string  q;
      q         = (stops.size() > 1) ? $sformatf("%s_stop%0d", p, i) : p;
      lag_end   = (stops[i].settled >= 0) ? stops[i].settled_lag : stops[i].last_lag;
      offer_end = (stops[i].settled >= 0) ? stops[i].settled_offer : stops[i].last_offer;
      taken_end = (stops[i].settled >= 0) ? stops[i].settled : rule.credits.bench.core_cycle;
      $display("FIGURE %s_stop_cycles %0d", q, stops[i].ended - stops[i].began);
      $display("FIGURE %s_lag_peak_cycles %0d", q, stops[i].peak_lag);
      $display("FIGURE %s_lag_settled %0d", q, stops[i].settled >= 0);
      rule.credits.bench.note($sformatf("%s: stop from cycle %0d to %0d, lag %0d at offer %0d, %0d at offer %0d", q,
                                        stops[i].began, stops[i].ended, stops[i].peak_lag, stops[i].peak_offer,
                                        lag_end, offer_end));
      if (stops[i].settled >= 0) $display("FIGURE %s_drain_cycles %0d", q, stops[i].settled - stops[i].ended);
      if (stops[i].peak_lag < LAG_JUDGED || cause_slice < 0) continue;

      // the stalls of the cause slices over the repaid records
      stall_sum = 0;
      foreach (table_stalls[j]) begin
        if (table_stalls[j].go >= stops[i].peak_taken && table_stalls[j].go <= taken_end) begin
          stall_sum += table_stalls[j].wait_cycles;
        end
      end
      rate  = (offer_end > stops[i].peak_offer) ?
              (stops[i].peak_lag - lag_end) * MISSION_RB_CYCLES / (offer_end - stops[i].peak_offer) : 0.0;
      limit = (offer_end > stops[i].peak_offer) ?
              REPAY_RATE - stall_sum * MISSION_RB_CYCLES / (offer_end - stops[i].peak_offer) : REPAY_RATE;
      limit = limit + rate_raise;
      $display("FIGURE %s_lag_repaid_cycles_per_rb %0.1f", q, rate);
      $display("FIGURE %s_lag_repaid_stall_cycles %0d", q, stall_sum);
      $display("FIGURE %s_lag_repaid_limit %0.1f", q, limit - rate_raise);
      $display("FIGURE %s_lag_repay_margin %0d", q, int'($floor(rate - (limit - rate_raise))));
      if (stops[i].settled < 0) begin
        rule.credits.bench.fail($sformatf("%s: ingress lag of %0d cycles after the stop not repaid, %0d left at the last record",
                                          q, stops[i].peak_lag, lag_end));
      end
      if (rate < limit) begin
        rule.credits.bench.fail($sformatf("%s: lag repaid at %0.1f cycles per RB time, below the %0.1f required", q, rate,
                                          limit));
      end
    end

    if (window_seen) begin
      $display("FIGURE %s_age_drops_checked %0d", p, aged_checked);
      $display("FIGURE %s_age_drop_youngest_cycles %0d", p, youngest);
      $display("FIGURE %s_age_drop_oldest_cycles %0d", p, oldest);
      $display("FIGURE %s_age_drop_window_cycles %0d %0d", p, AGE_LIMIT - AGE_EARLY, AGE_LIMIT + AGE_SPREAD);
      if (aged_checked == 0) rule.credits.bench.fail($sformatf("%s: no age drop seen in the window of the check", p));
    end
    rule.credits.bench.note($sformatf("%s: %0d stalls, %0d stops, cuts %0d %0d %0d %0d", p, stalls.size(), stops.size(),
                                      stall_cut, first_cut, rate_raise, age_cut));
  endfunction

  // ==========================================================================
  // Monitor (core_clk)
  // ==========================================================================
  always @(negedge rule.credits.bench.core_clk) begin
    longint now;
    now = rule.credits.bench.core_cycle;

    if (rule.credits.port_rst === 8'h00 && rule.credits.bench.core_rst_n === 1'b1 &&
        rule.credits.port_hold[0] === 1'b1) begin
      held_cycles++;
    end
    held_by[now % HISTORY] = held_cycles;

    while (pending.size() > 0 && pending[0].go + 2 <= now) judge_later(pending.pop_front());
    if (rule.credits.bench.run_part != part) begin
      if (part != "") report_part();
      part = rule.credits.bench.run_part;
      clear_part();
    end

    if (rule.credits.bench.egress_stop && !stop_seen) begin
      stop_t entry;
      entry.began         = now;
      entry.ended         = -1;
      entry.peak_lag      = 0;
      entry.peak_offer    = 0;
      entry.peak_taken    = now;
      entry.last_lag      = 0;
      entry.last_offer    = 0;
      entry.settled       = -1;
      entry.settled_lag   = 0;
      entry.settled_offer = 0;
      stops.push_back(entry);
    end
    if (!rule.credits.bench.egress_stop && stop_seen && stops.size() > 0) stops[$].ended = now;
    stop_seen = rule.credits.bench.egress_stop;

    for (int s = 0; s < 8; s++) begin
      if (rule.credits.bench.age_cause[s] != CAUSE_NONE && s % 4 > part_column) begin
        part_column = s % 4;
        part_slice  = s;
        part_cause  = rule.credits.bench.age_cause[s];
      end
      if (rule.credits.bench.age_cause[s] != CAUSE_NONE) part_rate = rule.credits.bench.age_records_per_rb;
    end
    part_near |= rule.credits.bench.age_near_bound;
    if (rule.credits.bench.age_window_from >= 0) begin
      window_seen = 1;
      watch_age(now);
    end

    if (rule.credits.bench.run_ending && !reported) begin
      while (pending.size() > 0) judge_later(pending.pop_front());
      if (part != "") report_part();
      reported = 1;
    end
  end

endmodule
