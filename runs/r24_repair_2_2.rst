=====================================================================
R24 Release 2.2: repair of the routed slice ECO, first sign-off runs
=====================================================================

Question
========

make signoff at commit b17e001 failed irc_slice-dual-age on items that
signoff/pending does not list, in both modes and at every corner:

* slew: 231 pins over the limit of 0.32 ns at SS (80 at TT, 71 at FF), the
  worst eco22_cell5248/C1 at 0.559 ns;
* hold: -12.6 ps at SS, -10.7 ps at TT and -12.1 ps at FF, the worst from
  bcast_data_q[81] to the write data of the site buffer's SRAM
  (u_buffer_a.u_bank1.u_macro/wd_in[17]); 9, 11 and 33 endpoints.

The runs answer where these come from, whether a repair on the routed
patch closes them within the ECO's targets (cells moved 0, cells added at
most 11,055, nets rerouted at most 22,950), and what else the first whole
sign-off runs of both 2.2 levels find.

Cause
=====

The build of this commit on an empty build/ gave the same figures as the
report above (``signoff run --only timing``, run t1). The patch stage
(flow/scripts/eco_patch_2.2.tcl) repairs slew and hold on placement
estimates before it routes. Its repair drove the new age check's wide
nets through buffer trees of BUFx8 with 49 loads each (load_slew8139 to
load_slew8141 drive the C1, B1 and A1 inputs of the OA332 cells of the
check), and the routed wires of those nets are longer than the estimate:
the layout tool's timing with the patched layout's own extraction reads
0.562 ns at eco22_cell5248/C1, as sign-off does. The hold misses are on
2.1 nets into the SRAMs' inputs, which the patch stage marks as not to be
touched; its hold repair could therefore not reach them, and stopped at
-25.3 ps on its estimates.

Repair stage
============

A stage after the patch (flow/scripts/eco_repair_2.2.tcl, flow variant
eco22r, make dual-age-slice-layout) reads the patched, routed slice with
its own extraction (6_final.spef of the patch stage, read for each
corner), keeps every cell's master and place, and may only add buffers, on
any net but a clock's: repair_design with 10% of each slew limit in hand
(ECO_REPAIR_SLEW_MARGIN), then hold repair of the ends under 5 ps
(ECO_REPAIR_HOLD_MARGIN). The repair shifted 107 drivers towards their
new buffers; the stage puts each back and legalizes the buffers around
them, and stops if any cell of the patched database moved, was resized or
was removed. Its figures, from 7_repair.rpt and the stage's log:

===============================================  ==========================
Figure                                           Value
===============================================  ==========================
slew: nets repaired, buffers                     41, 61
hold: ends under 5 ps at the start, buffers      99, 122
cells added, nets rerouted by the stage          183, 321
layout tool, before: setup / hold, slow corner   +7.6 / -12.9 ps
layout tool, before: hold, fast corner           -13.3 ps
===============================================  ==========================

The layout tool's slacks after the stage are estimates on global-routing
wires, not on an extraction, and read setup -5.3 ps and hold -5.4 ps; they
were not used to judge the stage.

Sign-off of the slice
=====================

``signoff run --only timing`` on the repaired slice (run t2) passed slew,
slack, parasitics and corners in both modes. The whole run with --record
(run r24-slice, below) gave the following ECO figures.

==================================  ==================  ===================
Figure                              irc_slice-dual-age  Target
==================================  ==================  ===================
setup, func SS                      +16.7 ps            0 ps
hold, func SS / TT / FF             +8.6 / +8.3 / +4.0  0 ps
pins over the slew limit            none                none
cells moved / resized               0 / 0               0
cells added                         10,379              11,055
cells removed                       1,023               1,023
nets rerouted                       16,240              22,950
static IR drop                      0.60%               1%
power at the workload               39.1 mW             no limit
==================================  ==================  ===================

What else the first whole runs found
====================================

The runs of this record were made on one build of an empty build/, laid
out from the committed files at commit ad0e429 (the repair stage), whose
successors change no layout input. Wall times are from one machine with
other jobs beside the runs, as noted.

