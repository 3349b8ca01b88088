==============================================
R04 First whole sign-off runs of both levels
==============================================

Runs
====

The sign-off command ran whole on both levels (both modes, SS, TT and FF)
on the layouts of R03, slice first. The slice run took 20 minutes; the
top's took 70, of which its DRC took 67.

Slice
=====

25 checks passed: placement, grid, size, structure, design, lvs, equiv,
crossings, electrical, parasitics, corners, macros, bench (13 runs),
routing, coverage (lines 100%, branches 100%), exceptions, clocks,
constrained, sdc, drc (0 violations), gatesim, power (33.6 mW), ir (0.66%
against the slice's 1%) and mutants (93% of 30, 90% of 20 in control).
These failed:

- slack: hold at FF, -0.29 ps, scan_in[2] to the SI pin of
  bcast_data_q[0], in both modes.
- rtl: 328 registers and the outputs evt_age_drop[1:0] of the aligner
  differ from the check's reading of the RTL. The equiv check (final
  netlist against synthesis) passed. The cause is the check's naming: an
  unpacked array that the RTL copies whole (act_has <= compare_has) is
  kept as one vector whose bit 0 is element 1, and its bits are then
  paired by name with the netlist's element registers. A proof with the
  check's own reading of the aligner, its registers renamed by element,
  found the two equal register by register. It is listed as a fault of
  the command, and the project's proof of the placed netlist against the
  RTL stands in.
- record: runs/signoff.csv had no row yet.

Top
===

24 checks passed, among them drc (0 violations), lvs, equiv, rtl,
gatesim, coverage (lines 100%, branches 99.8%), mutants (100% and 95%),
power (14.0 mW of the top's own cells) and ir (0.49%). These failed:

- crossings: the ingress FIFO's pointers and words had no [[crossing]]
  entry; and each reset pin reached the synchronous resets of the core
  logic through the asynchronous clears of its synchronizer, which the
  reset scheme refuses.
- slack: in scan mode, scan_out[9] (-2.22 ns) was timed against core_clk
  under the FIFO words' bound, and link_rst_n missed removal (-202 ps)
  and hold (-9.4 ps) at the clears of its synchronizers.
- sdc: the scan pins in functional mode had no port entry.
- levels: the slice has not passed.

Fixes that followed
===================

==========================================  ===============================================
Miss                                        Fix
==========================================  ===============================================
FIFO crossings unlisted                     synchroniser and qualified entries
reset reaches logic through clear arcs      irc_reset_sync samples the pin on both edges
scan_out[9] on core_clk                     chains 8 and 9 timed on ctl_clk and link_clk
removal and hold at the reset clears        gone with the clears
scan pins without port entry                entry for the scan pins in functional mode
slice hold at FF, -0.29 ps                  flow constraints leave scan_en free, then the
                                            ECO stage: +6.1 ps
top drop fed over all M9 straps             fed at the 240 bump sites
==========================================  ===============================================

After these, `--only slack,electrical,clocks` passed on both rebuilt
layouts: slice setup +54.3 ps and hold +6.1 ps, top setup +8.5 ps and
hold +16.1 ps. The next whole runs are R05.
