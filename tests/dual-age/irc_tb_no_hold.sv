// ============================================================================
// irc_tb_no_hold.sv  --  no-hold check at the slice ports
// ============================================================================
module irc_tb_no_hold;

  irc_tb bench ();

  // ==========================================================================
  // Slice ports
  // ==========================================================================
  // Only ports are read, with no force, so the check also builds on the
  // sign-off mutant model of the slice, which keeps no internal net.
  logic [7:0] port_rst;
  logic [7:0] port_hold;

`define IRC_NO_HOLD_SLICE_PORTS(n) \
  assign port_rst[n]  = bench.dut.u_slice``n.rst; \
  assign port_hold[n] = bench.dut.u_slice``n.bcast_hold;

  `IRC_NO_HOLD_SLICE_PORTS(0)
  `IRC_NO_HOLD_SLICE_PORTS(1)
  `IRC_NO_HOLD_SLICE_PORTS(2)
  `IRC_NO_HOLD_SLICE_PORTS(3)
  `IRC_NO_HOLD_SLICE_PORTS(4)
  `IRC_NO_HOLD_SLICE_PORTS(5)
  `IRC_NO_HOLD_SLICE_PORTS(6)
  `IRC_NO_HOLD_SLICE_PORTS(7)

`undef IRC_NO_HOLD_SLICE_PORTS

  // ==========================================================================
  // Hold in a run that allows none
  // ==========================================================================
  // +no_hold=1 names a run in which no slice may see bcast_hold, such as
  // the past_bound_21 steps. Each slice fails once, and the run fails too
  // if no cycle out of reset was checked.
  bit       no_hold        = 0;
  bit       reported       = 0;
  bit [7:0] hold_failed    = '0;
  longint   hold_cycles [8];
  longint   checked_cycles = 0;

  initial begin
    int value;
    if ($value$plusargs("no_hold=%d", value)) no_hold = (value != 0);
    for (int s = 0; s < 8; s++) hold_cycles[s] = 0;
  end

  always @(negedge bench.core_clk) begin
    if (no_hold && bench.checks_armed && bench.core_rst_n === 1'b1 && port_rst === 8'h00) begin
      checked_cycles++;
      for (int s = 0; s < 8; s++) begin
        if (port_hold[s] === 1'b1) begin
          hold_cycles[s]++;
          if (!hold_failed[s]) begin
            hold_failed[s] = 1'b1;
            bench.fail($sformatf("slice %0d: bcast_hold high in %s, where no hold is allowed", s,
                                 bench.phase_name));
          end
        end
      end
    end

    if (no_hold && bench.run_ending && !reported) begin
      reported = 1;
      if (checked_cycles == 0) bench.fail("no cycle out of reset in which to check bcast_hold");
      bench.note($sformatf("no-hold check: hold cycles per slice %0d %0d %0d %0d %0d %0d %0d %0d over %0d cycles",
                           hold_cycles[0], hold_cycles[1], hold_cycles[2], hold_cycles[3], hold_cycles[4],
                           hold_cycles[5], hold_cycles[6], hold_cycles[7], checked_cycles));
    end
  end

endmodule
