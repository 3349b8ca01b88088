===================================================
R17 Release 2.0: top mutant 99 with two multipliers
===================================================

1 Proof
=======

The proof of R07 (section Mutant 99) compares
the original irc_ldl_engine with the mutant whose start test in the
boundary block ("        if (start) begin") is stuck at 1. Both engines
start from all-zero registers with shared free inputs, and one-step
induction proves that ld_ready, eng_done, eng_result and eng_tag agree,
together with the invariants of R07. The multipliers and the reciprocal
are replaced in both copies by models with free outputs, bound only to
agree for equal operands.

One set of files in tests/mutants/m99 now serves both multiplier counts.
prove.sh takes the count as an optional fourth argument (1 if not
given), so the call of make mutant-proofs-99 is unchanged. gen_live.py
takes the count as its third argument and reads the interval, the pool
sizes, the L register bases and the table UCODE_n of that count. It
writes the count into the generated package, and the miter builds both
engines with it and binds every multiplier g_cmul[u] of both copies. The
phase tables of the multipliers gain a multiplier index.

The generator keeps its checks and adds four. The engine's ucode() must
read UCODE_n modulo the interval, each multiplier must write only its own
L registers, the accumulate read of every issue that is not a scaling
must name the issue's own half, and every pivot write must take a
reciprocal of its own RB. For NUM_CMUL = 1 the tables are the same as
before, value for value. The generator also passes its checks for
NUM_CMUL = 3.

2 Free models held at zero
==========================

With the installed Yosys (0.69), opt_clean in the proof's script ties the
undriven outputs of cmul_free.sv and recip_free.sv to x, and the
following setundef -init -zero then turns them into 0. On the committed
files for NUM_CMUL = 1 the prepared model holds no $anyseq cell, and every
free output is connected to a zero constant, for example::

    connect \u_gold.g_cmul[0].u_cmul.result_free 0
    connect \u_gold.u_recip.mant_free 16'0000000000000000

The committed script therefore compares the engines with a multiplier
and a reciprocal that always give 0, not with free ones. R07 does not give
the Yosys version of its run, so whether its pass had free models is not
known.

prove.sh now cuts the free outputs to $anyseq (cutpoint) right after
flatten, before opt_clean can reach them. The script stops unless it
finds 2 x (2 x NUM_CMUL + 4) free outputs and as many $anyseq cells. The
prepared models hold 10 (NUM_CMUL = 1) and 14 (NUM_CMUL = 2) $anyseq
cells, as valid_free is not read by the engine.

3 Change to the invariants
==========================

With free outputs the inductive step failed for both counts, at the
write-back of a scaling: phase 113 of the issue at 110 for NUM_CMUL = 1,
and phase 54 of multiplier 0's issue at 51 for NUM_CMUL = 2. In the
counterexample both copies hold the same operand stage issue_3, but its
scale bit is 0 where the microcode issued a scaling. The accumulate
operands acc_1 differ, which the tables allow after a scaling, so the
result is not bound and the store write-back differs. The failures were
the invariant of the matrix store and, for NUM_CMUL = 1, the claim on
eng_result.

The generator now also writes LIVE_SCALE, the scale flag of each issue
stage that holds an operation of a busy half's RB, and the miter asserts
that the scale bit of each such stage equals it. No other invariant
changed. The models hold the following numbers of properties.

========  ==========  ===========  =========================
NUM_CMUL  Assertions  Assumptions  Note
========  ==========  ===========  =========================
1         129         5            123 in R07, plus 6 scale
2         117         7            two multipliers
========  ==========  ===========  =========================

4 Runs
======

The runs below were made on this machine with at most four solver
processes at a time. The proofs at NUM_CMUL = 2 ran in a tree that holds
the derivative's RTL (build/dual/src/rtl after make dual-source), as
dual-mutant-proofs does. The derivative differs from release 1.x only in
irc_slice.sv (NUM_CMUL = 2), and the control text
"busy[word[F_WR_HALF + BASE]]" occurs exactly once in its engine.

==================================================  ========  ===================  ============
Command                                             NUM_CMUL  Result               Wall time
==================================================  ========  ===================  ============
make mutant-proofs-99                               1         proved               7 min 59 s
prove.sh, control                                   1         fails, exit 2        3 min 27 s
prove.sh, mutant 99                                 2         proved               4 min 40 s
prove.sh, control                                   2         fails, exit 2        13 s
make dual-mutant-proofs (m95, m90, m99)             2         all three proved     12 min 37 s
==================================================  ========  ===================  ============

The proof at NUM_CMUL = 1, by make mutant-proofs-99::

    SBY  3:34:03 [m99] summary: engine_0 (smtbmc yices) returned pass for basecase
    SBY  3:34:03 [m99] summary: engine_0 (smtbmc yices) returned pass for induction
    SBY  3:34:03 [m99] summary: successful proof by k-induction.
    SBY  3:34:03 [m99] DONE (PASS, rc=0)

The proof at NUM_CMUL = 2, the last step of make dual-mutant-proofs (5 min
2 s of its 12 min 37 s), which writes build/dual/mutants/m99/prove.log::

    SBY  3:48:36 [m99] summary: engine_0 (smtbmc yices) returned pass for basecase
    SBY  3:48:36 [m99] summary: engine_0 (smtbmc yices) returned pass for induction
    SBY  3:48:36 [m99] summary: successful proof by k-induction.
    SBY  3:48:36 [m99] DONE (PASS, rc=0)

The control at NUM_CMUL = 2 replaces "busy[word[F_WR_HALF + BASE]]" by
"1'b1", so that both multipliers write back for an idle half::

    tests/mutants/m99/prove.sh OUT "busy[word[F_WR_HALF + BASE]]" "1'b1" 2

Its base case passes, and the inductive step fails on the claim for
eng_result and on the invariant of the matrix store, as for NUM_CMUL = 1::

    SBY  3:50:33 [m99] summary: engine_0 (smtbmc yices) returned pass for basecase
    SBY  3:50:33 [m99] summary: engine_0 (smtbmc yices) returned FAIL for induction
    SBY  3:50:33 [m99] summary:   failed assertion m99_miter._witness_.check_4889 at m99_miter.sv:41.5-41.43
    SBY  3:50:33 [m99] summary:   failed assertion m99_miter._witness_.check_4962 at m99_miter.sv:61.5-61.61
    SBY  3:50:33 [m99] DONE (UNKNOWN, rc=4)

The control at NUM_CMUL = 1 failed on the same two lines (check_4578 and
check_4651).

5 Make
======

The target dual-mutant-proofs now runs the proof of mutant 99 after
those of mutants 95 and 90, from the same tree, with NUM_CMUL = 2
(DUAL_NUM_CMUL). It first checks that the tree's irc_slice.sv sets that
count. It fails unless build/dual/mutants/m99/prove.log holds
"successful proof by k-induction" and the line of prove.sh for a proof
with NUM_CMUL = 2. The target mutant-proofs-99 of the Makefile is
unchanged.

6 Not checked
=============

Sign-off's own mutant check was not rerun. The proof covers the engine
alone, as in R07. R07's control and proof at NUM_CMUL = 1 were not rerun
with the committed script, whose free outputs are held at 0 (section 2).
