==============================
R11 Release 1.1 as an ECO
==============================

Change
======

Release 1.1 adds the counters EGRESS_STALL and INGRESS_HOLD and reads
0x00010001 from VERSION (specification, section 19). The RTL and
testbench changes are eco/release-1.1.patch, applied by make to a copy
of the 1.0 files. make eco-layout resynthesizes the patched top with the
1.0 settings, takes the difference to the routed 1.0 netlist with
scripts/eco_diff.py, and applies the patch to the routed 1.0 database with
flow/scripts/eco_patch.tcl.

Netlist difference
==================

The difference, as scripts/eco_diff.py gave it::

    reference against routed:
      changed           0
      added             0
      removed           0
      outputs           0
      block_inputs      0
    synth against routed:
      changed          33  u_regfile:33
      added            66  u_event_counters:66
      removed           0
      outputs           0
      block_inputs      0
    swept: 1034 cells of the routed netlist read nothing after the change
    patch: 1136 cells (66 registers), 1136 new nets, 33 registers rewired, 1238 nets reused
    eco difference: PASS

The 1.0 RTL's netlist equals the routed one, and the 1.1 RTL's differs in
the 32 read-data registers and rresp[1] of the register file and in the
66 new registers of the event counters. With the event counters left out
of the allowed instances, the script fails on the 66 added registers, as
make eco-diff-selftest shows.

The stage
=========

The stage's own report (7_patch.rpt) gave the following. Slacks are the
layout tool's, with placement estimates for the touched nets until
routing and the flow's extraction in its final report.

==========================  ==========================================================
Step                        Result
==========================  ==========================================================
patch                       1,136 cells added, 1,034 removed, 33 registers rewired
clock                       66 registers below clknet_8_5__f_core_clk, on 12 leaves
scan                        66 registers into chain 2, ahead of count_results[169]
repair                      2 cells of the 1.0 database shifted by repair, put back
frozen figures (own count)  1,328 cells added, 1,034 removed, 0 moved, 2,742 nets rerouted
==========================  ==========================================================

The layout tool's slacks before and after, in ps, are given in the
following table. The 1.0 row is the timing ECO stage of release 1.0,
which found nothing to repair.

=========================  ===========  ===========  ===========  ===========
Point                      Setup SS     Hold SS      Setup FF     Hold FF
=========================  ===========  ===========  ===========  ===========
1.0, routed                12.1         9.1          186.6        9.5
1.1, patched               1.1          -9.5         130.8        -8.2
1.1, repaired              6.1          22.9         162.9        14.6
1.1, final report          13.7         27.4         n/a          15.5
=========================  ===========  ===========  ===========  ===========

Release run
===========

The release run started from a fresh clone of commit 8292485 with an
empty build/ and the locked limits beside the checkout. make signoff
built both 1.0 levels and the ECO from synthesis to GDS in 6 min 44 s by
the machine's clock (the stage itself, from the 1.0 GDS to the 1.1 GDS,
56 s). The 1.0 DEFs are equal to those of R09, and the 1.1 DEF to the one
that the development build made from the same commit's inputs. The
sign-off runs of irc_slice and irc_top passed. The ECO's run, which ran
beside the 1.0 top's, was killed by the kernel for want of memory::

    Out of memory: Killed process 26729 (python3) total-vm:10964756kB, anon-rss:6605108kB
    make[2]: *** [Makefile:397: signoff-run-eco] Killed

Every other step of make signoff passed, among them the project's own
checks (the scan shift of both top netlists, the self-test of the
difference and flat timing), the clock reports, the withdrawn-macro check
of every netlist and the check that the patch applies without offset.
The ECO's run was repeated alone in the same build, and make signoff now
runs the three configurations one at a time. The verdicts were the
following.

===========  ===========================  ===========================
Config       make signoff (--record)      signoff run --release
===========  ===========================  ===========================
irc_slice    SIGNOFF PASS, 28 passed      R09: SIGNOFF PASS, 29 passed
irc_top      SIGNOFF PASS, 30 passed      R09: SIGNOFF PASS, 31 passed
irc_top-eco  SIGNOFF PASS, 31 passed      SIGNOFF PASS, 32 passed
===========  ===========================  ===========================

The ECO's figures, against release 1.0's (R09), are given in the
following table. Slacks are sign-off's, in ps.

