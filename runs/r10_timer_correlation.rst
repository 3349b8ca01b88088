==================================
R10 Timer Correlation of the Top
==================================

Question
========

On the 1.0 top (runs R06 and R09), the layout tool's timer read a worst
func setup slack of 3.6 ps at SS where sign-off read 36.2 ps on the same
layout. The ECO of release 1.1 repairs its touched nets in the layout
tool's timer, so the cause of the gap had to be known.

Method
======

Both timers were run on the release build of R09 (commit 85491f4) with
the same netlist, sign-off's SS SPEF, the kit's SS Liberty of all three
thresholds with the slice's slow view, and the func constraints. Sign-off's
own OpenSTA session was repeated first and gave its figure again (36.174
ps against 0.036174 ns in its sta.tsv). A layout tool session then started
from the hand-off reference session and took over one of sign-off's
settings at a time. The sessions were scratch scripts outside the
repository; the figures are in the following table, in ps.

=====  =============================================================  ========  =========  ==========
Step   Session                                                        Worst     Inputs     Outputs
=====  =============================================================  ========  =========  ==========
0      sign-off's OpenSTA session, repeated                           36.174    36.174     51.756
1      layout tool, hand-off reference session                        3.571     36.053     3.571
2      1 with sign-off's Liberty list                                 3.571     36.053     3.571
3      2 with sign-off's LEF and DEF instead of the database          3.571     36.053     3.571
4      3 with sign-off's SDC reading, propagated clocks, OCV          3.571     36.053     3.571
5      4 with sign-off's reference registers                          3.601     36.010     3.601
6      5 without reconvergence pessimism removal                      -25.232   36.010     -25.232
7      5 with output budgets from the late reference arrival          36.010    36.010     51.600
8      5 without derates                                              60.637    97.564     60.637
9      8 with output budgets from the late reference arrival          75.171    97.564     75.171
=====  =============================================================  ========  =========  ==========

Every worst output path is scan_out[7] from u_slice3, and every worst
input path runs from egr_ready to u_result_path.u_skid_buffer.count[1].

Cause
=====

The timers differ only at an output whose delay counts from a reference
pin, and read every input path alike. At scan_out[7] the reference
register's clock pin is reached at::

    sign-off      1710.5404 ^ ...entries[16][62]$_DFFE_PP_/CLK    0.0000 clock reconvergence pessimism
    layout tool   1633.7629 ^ ...entries[16][62]$_DFFE_PP_/CLK   28.8331 clock reconvergence pessimism

OpenSTA takes the late arrival at the reference pin and credits no
pessimism. The layout tool takes the early arrival and credits the
pessimism of the clock path that the reference pin shares with the
launch. The gap is the late-minus-early spread of the reference
register's unshared clock path (76.83 - 28.83 = 48.00 ps), plus 0.16 ps of
delay calculation and 0.03 ps from the choice of reference register, 48.19
ps in all. The +-5% derates of the func constraints give 33.47 ps of the
spread, and the kit Liberty's pin capacitance ranges, which make the early
loads smaller, give 14.53 ps (steps 8 and 9). The 20 nets that both
sessions leave unannotated (full-adder CON pins and tie outputs) are the
same in both and count for nothing.

No setting of the project's makes the gap. The layout tool is the more
pessimistic at such outputs, so its repairs err on the safe side there,
and the ECO's repair was left in it.

Hand-off figures
================

The hand-off SDC resolves each port budget to a number by the layout
tool's slack shift, so it carries that tool's reading of the outputs.
Read by OpenSTA as a chip-level timer would read them, the views of R09
give the following worst func setup slacks at SS.

==============================================================  ========  ===========================
Views                                                           Worst     Path
==============================================================  ========  ===========================
netlist, SS SPEF and func SS SDC of the top                     3.782     scan_out[7] from u_slice3
SS Liberty of the top under the same SDC's port constraints     10.033    scan_out[1]
the same without the SDC's derates                              35.151    egr_ready
==============================================================  ========  ===========================

scan_out[7] is static in func mode. Output hold, which sign-off reads as
145.3 ps and the reference session as 113.9 ps, looks like the mirror
case and was not broken down.
