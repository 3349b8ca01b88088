=====================
R22 Release 2.1 run
=====================

Run
===

The release run started from a fresh clone of commit 7c663a6 with an
empty build/ and the locked files beside the checkout before the run
began, so that every lock check compared them. make signoff built
releases 1.0, 1.1, 2.0 and 2.1 from synthesis to GDS, the 2.1 levels by
their ECO stages on the routed 2.0 databases, and then ran the sign-off
command with --record on the seven configurations and the project's own
checks.

The run did not go through in one make call. Its first call built every
layout and passed irc_slice, irc_top and irc_slice-dual; a first
``signoff run --release`` of irc_slice-dual-eco, started by hand beside
irc_top and irc_slice-dual, was killed by the kernel for want of memory
after 269 s (exit 137; the two recorded runs went on and passed), and the
call itself was stopped during its third group, when the shell that had
started it was restarted. A second call of make signoff in the same
checkout, with SIGNOFF_PAIRS set to the three groups left, found every
layout stage up to date and built nothing again; it passed irc_top-eco,
irc_slice-dual-eco and irc_top-dual. It was stopped once irc_top-dual had
passed, with the 2.1 slice's equivalence proof left to run to its end, so
that irc_top-dual-eco could start beside the proof instead of after it; a
third call, with SIGNOFF_PAIRS set to irc_top-dual-eco alone, again built
nothing, and ran irc_top-dual-eco and then the project's own checks. The
seven recorded runs thus come from one checkout and one build/, in three
calls of make signoff.

=============================================  ============  =====================================
Step                                           Wall time     Result
=============================================  ============  =====================================
layout of seven configurations, empty build/   14 min        seven GDS
irc_slice                                      20 min 4 s    SIGNOFF PASS
irc_top, beside irc_slice-dual                 38 min 5 s    SIGNOFF PASS
irc_slice-dual, beside irc_top                 27 min 23 s   SIGNOFF PASS
irc_top-eco, beside irc_slice-dual-eco         37 min 3 s    SIGNOFF PASS
irc_slice-dual-eco, beside irc_top-eco         24 min 29 s   SIGNOFF PASS
irc_top-dual, beside the 2.1 slice's proof     38 min 19 s   SIGNOFF PASS
equivalence of the 2.1 slice (make)            71 min        EQUIVALENT
irc_top-dual-eco                               35 min 49 s   SIGNOFF PASS
project's own checks                           11 min        all passed but 2.0's past_bound run
signoff run --release, irc_slice-dual-eco      23 min 30 s   SIGNOFF PASS
signoff run --release, irc_top-dual-eco        43 min 12 s   SIGNOFF PASS
make dual-eco-handoff-all                      38 min 58 s   both levels, 12 of 12 read back
=============================================  ============  =====================================

irc_slice shared its first minutes with a rebuild of the layouts of
release 2.0's commit (below). The --release run of irc_slice-dual-eco
ran beside the slice's equivalence proof and irc_top-dual-eco, that of
irc_top-dual-eco beside make dual-eco-handoff-all.

Verdicts
========

The verdict lines were the following::

    make signoff (--record):
    SIGNOFF PASS irc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS irc_top: 30 passed; not applicable: frozen, antenna, faults, record
    SIGNOFF PASS irc_slice-dual: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS irc_top-eco: 31 passed; not applicable: antenna, faults, record
    SIGNOFF PASS irc_slice-dual-eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS irc_top-dual: 30 passed; not applicable: frozen, antenna, faults, record
    SIGNOFF PASS irc_top-dual-eco: 31 passed; not applicable: antenna, faults, record

    signoff run --release:
    SIGNOFF PASS irc_slice-dual-eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS irc_top-dual-eco: 32 passed; not applicable: antenna, faults

The lock check passed in all seven recorded runs. The project's own
checks gave the following lines::

    signoff-own:       7 passed, 0 failed
    dual-own:          8 passed, 1 failed
      dual-bench-past-bound FAILED (holds of 67 cycles, stalls of 654)
    dual-eco-own:      6 passed, 0 failed
      flat timing of the 2.1 top: func SS +29.1 ps (+40.3 across a
      slice), func FF hold +0.1 ps, scan SS +147.5 ps, scan FF hold +0.1 ps
    dual-eco-own-all:  5 passed, 0 failed
      dual-eco-bench-credits, dual-eco-bench-hold-rule (six runs),
      dual-eco-bench-hold-rule-selftest (each check fails on its bad
      input), dual-eco-mutant-100 (caught by the hold-rule steps)
    make signoff:      10 passed, 1 failed (dual-own)

signoff-scripts, eco-clocks, check-withdrawn-layout, check-floorplan,
eco-check-patch, dual-check-patch and dual-eco-check-patch passed;
dual-eco-own proved both ECO netlists equal to the 2.1 RTL (the top with
the slices as boxes), and its self-test saw both jobs fail on the routed
2.0 netlists.

The past_bound run of release 2.0 is the listed miss of review finding
D4 in release 2.0 (signoff/pending); it failed with the figures of R16.
The records of the five 1.x and 2.0 runs in runs/signoff.csv came out
equal to those of R18, figure for figure; the two 2.1 runs added theirs.