=========================  ==============  ==============
Figure                     1.0 (R09)       1.1 (R11)
=========================  ==============  ==============
setup, SS                  +36.2           +29.4
hold, worst corner         +9.4            +15.2
scan setup, SS             +206            +206
static IR drop             1.39%           1.39%
power at the workload      285.3 mW        285.4 mW
DRC markers, LVS           0, pass         0, pass
mutants (all / control)    100% / 95%      100% / 95%
cells_added                n/a             1,328 (goal 1,420)
cells_removed              n/a             1,034 (goal 1,034)
cells_moved                n/a             0 (goal 0)
nets_rerouted              n/a             3,995 (goal 4,800)
=========================  ==============  ==============

The ECO's run, repeated alone, took 51 min by the machine's clock, and
the release run of irc_top-eco 52 min beside it for its first 40 min.
make -j4 handoff took 32 min and wrote the views of irc_slice, irc_top
and irc_top-eco. The 1.1 top's LEF equals release 1.0's (lef_check.txt),
and its read-back gave the following::

    mode  corner  setup flow  hand-off  hold flow  hand-off   ports  unannotated  result
    func  SS           5.491     5.491     30.980    30.980   0.000        20/20  pass
    func  TT         126.709   126.709     25.321    25.321   0.000        20/20  pass
    func  FF         179.383   179.383     14.983    14.983   0.000        20/20  pass
    scan  SS         196.152   196.152     30.980    30.980   0.000        20/20  pass
    scan  TT         481.830   481.830     25.321    25.321   0.000        20/20  pass
    scan  FF         634.022   634.022     14.983    14.983   0.000        20/20  pass

The 1.0 levels' read-back repeated R09's figures. runs/signoff.csv gained
the rows of irc_top-eco; those of irc_slice and irc_top did not change.

What failed on the way
======================

Nine layouts led to the one released, each judged at the layout tool's
final report or by a sign-off run on the development build.

1. The first run stopped in its own script: the swept nets were deleted
   before the new cells, which read some of them, were connected.
2. Placing every new cell by repeated averaging drew the patch into one
   spot. 405 cells were legalized up to 12.8 um away, detailed routing
   ended with 103 violations, and the extraction of the final report
   stopped on 47 shorts (RCX-0577). New cells that connect to 1.0 cells
   now stand at the mean of those pins.
3. Hanging each new register on its nearest leaf, or on a leaf of
   matching mean arrival, put the counters' launch and capture 70 ps
   apart in derated arrival, which a ripple carry of 30 AND gates could
   not take (-14.8 ps). The leaves are now chosen below one buffer of the
   level above.
4. A partial sign-off run failed equiv and rtl on 32 read-data registers.
   The first patch reused nets of the 1.0 logic whose random words equalled
   those of the new netlist, and one such match was not an equality. The
   patch now copies whole cones back to registers, ports, slice pins and
   named kit cells. The same run found four 1.0 cells shifted by the
   repair, which are now put back before legalization.
5. The first full sign-off run failed clocks (slew 133 ps against 60 ps
   at a register 146 um from its leaf) and electrical (14 ports meeting
   new logic without a buffer). A register now leaves the chosen branch
   for its own nearest leaf beyond 25 um, and every port reaches the patch
   through an input buffer of its own.
6. Registers that followed their data input put an event register far
   from the carry chain that it starts (-23.0 ps), and the patch on the
   1.0 egr_ready buffer tree cost a 1.0 path 40 ps (-4.0 ps). New
   registers now follow their output, and the input buffers of item 5
   keep the 1.0 trees unloaded.
7. The reset synchronizers' bypass cells had been copied into the patch,
   so the patch read ctl_rst_n and test_mode from their ports. Named kit
   cells that both netlists hold are now reused.

The second full sign-off run, on the layout of item 6, passed every check
but levels and record, which need the slice's own run and --record. It
read cells_added 1,333, cells_removed 1,034, cells_moved 0 and
nets_rerouted 3,992, from which the goals of specification section 19.3
were set.

A first release run, from commit 5a3e5e1, started the 1.0 top's sign-off
run beside the slice's. The top's run looks for the slice's when it
starts, so its levels check failed, and its mutants check stopped on an
error of the sign-off command's own bench runner::

    error run: the bench did not start: prlimit: failed to execute
    .../mutants/bench0/test=egress,seed=4.sh: Text file busy

Its ECO run passed (SIGNOFF PASS, 31 passed), and the 1.1 hand-off views
were written and read back from it. make signoff then ran the slice's run
first, as in the release run above.

Not checked
===========

The stage repairs in the layout tool's timer, which reads outputs with a
reference register up to 48 ps more pessimistically than sign-off (run
R10). The counters' 32-bit wrap is not reached by any run. The stall
counters' own figures (INGRESS_HOLD in particular) are checked in the
testbench by gains over known intervals, by the clear offset and by
bounds, not as absolute totals.
