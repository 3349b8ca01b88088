==============================================================
R14 Release 2.0: first full pass, in one make signoff with 1.x
==============================================================

Run
===

A fresh clone of commit 5a1e80d, with an empty build/ and the locked
limits beside it, ran make signoff once: synthesis to GDS of the 1.x
levels, the release 1.1 ECO and both derivative levels, then the sign-off
command with --record on irc_slice, irc_top, irc_top-eco, irc_slice-dual
and irc_top-dual, one run at a time, then the project's own checks. It
took 119 minutes 41 s. The commits after 5a1e80d change documents,
records, the tools page and a make target of the mutant proofs, and add
the project's own row of the flat timing miss to signoff/pending; they
change no input of a layout stage or of a sign-off configuration.

The verdicts were the following.

==============  ==========================================  ==========================
Configuration   Sign-off (--record)                         Own checks
==============  ==========================================  ==========================
irc_slice       SIGNOFF PASS, 27 passed                     7 of 7 passed, and the
irc_top         SIGNOFF PASS, 29 passed                     checks of both tops and
irc_top-eco     SIGNOFF PASS, 31 passed                     of the patches
irc_slice-dual  SIGNOFF PASS, 28 passed                     7 of 8 passed: flat timing
irc_top-dual    SIGNOFF PASS, 30 passed                     fails in func at SS
==============  ==========================================  ==========================

The lock check of irc_slice and irc_top reads "not applicable", because
the locked limits were placed beside the clone after those two runs had
started. signoff run --only lock then passed on both in the same build.
The 1.x DEFs of this run are byte for byte those of R11, so make rebuilds
releases 1.0 and 1.1 unchanged, and the placement and wiring of the
derivative's DEFs equal those of the development build.

Figures of the derivative
=========================

Slacks are sign-off's, in ps.

============================  ==================  ===================
Figure                        irc_slice-dual      irc_top-dual
============================  ==================  ===================
setup, func SS                +42.6               +4.9
hold, worst corner            +3.4                +14.6
setup, scan SS                +6,317              +155.8
IR drop (share)               0.60% (1%)          1.46% (2%)
power at the workload         36.1 mW             305.1 mW
cells at synthesis            41,139 (82,400)     28,431 own (56,900)
die area                      15,621 um2          174,712 um2
lines / branches covered      100% / 100%         100% / 100%
mutants, all / control        96.7% / 90%         100% / 95%
interval per RB               91 cycles (104)     91 cycles (104)
DRC, LVS                      clean               clean
============================  ==================  ===================

The top's worst setup path is egr_ready to the egress output registers,
as in release 1.x. The slice's own drop and the top's add up to 2.06%,
under the 3% of a rail. The project's checks of utilization (53.0% at
the start, 62.7% final), SLVT share (4.3% in the slice, 8.2% in the top,
limit 32%), channels (9.77 to 10.21 um between columns and at the east
and west edges, 8.10 um at the north and south edges), clock skew
(core_clk 26.5 ps in the slice and 17.8 ps in the top at SS, limit 58.1
ps), the four-state reset run, the withdrawn-shape check of every netlist
and the scan shift through all ten chains of the top with the slices'
chains passed. No clock slew limit is set in the constraints, so the
clock report gives the worst clock slew (58.4 ps in the slice, 75.9 ps at
the top's root buffer input) without a verdict.

Flat timing miss
================

Flat timing of both netlists with sign-off's extraction failed in func
at SS by 25.6 ps::

    flat func SS: worst setup slack -25.6 ps, worst hold slack 19.0 ps
    flat func SS: worst across a slice boundary, setup -25.6 ps, hold 67.8 ps

The path runs from the last flop of u_slice3's chain 3
(u_engine.g_cmul[1].u_cmul.im_low_1[17], at (120.2, 97.2) um on the
slice's north side) to the slice's scan_out[3] pin on the spine edge
(147.6, 0.0) um, and on to the top's scan_out[7] under the 581 ps output
budget of functional mode. The chain's snake order ends it in the slice's
last row, and the 125 um to the pin take about 340 ps inside the slice.
The slice meets its own 465 ps budget at that port, and sign-off of the
top times the slice by its view, so both sign-off runs pass. Release 1.x
has the same structure, with 21.1 ps to spare in flat timing of this
run. Ending every slice chain on the flop nearest its scan_out pin is the
fix for the derivative's closure; it changes the slice's stitching, so it
is made for the derivative alone to keep the 1.x layouts.

Mutants
=======

The slice's survivors are those of release 1.x: 9, 90 and 95. make
dual-mutant-proofs proves 90 and 95 equivalent on the derivative's
sources, as at 1.x. Mutant 9, drawn on the derivative's sources by hand
in a scratch copy, fails the port bench (make dual-bench-ports) in the
workload, backpressure, two_carriers and config runs, and passes the
sign-off bench and the credit wrapper. The top's survivor is 99, the
engine's half context loaded while idle. Its release 1.x proof
(tests/mutants/m99) is written for the microcode of NUM_CMUL = 1 and was
not rerun on the derivative.