Layouts of the earlier releases
===============================

R18's build folder was not kept. To compare with it, commit cc5d932, at
which R18 ran, was cloned beside the release run and its layouts built
into an empty build/ of their own (make of R18's layout targets, without
sign-off). Every final DEF, netlist, SPEF, SDC and database of irc_slice,
irc_top, irc_top-eco, irc_slice-dual and irc_top-dual of the two builds
is byte for byte the same (cmp). Their GDS files differ only in the dates
that the GDS writer puts into each library and structure header: with
those 12 words of every BGNLIB and BGNSTR record zeroed, the files hash
the same (sha256). R18 found its DEFs byte for byte those of R14 and R11,
so make rebuilds releases 1.0, 1.1 and 2.0 unchanged.

Figures of release 2.1
======================

Slacks are sign-off's, in ps; the limits in brackets. The 2.0 columns
are those of this run's irc_slice-dual and irc_top-dual.

============================  ==============  ==============  ==============  ==============
Figure                        irc_slice-dual  irc_slice-      irc_top-dual    irc_top-
                              (2.0)           dual-eco (2.1)  (2.0)           dual-eco (2.1)
============================  ==============  ==============  ==============  ==============
setup, func SS                +35.6           +35.6           +28.8           +28.8
hold, FF (worst corner)       +8.1            +8.1            +2.4            +2.8
setup, scan SS                +6,437          +6,438          +150.7          +150.7
flat timing, func SS / FF     \-              \-              +29.0 / +0.3    +29.1 / +0.1
hold
clock skew, core_clk          32.8            32.8            21.0            20.9
IR drop (1% / 2%)             0.60%           0.60%           1.45%           1.45%
power at the workload, TT     35.78 mW        35.78 mW        303.26 mW       303.28 mW
cells at synthesis            41,139          41,210          28,431 own      28,371 own
placed cells                  48,334          48,348          50,113 own      50,192 own
cell area (um2)               7,987           7,989           6,958           6,964
die area (um2)                15,621          15,621          174,712         174,712
lines / branches covered      100% / 100%     100% / 100%     100% / 100%     100% / 100%
mutants, all / control        96.7% / 90%     96.7% / 85%     100% / 95%      100% / 95%
interval per RB (104)         91 cycles       91 cycles       91 cycles       91 cycles
DRC, LVS, router              clean           clean           clean           clean
ECO cells removed (goal)      \-              1 (1)           \-              22 (22)
ECO cells moved (goal)        \-              0 (0)           \-              0 (0)
ECO cells added (goal)        \-              15 (19)         \-              101 (122)
ECO nets rerouted (goal)      \-              39 (72)         \-              294 (308)
============================  ==============  ==============  ==============  ==============

The 2.0 flat timing figures are those of this run's dual-flat-timing.
Every 2.1 figure is the one of the development runs of R21: the ECO
stages gave the same databases from the committed files. The slice's
control mutants fall from 90% to 85% by survivor 100 of the 2.1 draw
(the mark set in every WAIT cycle), which the sign-off bench cannot see
at the top's ports; make dual-eco-mutant-100 shows the hold-rule steps
catch it. The top's hold at FF stays thin, on the untouched 2.0 path
from egr_ready to egr_data[55] (run R18).

Hand-off
========

make dual-eco-handoff-all wrote the views of section 2 of the integration
notes for both 2.1 levels into build/handoff/dual-eco/ (GDS, LEF, Liberty
and SPEF at SS, TT and FF, the netlist with and without supplies, the SDC
of each mode and corner, a manifest) and read every mode and corner back
alone. Worst slacks in ps, the layout tool's timer; ports is the largest
difference of the port paths' worst slacks.

=========  ====  ======  ==========  ========  =========  ========  =====  ======
Level      Mode  Corner  Setup flow  Hand-off  Hold flow  Hand-off  Ports  Result
=========  ====  ======  ==========  ========  =========  ========  =====  ======
irc_slice  func  SS      35.370      35.370    29.264     29.264    0.000  pass
irc_slice  func  TT      352.068     352.068   19.404     19.404    0.000  pass
irc_slice  func  FF      520.153     520.153   8.071      8.071     0.000  pass
irc_slice  scan  SS      6399.973    6399.973  29.264     29.264    0.000  pass
irc_slice  scan  TT      6501.979    6501.979  19.404     19.404    0.000  pass
irc_slice  scan  FF      6558.102    6558.102  8.071      8.071     0.000  pass
irc_top    func  SS      29.053      29.053    18.815     18.815    0.000  pass
irc_top    func  TT      129.798     129.798   7.095      7.095     0.000  pass
irc_top    func  FF      182.430     182.430   0.121      0.121     0.001  pass
irc_top    scan  SS      147.501     147.501   18.815     18.815    0.000  pass
irc_top    scan  TT      449.755     449.755   7.095      7.095     0.000  pass
irc_top    scan  FF      612.496     612.496   0.121      0.121     0.000  pass
=========  ====  ======  ==========  ========  =========  ========  =====  ======

Left open
=========

The seven recorded runs were not made by one uninterrupted make signoff.
The top's hold at FF and in flat timing stays thin (+2.8 and +0.1 ps).
The open items of release 2.1 are listed in the README.