=============================================  ===========  ============================================
Run                                            Wall time    Result
=============================================  ===========  ============================================
t1: --only timing, patched slice               219 s        slew and hold fail as in the report above
t2: --only timing, repaired slice              181 s        timing passes
r24-slice: irc_slice-dual-age, --record        1,547 s      SIGNOFF FAIL: mutants, equiv, rtl
r24-top: irc_top-dual-age, --record            1,738 s      SIGNOFF FAIL: mutants, levels
--only rtl,equiv on the patched slice          663 s        the same rtl and equiv failures as r24-slice
make dual-age-cosim-slice                      not timed    39,996 cycles compared, no mismatch
make dual-age-cosim-selftest                   not timed    fails, as it should
=============================================  ===========  ============================================

A first whole run of each level without --record, beside other jobs,
gave the same figures and failed the same items, and the record item as
well, which a run without --record fails where runs/signoff.csv has no
row for the configuration. The rtl and equiv items fail in the
same way on the patched slice before the repair, so they do not come from
the repair stage. The items that fail are the following; each has a row
in signoff/pending.

* rtl (slice): 40 of 12,506 registers' next states are reported different
  from the RTL: the aligner's 32 stream valid flags (a two-by-sixteen
  array of single bits) and the 8 registers that read them
  (timeout_live, pick_own_valid, pick_other_valid, rate_seed,
  slice_drain). The comparison with the synthesis netlist (equiv) passes
  every one of them. Read as the check reads the RTL, a two-by-four array
  of single bits puts element [s][k] at bit 3 - k of its word, while
  synthesis names each flop by its element; the pairing inside the
  command was not traced. make dual-age-cosim-slice runs the RTL slice
  and the final netlist side by side on random headers, holds and idle
  phases past the standstill limit, with a reset in the middle, and
  compares the 40 registers in every cycle: 39,996 cycles, no mismatch,
  116 flags set and 60 cleared, 40 rate seeds and 8 drains. Its selftest
  inverts the next state of stream_valid[1][5] in a copy of the netlist,
  and the run fails in its first cycle.
* equiv (slice): 83 registers undecided, all products of the two complex
  multipliers (u_engine.g_cmul) and of the cross-covariance array and the
  joint load (u_joint_load). The ECO keeps the routed 2.1 cells outside
  the aligner, while the 2.2 synthesis maps the same RTL anew; the
  netlist difference of the patch found the next states of every register
  outside the aligner equal on 65,536 random words. The project's own
  proof of the slice (make dual-age-equiv-slice) was stopped after 2,206
  s with no verdict, as in R23.
* mutants (slice): 25 of 30 caught, 83.3% against 85% (80.0% by the
  slice's own bench alone); the control draw passes (75.0%). Survivors 1,
  14, 17, 18 and 20 change the rate and pick logic of the aligner.
* mutants (top): the port wrapper that the 2.2 top's configuration adds
  to the draw (tests/ports/irc_tb_ports.sv) reads the ports of u_slice0,
  and the flat mutant copy of the top has no u_slice0, so the draw does
  not build and gives no figure.
* levels (top): the slice's run is not SIGNOFF PASS.

The top's run (r24-top) on the repaired slice's views passed every other
check: setup +19.1 ps at SS and hold +2.8 ps at FF, the slice views'
minimum period, the ECO's frozen table and goals (168 cells added of 207,
none moved, 512 nets rerouted of 530), static IR drop 1.59% (2%), DRC
and LVS; power at the workload is 329.9 mW.

The manifest check of the earlier releases (make release-manifest-check)
passed on the same build: the 35 files of releases 1.0, 1.1, 2.0 and 2.1
rebuild as recorded.

Left open
=========

* Neither 2.2 configuration is signed off; the five items above are
  listed in signoff/pending, the slice's rtl item as a fault of the
  sign-off command.
* The top's mutant draw needs a configuration whose port wrapper builds
  against the flat mutant copy, or none; no change was made here.
* The slice's equivalence with the synthesis netlist is undecided on the
  multipliers and products that the ECO keeps, and the project's own
  proof has no verdict.
* Mutant survivors 1, 14, 17, 18 and 20 of the slice have no better test.
* The co-simulation compares 40 registers in one run of random stimulus;
  it is no proof, and does not stand for the rest of the comparison with
  the RTL, which the sign-off command passes.
* No release run of 2.2 was made, and make signoff was not run from start
  to end on this commit.
