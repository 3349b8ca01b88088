=====================
R18 Release 2.0 run
=====================

Run
===

The release run started from a fresh clone of commit cc5d932 with an
empty build/ and the locked files beside the checkout before the run
began, so that every lock check compared them. make signoff built the
1.x levels, the release 1.1 ECO and both derivative levels from synthesis
to GDS, ran the sign-off command with --record on irc_slice, irc_top,
irc_top-eco, irc_slice-dual and irc_top-dual, one run at a time, and then
the project's own checks. signoff run --release ran on irc_slice-dual
once its recorded run had ended, beside the recorded run of irc_top-dual,
and on irc_top-dual after make signoff. make dual-handoff-all then wrote
the derivative's views. The commits after cc5d932 add records, the mutant
proofs' scripts and make targets for the proofs, the hand-off and the pin
comparison; none is an input of a layout stage or of a sign-off
configuration, and the checkout took them before make dual-handoff-all.

=============================================  ============  =====================================
Step                                           Wall time     Result
=============================================  ============  =====================================
layout of five configurations, empty build/    13 min        five GDS
sign-off runs, one at a time                   136 min       five SIGNOFF PASS
project's own checks                           5 min         all passed but the past_bound run
make signoff in all                            154 min       exit 2 (the past_bound run)
signoff run --release, irc_slice-dual          27 min 43 s   SIGNOFF PASS
signoff run --release, irc_top-dual            32 min 6 s    SIGNOFF PASS
make dual-handoff-all                          30 min 57 s   both levels, 12 of 12 read back
=============================================  ============  =====================================

The release run of irc_slice-dual shared the machine with the recorded
run of irc_top-dual, and that of irc_top-dual with make dual-handoff-all,
which made them slower than alone.

Verdicts
========

The verdict lines were the following::

    make signoff (--record):
    SIGNOFF PASS irc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS irc_top: 30 passed; not applicable: frozen, antenna, faults, record
    SIGNOFF PASS irc_top-eco: 31 passed; not applicable: antenna, faults, record
    SIGNOFF PASS irc_slice-dual: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS irc_top-dual: 30 passed; not applicable: frozen, antenna, faults, record

    signoff run --release:
    SIGNOFF PASS irc_slice-dual: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS irc_top-dual: 31 passed; not applicable: frozen, antenna, faults

The lock check passed in all five recorded runs. The project's own
checks gave the following lines::

    signoff-own:  7 passed, 0 failed (flat timing of 1.x: func and scan at SS and FF pass)
    dual-own:     8 passed, 1 failed
      dual-flat-timing passed: func SS, func FF, scan SS, scan FF
      dual-bench-past-bound FAILED (the one stream of run past_bound, run R16)

signoff-scripts, eco-clocks, check-withdrawn-layout, check-floorplan,
eco-check-patch and dual-check-patch passed. The past_bound run is the
listed miss of review finding D4 (signoff/pending); it failed with the
figures of R16, to the cycle.

The final DEFs of irc_slice, irc_top and irc_top-eco are byte for byte
those of R14 and so of R11: make rebuilds releases 1.0 and 1.1 unchanged,
and their verdicts repeat. The derivative's DEFs are those of the
development build of R15.

Figures of release 2.0
======================

Slacks are sign-off's, in ps; the limits in brackets.

============================  ==================  ===================
Figure                        irc_slice-dual      irc_top-dual
============================  ==================  ===================
setup, func SS                +35.6               +28.8
hold, worst corner (FF)       +8.1                +2.4
setup, scan SS                +6,437              +150.7
flat timing, func SS          \-                  +29.0 (+40.6 across
                                                  a slice)
flat timing, func FF hold     \-                  +0.3
clock skew, core_clk          32.8                21.0
IR drop (share)               0.60% (1%)          1.45% (2%)
power at the workload, TT     35.8 mW             303.3 mW
cells at synthesis            41,139 (82,400)     28,431 own (56,900)
placed cells                  48,334              50,113 own
die area                      15,621 um2          174,712 um2
                              (15,622)            (174,712)
lines / branches covered      100% / 100%         100% / 100%
mutants, all / control        96.7% / 90%         100% / 95%
interval per RB               91 cycles (104)     91 cycles (104)
DRC, LVS, router              clean               clean
============================  ==================  ===================

Worst paths
===========

The top's worst setup path, +28.8 ps in func at SS, runs from egr_ready
to u_result_path.u_skid_buffer.count[0]. Its input delay of 756 ps counts
from the clock of its reference register, which arrives at 600 ps, so
the data enter at 1,356 ps. The input buffer (20 ps), six cells of
logic (two inverters, an AND2, an OA21, a full adder through both its
outputs and a NOR2, 133 ps) and three hold buffers (89 ps) bring them to
the register's D at 1,605 ps. The register's clock arrives 522 ps into
the next cycle, at 1,685 ps, 78 ps before the reference register's, and
35 ps of uncertainty and its setup time leave 28.8 ps. The hold buffers are the flow's repair
of the same input's hold, which is the top's worst hold: +2.4 ps at FF
from egr_ready to u_result_path.u_egress_out.egr_data[55], where the
data, through the input buffer, one hold buffer, an OR2, a repeater and
an AO32, arrive at 381 ps from a reference clock of 313 ps, against the
capture register's clock of 363 ps, 8 ps of uncertainty and 7 ps of hold
time. Flat timing reads this path at +0.3 ps (R15).

The slice's worst hold path, +8.1 ps at FF, is a scan shift stage timed
in functional mode: from sketch_scale_q[10] (QN at 189 ps, its clock at
147 ps through five tree buffers) straight to the SI pin of
u_formatter.result[684], whose clock comes through the formatter's clock
gate u_result_gate.u_icg and four buffers at 173 ps. The gated branch
arrives 26 ps later than the launch, and 8 ps of uncertainty, 6 ps of
reconvergence credit and 7 ps of hold time leave 8.1 ps. The slice's
worst setup path, +35.6 ps at SS, is inside the cross-covariance array,
from u_joint_load.u_xcov_array.a_re_1[2] to g_cell[1].product_im_2[16].

Hand-off
========

make dual-handoff-all wrote the views of section 2 of the integration
notes for both derivative levels into build/handoff/dual/ and read every
mode and corner back alone. The read-back of the top gave the following
table (worst slacks in ps, the layout tool's timer); the slice's six rows
agree exactly.

====  ======  ==========  ========  =========  ========  =====  ======
Mode  Corner  Setup flow  Hand-off  Hold flow  Hand-off  Ports  Result
====  ======  ==========  ========  =========  ========  =====  ======
func  SS      29.018      29.018    18.847     18.847    0.000  pass
func  TT      129.378     129.379   6.745      6.745     0.000  pass
func  FF      182.509     182.509   0.265      0.265     0.001  pass
scan  SS      147.501     147.501   18.847     18.847    0.000  pass
scan  TT      449.755     449.755   6.745      6.745     0.000  pass
scan  FF      612.496     612.496   0.265      0.265     0.000  pass
====  ======  ==========  ========  =========  ========  =====  ======

Every mode and corner of both levels agrees within 0.001 ps. The pin
comparison with the release 1.1 top (make dual-pin-moves) printed::

    die 660.960 x 264.330 um against 650.160 x 260.010 um, 579 pins
    north    110    +5.440 to   +5.440    +4.320 to   +4.320
    south     22   -12.288 to  +13.536    +0.000 to   +0.000
    west     294    -0.008 to   +0.008   -30.684 to  +37.152
    east     153   +10.793 to  +10.807   -28.604 to  +34.560
    214 of 579 pins on another layer
    pin moves: every pin keeps its side

