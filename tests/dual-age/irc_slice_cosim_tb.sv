// ============================================================================
// irc_slice_cosim_tb.sv  --  the 2.2 slice's RTL against its final netlist
// ============================================================================
//
// The RTL slice (u_rtl) and the final netlist of the same slice (u_net, its
// module renamed irc_slice_gates) take the same inputs in every cycle. The
// registers that read the aligner's stream valid flags are compared in every
// cycle once the reset has been held: each valid flag of both sites, the
// standstill check's live flags, the pick stage's own and partner valid
// flags, the rate stage's seed flag and the slice's drain flag. The netlist's
// registers are read at their flip-flops' QN pins, whose nets the include
// file names (generated from the netlist by scripts/cosim_registers.py).
//
// The stimulus is not a legal stream of records: headers, first beats and
// holds are drawn at random, with carriers from a small set in some phases,
// and idle phases longer than the standstill limit (3,584 cycles) clear
// the streams. Reset is pulsed once in the middle. The bench prints each
// kind of change that it saw, so that a run that never set or cleared a
// flag is seen as such, and fails if none of them was seen.
//
// Plusargs: +cycles=N (default 40000), +seed=N.

`timescale 1ns/1ps

module irc_slice_cosim_tb;
  import irc_pkg::*;

  localparam int NREG = 40;

  logic              core_clk = 1'b0;
  logic              rst;
  logic              bcast_valid, bcast_first, bcast_last, bcast_hold;
  logic [127:0]      bcast_data;
  logic [HDR_W-1:0]  bcast_header;
  logic              res_pop;
  logic [15:0]       cfg_diag_load, cfg_sketch_scale;

  logic [1:0]        rtl_cred_free, net_cred_free;
  logic              rtl_cred_paired, net_cred_paired;
  logic              rtl_res_pending, net_res_pending;
  logic              rtl_res_valid, net_res_valid;
  logic              rtl_res_last, net_res_last;
  logic [127:0]      rtl_res_data, net_res_data;
  logic [RTAG_W-1:0] rtl_res_tag, net_res_tag;
  logic              rtl_evt_result, net_evt_result;
  logic              rtl_evt_floor, net_evt_floor;
  logic [1:0]        rtl_evt_age_drop, net_evt_age_drop;
  logic [1:0]        rtl_evt_order_drop, net_evt_order_drop;
  logic [3:0]        rtl_scan_out, net_scan_out;

  always #0.5 core_clk = ~core_clk;

  irc_slice u_rtl (
    .core_clk, .rst, .bcast_valid, .bcast_first, .bcast_last, .bcast_data, .bcast_header, .bcast_hold,
    .cred_free(rtl_cred_free), .cred_paired(rtl_cred_paired), .res_pending(rtl_res_pending), .res_pop,
    .res_valid(rtl_res_valid), .res_last(rtl_res_last), .res_data(rtl_res_data), .res_tag(rtl_res_tag),
    .cfg_diag_load, .cfg_sketch_scale, .evt_result(rtl_evt_result), .evt_floor(rtl_evt_floor),
    .evt_age_drop(rtl_evt_age_drop), .evt_order_drop(rtl_evt_order_drop),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(4'd0), .scan_out(rtl_scan_out));

  irc_slice_gates u_net (
    .core_clk, .rst, .bcast_valid, .bcast_first, .bcast_last, .bcast_data, .bcast_header, .bcast_hold,
    .cred_free(net_cred_free), .cred_paired(net_cred_paired), .res_pending(net_res_pending), .res_pop,
    .res_valid(net_res_valid), .res_last(net_res_last), .res_data(net_res_data), .res_tag(net_res_tag),
    .cfg_diag_load, .cfg_sketch_scale, .evt_result(net_evt_result), .evt_floor(net_evt_floor),
    .evt_age_drop(net_evt_age_drop), .evt_order_drop(net_evt_order_drop),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(4'd0), .scan_out(net_scan_out));

  // Register values of both designs, in the order of the names
  logic [NREG-1:0] rtl_q, net_q;
  string           names [NREG];

  for (genvar s = 0; s < 2; s++) begin : g_site
    for (genvar k = 0; k < 16; k++) begin : g_carrier
      assign rtl_q[s * 16 + k] = u_rtl.u_aligner.stream_valid[s][k];
    end
    assign rtl_q[32 + s] = u_rtl.u_aligner.timeout_live[s];
    assign rtl_q[34 + s] = u_rtl.u_aligner.pick_own_valid[s];
    assign rtl_q[36 + s] = u_rtl.u_aligner.pick_other_valid[s];
  end
  assign rtl_q[38] = u_rtl.u_aligner.rate_seed;
  assign rtl_q[39] = u_rtl.u_aligner.slice_drain;

  `include "cosim_registers.svh"

  int unsigned seed;
  int unsigned cycles;
  int unsigned compared;
  int unsigned mismatches;
  int unsigned sets, clears, live, picks, seeds, drains;

  function automatic int unsigned draw(int unsigned range);
    seed = seed * 32'd1103515245 + 32'd12345;
    return (seed >> 8) % range;
  endfunction

  task automatic drive(input bit idle, input int unsigned carriers);
    bcast_valid  = !idle && draw(4) == 0;
    bcast_first  = bcast_valid && draw(2) == 0;
    bcast_last   = bcast_valid && draw(8) == 0;
    bcast_hold   = draw(64) < 3;
    bcast_data   = {4{draw(32'hFFFF_FFFF)}};
    bcast_header = '0;
    bcast_header[HDR_SITE]         = draw(2);
    bcast_header[HDR_CAR_LO +: 4]  = carriers == 16 ? draw(16) : 4'(draw(carriers) * 5);
    bcast_header[HDR_RB_LO +: 9]   = draw(273);
    bcast_header[HDR_GRP_LO +: 3]  = draw(7);
    bcast_header[HDR_EXP_LO +: 16] = draw(32'hFFFF);
    res_pop      = draw(2);
  endtask

  initial begin
    string line;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 40000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    cfg_diag_load    = 16'h0100;
    cfg_sketch_scale = 16'h0040;
    rst = 1'b1;
    drive(1'b1, 16);
    repeat (20) @(posedge core_clk);
    #0.1 rst = 1'b0;

    for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
      automatic int unsigned phase = (cycle / 5000) % 4;
      @(negedge core_clk);
      // Phases: all carriers; three carriers; idle past the standstill
      // limit; a few carriers with long holds. Reset is pulsed once.
      rst = cycle >= cycles / 2 && cycle < cycles / 2 + 4;
      drive(phase == 2 && (cycle % 5000) < 4500, phase == 1 ? 3 : 16);
      if (phase == 3) begin
        bcast_hold = (cycle / 300) % 3 == 0;
      end
      @(posedge core_clk);
      #0.2;
      if (rst) begin
        continue;
      end
      compared++;
      for (int i = 0; i < NREG; i++) begin
        if (rtl_q[i] !== net_q[i]) begin
          mismatches++;
          if (mismatches <= 10) begin
            $display("BENCH FAIL cycle %0d: %s is %b in the RTL and %b in the netlist", cycle, names[i], rtl_q[i], net_q[i]);
          end
        end
      end
    end

    line = $sformatf("cosim: %0d cycles compared, %0d mismatches; flags set %0d, cleared %0d, live %0d, picks %0d, seeds %0d, drain %0d",
                     compared, mismatches, sets, clears, live, picks, seeds, drains);
    $display("%s", line);
    if (mismatches == 0 && sets > 0 && clears > 0 && live > 0 && picks > 0 && seeds > 0 && drains > 0) begin
      $display("BENCH PASS");
    end else if (mismatches == 0) begin
      $display("BENCH FAIL: a kind of change was never seen");
    end
    $finish;
  end

  // Changes seen in the RTL, to show what the run reached
  logic [NREG-1:0] last_q;
  always @(posedge core_clk) begin
    #0.3;
    if (!rst) begin
      for (int i = 0; i < 32; i++) begin
        if (rtl_q[i] && !last_q[i]) sets++;
        if (!rtl_q[i] && last_q[i]) clears++;
      end
      if (rtl_q[32] || rtl_q[33]) live++;
      if (rtl_q[34] || rtl_q[35] || rtl_q[36] || rtl_q[37]) picks++;
      if (rtl_q[38] && !last_q[38]) seeds++;
      if (rtl_q[39] && !last_q[39]) drains++;
    end
    last_q = rtl_q;
  end

  initial begin
    #100ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end
endmodule
