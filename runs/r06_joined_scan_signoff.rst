================================================
R06 Joined scan chains and recorded sign-off
================================================

Runs
====

Both levels were rebuilt from synthesis with the reset bypass as kit
cells and the slices' chains joined to the top's, and the sign-off command
ran whole on both with --record. A second pair of whole runs found the
top's supply drop over its share, the mesh was strengthened, and a third
pair of whole runs on the rebuilt layouts gave the figures below. A
slice run takes about 20 minutes, a top run about 50, most of it DRC.

Detailed routing ended with no violation at either level.

Reset crossing
==============

R05 left the top's reset crossing open, because synthesis had folded each
synchronizer's bypass mux into gates that also took other signals::

    fail reset/core_rst_n: core_rst_n to g_column[0].u_bcast_stage.out_first:
      stage 1 of 2 (g_column[0].u_bcast_stage.out_first) must feed one
      flip-flop of its own clock and nothing else ...

The bypass in irc_reset_sync is now an INVx1 and an AO22x1, kept
untouched by synthesis. In the new netlist each reset pin reaches only
its synchronizers' first stages and the AO22 whose other input is
test_mode. The crossing check passes (6 of 6 items).

Scan chains
===========

The top's stitch now takes each slice onto the core_clk band beside it.
Chain N runs through the 741 top flops of its band and then through one
slice's four chains, 11,723 flops in all. The project's shift run, on both
final netlists, passes on all ten chains, and the placed-design check
finds all 32 slice chains on the top's chains. That check was seen to
fail on a DEF with one slice scan input cut off. The top's equivalence
then found the slices' scan inputs differing from the RTL's ties (32 of
1,648 macro inputs). With scan_en at 0 those inputs reach only the
slices' scan muxes, so the comparison holds them at 0.

Supply drop
===========

The first top run passed its drop check at 0.60%, but only because the
slice's own run lay in a folder of its own, so the top counted 14 mW of
its own cells and nothing for the slices. With the slice's run in the
default folder, the top's run counted each slice at its 33.9 mW (285 mW
in all) and failed::

    fail drop/VDD: 4.7353 % (at most 2), 33.1 mV at u_slice6 (405.027, 57.693)
    fail drop/VSS: 4.2281 % (at most 2), 29.6 mV at u_slice6 (405.027, 58.077)

The flow's own drop analysis at the bumps had read 4.27% at SS before.
The current map showed the slice's current fed in at its centre on its
M6 pins and leaving them through the M7 straps on either side, 9.5 and
12 um away, with 1.3 mA in each M6 to M7 via of the nearer strap. Along
the 0.288 um M6 straps, and along the 1.6 um M8 and M9 straps that
sign-off reads at 0.4 ohm a square, that cost most of the 33 mV.

The following table gives the trials. Each was read on the rebuilt
layout with the same static solver, layer resistances and slice power
(33.9 mW) as the failing run, by hand and outside the project; the kept
mesh was then judged by the whole runs below.

=====================================================  ==========
Mesh                                                   VDD drop
=====================================================  ==========
M7 21.6 um, M8/M9 1.6 um at 21.6 um, 120 bumps a rail  4.73%
M8/M9 2.0 um at 10.8 um, 80 bumps a rail               3.60%
the same, bump rows 21.6 um apart, 180 bumps a rail    3.14%
and M7 at 10.8 um                                      1.94%
and M7 at 5.4 um                                       1.23%
=====================================================  ==========

2.0 um is the widest strap that the kit allows on M8 and M9. The last
mesh was kept.

Benches
=======

The kit cells in the RTL needed models in the benches. Sign-off's slice
bench reached irc_reset_sync only through the include path and failed
with MODMISSING until the slice's bench files listed the wrappers. The
ingress FIFO's unit testbench now follows the specified reset window and
passes. The drops run gained a phase in which unmatched records of one
carrier fill a slice and must age out while the ingress waits.

Results
=======

The following table gives the figures of the last pair of runs, on the
layouts of commit bf7989f.

========================  =================  =================
Figure                    irc_slice          irc_top
========================  =================  =================
setup slack, func SS      +54.3 ps           +36.2 ps
hold slack, worst         +6.1 ps (FF)       +9.4 ps (FF)
setup slack, scan SS      +6,298 ps          +206 ps
clock skew / latency      15.0 / 278 ps      32.8 / 522 ps
static IR drop            0.66% (limit 1%)   1.39% (limit 2%)
power                     33.9 mW            285.3 mW (slices in)
lines / branches covered  100% / 100%        100% / 100%
mutants caught            96.7% / 90%        100% / 95%
DRC                       0                  0
placed cells              45,828             45,666
========================  =================  =================

The top's global route left 5 tracks over the adjusted capacity on 5
gcell edges, all with free tracks. The project's own checks ran on the
same layouts and passed: the scan shift, the floorplan and scan targets,
flat timing (worst across a slice boundary +21.1 ps setup at SS, +44.2 ps
hold at FF), the four-state run and the targets (SLVT 2.9% and 7.9%,
drop of slice and top together 2.05% against 3%).

Verdicts
========

The slice passed 26 checks and stays open on two items: rtl, where
version 1.6d of the command gives the same 328 register and 2 output
differences as in R04 (the naming fault of whole-array copies), and the
throughput goal. The top passed 28 checks and stays open on levels, which
needs a PASS of the slice, and the goal. The first pair of runs also
failed the record and, at the top, the crossing item, only on pending
rows that those runs made stale; the rows were removed.

Mutant survivors
================

The first top run of this record left the control survivor 92, a slice
engine whose loading flag outlives a reset: the resets run's six core
resets reached the load phase of two slices only. Fourteen more resets,
16 cycles apart across an RB period, now reach every slice's load phase,
and the run's check that every carrier's results return catches it.

The slice's draw leaves 9, 90 and 95, and the top's 99. For 90, 95 and 99
a side-by-side simulation of the original and the mutated slice in all
ten runs showed no difference at any slice port. Property proofs in a
scratch folder, not kept in the project, covered 90 and 99; 95 rests on
the simulation and on the argument that it shifts the arrival clock and
every stamp alike. Survivor 9 ends the pair reader's busy two cycles
early, which shows only in the timing of cred_paired, and the
specification does not fix that to the cycle. These four are listed, not
tested.
