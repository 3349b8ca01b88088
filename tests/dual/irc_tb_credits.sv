// ============================================================================
// irc_tb_credits.sv  --  top-level bench with slice credit checks
// ============================================================================
module irc_tb_credits;

  import irc_tb_pkg::*;

  irc_tb bench ();

  // ==========================================================================
  // Slice ports
  // ==========================================================================
  // The checks read the slices' ports inside the design, which the sign-off
  // bench may not, so they stand in a bench of their own around the same
  // runs. Only ports are read, so the same checks run on either netlist.
  logic [7:0]  port_rst;
  logic [7:0]  port_first;
  logic [7:0]  port_hold;
  logic [32:0] port_header [8];
  logic [1:0]  port_free [8];

`define IRC_CREDITS_SLICE_PORTS(n) \
  assign port_rst[n]    = bench.dut.u_slice``n.rst; \
  assign port_first[n]  = bench.dut.u_slice``n.bcast_valid && bench.dut.u_slice``n.bcast_first; \
  assign port_hold[n]   = bench.dut.u_slice``n.bcast_hold; \
  assign port_header[n] = bench.dut.u_slice``n.bcast_header; \
  assign port_free[n]   = bench.dut.u_slice``n.cred_free;

  `IRC_CREDITS_SLICE_PORTS(0)
  `IRC_CREDITS_SLICE_PORTS(1)
  `IRC_CREDITS_SLICE_PORTS(2)
  `IRC_CREDITS_SLICE_PORTS(3)
  `IRC_CREDITS_SLICE_PORTS(4)
  `IRC_CREDITS_SLICE_PORTS(5)
  `IRC_CREDITS_SLICE_PORTS(6)
  `IRC_CREDITS_SLICE_PORTS(7)

`undef IRC_CREDITS_SLICE_PORTS

  // ==========================================================================
  // Credits at the header decode
  // ==========================================================================
  // A slice in column c sees the decode's first beat 1 + c cycles after its
  // go, and the decode sees the slice's cred_free 1 + c cycles after the
  // port. The count of index 2 * slice + site at cycle k is therefore the
  // decode's own count at cycle k - c, from the first beats up to k and the
  // cred_free bits up to k - 2c - 2.
  localparam int DECODE_REACH = 2;
  localparam int FREE_DEPTH   = 8;

  taken_t      decode_queue [$];
  int          credit_out [16];
  int          credit_sent [16];
  int          credit_freed [16];
  int          credit_history [16][4];
  bit [15:0]   credit_fault;
  bit [1:0]    free_line [8][FREE_DEPTH];
  longint      decode_free_at;
  longint      reset_seen_at;

  // per phase and per run
  int          credit_peak [16];
  longint      credit_stall_cycles [16];
  longint      credit_hold_cycles;
  int          stall_records;
  int          run_peak [16];
  longint      run_stall_cycles;

  // each stall, for benches around this one
  event        stall_seen;
  int          stall_slice;
  int          stall_site;
  int          stall_carrier;
  longint      stall_wait;

  always @(bench.record_taken) begin
    decode_queue.push_back(bench.taken_record);
  end

  function automatic void clear_credit_watch();
    for (int i = 0; i < 16; i++) begin
      credit_peak[i]         = credit_out[i];
      credit_stall_cycles[i] = 0;
    end
    credit_hold_cycles = 0;
    stall_records      = 0;
  endfunction

  function automatic void clear_credit_count();
    for (int i = 0; i < 16; i++) begin
      credit_out[i]   = 0;
      credit_sent[i]  = 0;
      credit_freed[i] = 0;
      for (int k = 0; k < 4; k++) credit_history[i][k] = 0;
    end
    for (int s = 0; s < 8; s++) begin
      for (int j = 0; j < FREE_DEPTH; j++) free_line[s][j] = '0;
    end
  endfunction

  // A record is ready in the decode DECODE_REACH cycles after the core_clk
  // edge before the link_clk edge that took its last beat, or when the
  // record ahead leaves the decode (four cycles after its go, two after an
  // unmapped or malformed drop, one after a single beat), whichever is
  // later. The decode has no other cause of delay, so every cycle from
  // there to the go is a cycle of waiting for a credit, exactly, where
  // s_axis_tready also falls when records queue at the full ingress rate.
  task automatic record_sent(int slice, longint go_cycle);
    int     index;
    bit     found;
    longint ready;
    longint wait_cycles;
    index = 2 * slice + int'(port_header[slice][0]);
    found = 0;
    while (decode_queue.size() > 0 && !found) begin
      taken_t entry;
      entry = decode_queue.pop_front();
      ready = entry.accepted + DECODE_REACH;
      if (decode_free_at > ready) ready = decode_free_at;
      if (entry.header === port_header[slice]) begin
        found = 1;
      end else begin
        decode_free_at = ready + ((entry.entries == 1) ? 1 : 2);
      end
    end
    decode_free_at = go_cycle + 4;

    // a record sent just before a reset pin fell has left the list
    if (!found) begin
      if (bench.checks_armed && bench.core_cycle - reset_seen_at > 16) begin
        bench.fail($sformatf("slice %0d: first beat of header %h without a record taken at the ingress", slice,
                             port_header[slice]));
      end
      return;
    end

    wait_cycles = go_cycle - ready;
    if (wait_cycles < 0) begin
      bench.fail($sformatf("slice %0d: first beat of header %h at the port %0d cycles before the idle path allows",
                           slice, port_header[slice], -wait_cycles));
    end else if (wait_cycles > 0) begin
      // count of the cycle before the go
      if (credit_history[index][(bench.core_cycle - 2) % 4] != CREDITS) begin
        bench.fail($sformatf("slice %0d site %0d: record waited %0d cycles in the decode with %0d credits outstanding",
                             slice, index % 2, wait_cycles, credit_history[index][(bench.core_cycle - 2) % 4]));
      end
      credit_stall_cycles[index] += wait_cycles;
      run_stall_cycles += wait_cycles;
      stall_records++;
      stall_slice   = slice;
      stall_site    = index % 2;
      stall_carrier = int'(port_header[slice][4:1]);
      stall_wait    = wait_cycles;
      ->stall_seen;
      if (stall_records <= 4) begin
        bench.note($sformatf("credit stall: slice %0d site %0d carrier %0d group %0d rb %0d waited %0d cycles",
                             slice, index % 2, port_header[slice][4:1], port_header[slice][16:14],
                             port_header[slice][13:5], wait_cycles));
      end
    end
  endtask

  // ==========================================================================
  // Phases of the run
  // ==========================================================================
  // The cases at 4 us of skew with both sites talking give the credit
  // figures, and the bench marks those that must run without a stall.
  string  phase_name       = "";
  bit     phase_stall_free = 0;
  int     phase_serial     = 0;
  bit     run_reported     = 0;
  bit     case_seen        = 0;
  int     case_overall [2] = '{0, 0};

  function automatic int peak_of(int peaks [16], int site);
    int peak;
    peak = 0;
    for (int s = 0; s < 8; s++) begin
      if (peaks[2 * s + site] > peak) peak = peaks[2 * s + site];
    end
    return peak;
  endfunction

  function automatic longint phase_stalls();
    longint total;
    total = 0;
    for (int i = 0; i < 16; i++) total += credit_stall_cycles[i];
    return total;
  endfunction

  function automatic bit credit_case(string name);
    return name == "same" || name == "opposite" || name == "paired";
  endfunction

  function automatic void close_phase();
    if (phase_name == "") return;
    bench.note($sformatf("%s: peak credits per slice, site A %0d %0d %0d %0d %0d %0d %0d %0d, site B %0d %0d %0d %0d %0d %0d %0d %0d",
                         phase_name, credit_peak[0], credit_peak[2], credit_peak[4], credit_peak[6],
                         credit_peak[8], credit_peak[10], credit_peak[12], credit_peak[14], credit_peak[1],
                         credit_peak[3], credit_peak[5], credit_peak[7], credit_peak[9], credit_peak[11],
                         credit_peak[13], credit_peak[15]));
    bench.note($sformatf("%s: %0d credit stall cycles over %0d stalls, %0d hold cycles at slice 0", phase_name,
                         phase_stalls(), stall_records, credit_hold_cycles));
    if (credit_case(phase_name)) begin
      $display("FIGURE peak_credits_site_a_%s %0d", phase_name, peak_of(credit_peak, 0));
      $display("FIGURE peak_credits_site_b_%s %0d", phase_name, peak_of(credit_peak, 1));
      $display("FIGURE credit_stall_cycles_%s %0d", phase_name, phase_stalls());
      for (int site = 0; site < 2; site++) begin
        if (peak_of(credit_peak, site) > case_overall[site]) case_overall[site] = peak_of(credit_peak, site);
      end
      case_seen = 1;
    end
    if (phase_stall_free && phase_stalls() > 0) begin
      bench.fail($sformatf("%s: records waited %0d cycles for a credit where no stall is allowed", phase_name,
                           phase_stalls()));
    end
  endfunction

  function automatic void report_run();
    if (case_seen) begin
      $display("FIGURE peak_credits_site_a %0d", case_overall[0]);
      $display("FIGURE peak_credits_site_b %0d", case_overall[1]);
    end
    $display("FIGURE credit_stall_cycles %0d", run_stall_cycles);
    bench.note($sformatf("credits at the decode over the run: peak %0d site A, %0d site B, %0d stall cycles",
                         peak_of(run_peak, 0), peak_of(run_peak, 1), run_stall_cycles));
  endfunction

  // ==========================================================================
  // Monitor (core_clk)
  // ==========================================================================
  initial begin
    clear_credit_count();
    clear_credit_watch();
    for (int i = 0; i < 16; i++) run_peak[i] = 0;
    run_stall_cycles = 0;
    credit_fault     = '0;
    decode_free_at   = 0;
    reset_seen_at    = 0;
  end

  always @(negedge bench.core_clk) begin
    if (bench.phase_serial != phase_serial) begin
      close_phase();
      clear_credit_watch();
      phase_name       = bench.phase_name;
      phase_stall_free = bench.phase_stall_free;
      phase_serial     = bench.phase_serial;
    end
    if (bench.run_ending && !run_reported) begin
      report_run();
      run_reported = 1;
    end

    if (port_rst !== 8'h00 || bench.core_rst_n !== 1'b1 || bench.link_rst_n !== 1'b1) begin
      reset_seen_at = bench.core_cycle;
      decode_queue.delete();
    end
    if (port_rst !== 8'h00) begin
      clear_credit_count();
    end else begin
      for (int s = 0; s < 8; s++) begin
        int delay;
        delay = 2 * (s % 4) + 1;
        for (int site = 0; site < 2; site++) begin
          int i;
          i = 2 * s + site;
          if (free_line[s][delay][site]) credit_freed[i]++;
          if (port_first[s] === 1'b1 && port_header[s][0] === 1'(site)) credit_sent[i]++;
          credit_out[i] = credit_sent[i] - credit_freed[i];
          credit_history[i][bench.core_cycle % 4] = credit_out[i];
          if (credit_out[i] > credit_peak[i]) credit_peak[i] = credit_out[i];
          if (credit_out[i] > run_peak[i]) run_peak[i] = credit_out[i];
          if ((credit_out[i] < 0 || credit_out[i] > CREDITS) && !credit_fault[i]) begin
            credit_fault[i] = 1'b1;
            bench.fail($sformatf("slice %0d site %0d: %0d credits outstanding at the decode", s, site,
                                 credit_out[i]));
          end
        end
        for (int j = FREE_DEPTH - 1; j > 0; j--) free_line[s][j] = free_line[s][j - 1];
        free_line[s][0] = {port_free[s][1] === 1'b1, port_free[s][0] === 1'b1};
      end

      for (int s = 0; s < 8; s++) begin
        if (port_first[s] === 1'b1) record_sent(s, bench.core_cycle - 1 - (s % 4));
      end
      if (port_hold[0] === 1'b1) credit_hold_cycles++;
    end
  end

endmodule
