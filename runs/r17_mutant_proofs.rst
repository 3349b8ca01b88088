====================================================================
R17 Mutant proofs with free values, and mutant 99 at two multipliers
====================================================================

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


The same check was made on the proofs of slice mutants 95 and 90: an
input, box, undriven net or x value that R07 treats as free but that the
script makes constant. Each script's Yosys steps were run again with
counts and dumps in between (Yosys 0.69+post).

7 Slice mutant 95
=================

7.1 Prepared model
------------------

The steps of tests/mutants/m95/prove.sh up to write_aiger were run in
build/mutants/m95-audit, with check, select -count and write_rtlil added
between them. The following table gives the counts.

=====================================================  ==========================
Item                                                   Count
=====================================================  ==========================
box pins tied to the miter's box_* inputs (read.ys)    200 connections, 0 undriven
check after read.ys, at the start of aig.ys, before    0 problems each
the last setundef
kit clock gates read as enables                        128 gates, 128 flip-flops
flip-flop cells on core_clk after that                 273 of 273
mutant bits shared / kept / without partner            3,309 / 805 / 0
$anyseq, $anyconst, $anyinit, ICG cells in aig.ys      0
x bits set to 0 by ``setundef -zero -init``            89
x bits set to 0 by ``setundef -zero`` (after miter)    480
AIG inputs                                             1,618 (every bit of the 47
                                                       input ports)
AIG latches                                            3,761
=====================================================  ==========================

The cut submodules' outputs are the miter's inputs, and all of them,
test_mode and scan_en among them, are inputs of the AIG (checked in the
map of write_aiger). No net is undriven, so no free signal is made
constant. The AIG built here is identical (md5) to the one of the last
derivative run in build/dual/mutants/m95.

The 89 x bits of the first setundef are in the aligner (lines 74 to 78,
130 to 144 and the array reads at 269, 289, 396, 411, 424, 430, 475 and
476) and in the miter's written register. They are data of branches in
which the register is not enabled, or reads of arrays whose index cannot
leave the array.

The second ``setundef -zero`` applies to 480 single-bit x constants, all
on the A input of $_MUX_ cells in the memory write-mux chains
($memory...$wrmux). They are made by ``opt -fast`` after the miter, which
turns the hold path of a register's feedback mux into an enable and sets
that mux input to x. dffunmap then holds the register whenever that input
would be selected.

7.2 All x values free
---------------------

To check that the two setundef passes carry no part of the proof, both
were replaced by ``setundef -anyseq`` (``-zero -init`` kept for the init
values) and the ABC command of the script was run on that model::

    m95_anyseq  :  i/o = 2356/    1  lat = 4803  and =  49394  lev = 47
    No output asserted in 4 frames. Resource limit reached (conf limit 0). Time =     0.21 sec
    Networks are equivalent.  Time =    27.54 sec

The proof holds with every x free, so mutant 95 has no weakness of this
kind and its scripts were left unchanged.

8 Slice mutant 90
=================

8.1 Prepared model
------------------

The read of tests/mutants/m90/prove.sh and the steps of aig.ys were run
in build/mutants/m90-audit with the same additions. The following table
gives the counts with the script as it was.

=====================================================  ==========================
Item                                                   Count
=====================================================  ==========================
check after flatten, after opt_clean, at the end       0 problems each
$anyseq, $anyconst, $anyinit after clk2fflogic         0
x bits before ``setundef -init -zero``                 102
$anyseq bits left by the later ``setundef -anyseq``    24
AIG inputs                                             267 (243 port bits + 24)
=====================================================  ==========================

Every input of the pair path is a port of the miter and an input of the
AIG (243 bits), as the record says. The kit clock gates are read as
latches, so there is no box.

The record states that the schedule masks read past step 59 give x,
which is free in each copy. In the model they are 0. ``setundef -init``
also replaces every x constant in the design, and it runs before the only
``setundef -anyseq``. The 102 x bits that it sets to 0 are the following.

===============================================  ======
Source                                           Bits
===============================================  ======
schedule mask ROMs, steps 60 to 63 (6 ROMs)      24
kit clock gate latch models (9 per copy)         18
joint load procedures (22 per copy)              44
pair reader procedures (8 per copy)              16
===============================================  ======

The 24 bits that stay free come from the fill of the shifters that
techmap makes for indexed part-selects. The masks are read past step 59
only in the cycle after a run, when running is low and masks them, so
the verdict is not expected to change. The model is still narrower than
the record claims.

8.2 Fix
-------

In tests/mutants/m90/aig.ys, ``setundef -anyseq`` now runs right after
clk2fflogic and before ``setundef -init -zero``, followed by
``select -assert-count 102 t:$anyseq``, so the script stops if the x
values are not all cut. The model then has 451 inputs (243 port bits and
208 $anyseq bits), 5,038 latches and 68,527 AND nodes, against 267,
5,038 and 68,131 before.

9 Runs of the slice proofs
==========================

The proofs were run with the fixed m90 script, at most four ABC runs at
a time. The runs are listed in the following table.

==============================================  ============  ==============================
Run                                             Wall time     Result
==============================================  ============  ==============================
``make mutant-proofs`` (m95, release 1.x)       76 s          proved, as in the record
m95 in ``make dual-mutant-proofs`` (2.0)        70 s          proved, same AIG as 1.x
``make mutant-proofs-90`` (release 1.x)         53 min        stopped, no verdict
m90 in ``make dual-mutant-proofs`` (2.0)        52 min        stopped, no verdict
m99 in ``make dual-mutant-proofs``              --            not run, the target stops at m90
m90, all 102 x bits free (audit copy)           63 min        stopped, no verdict
m90, only the 24 mask bits free (audit copy)    28 min        stopped, no verdict
==============================================  ============  ==============================

The four m90 models of the fixed script are one AIG (same md5 for 1.x,
2.0 and the audit copy). Their first two steps pass::

    m90  :  i/o =  451/    2  lat = 5038  and =  68527  lev = 51
    No output asserted in 20 frames. Resource limit reached (conf limit 0). Time =   246.43 sec
    Property proved.  Time =     0.51 sec

The bounded search takes 246 s instead of 34 s. The third step, signal
correspondence under the invariant, gave no result. It took about 6
minutes on the old model. In these runs it was still busy after 27 to
59 minutes, when each run was stopped by a kill of its ABC process, and
both make targets ended with status 2. Freeing the 24 mask
bits alone is enough to keep it from closing in 27 minutes. The likely
cause is that the inductive step of the correspondence also covers
unreachable states in which running is high at steps 60 to 63, and there
the two copies agree only if both masks read the same constant. In
reachable states the masks past step 59 are read only with running low.
This explanation was not checked further.

Mutant 90 is therefore not proved under the assumptions that the record
states. The fixed script stays in the working tree, and the record's
result lines (267 inputs, 6 min 57 s) describe the old model. Two
untried ways out are an invariant "running implies step below 60" proved
by PDR along with the present one, or a record that states that the
masks read 0 past step 59.


10 The targets after the change
===============================

make dual-mutant-proofs now runs the proofs of mutants 95 and 99 before
that of mutant 90, and stops the latter after M90_TIMEOUT (20 minutes).
Its run in the development build at commit b68b87f took 28 minutes 31 s
and ended with status 2::

    prove.sh: mutant 99 proved equivalent with NUM_CMUL = 2
    Property proved.  Time =     0.56 sec
    mutant 90: no proof within 20m

Mutant 95 was proved (its log holds "No output asserted in 4 frames" and
"Networks are equivalent"), mutant 99 was proved, and mutant 90 passed
its bounded search and its invariant but reached no verdict on the
correspondence. make mutant-proofs-90 of release 1.x stops the same way.

11 Mutant 90 with every x value free
====================================

The correspondence step of mutant 90 was then given one more proved
constraint, and the proof closed with every x value free.

11.1 Design
-----------

Mutant 90 sticks the test ``pair_index == 3'd0`` at 1 in the IDLE branch of
``state_next`` in irc_joint_load.sv (line 112). The proof compares two copies
of the pair path (pair reader and joint load, original and mutant) with free,
shared inputs and every register at zero. The claim is still that every
output of the reader and of the joint load agrees in every cycle.

In the joint load, one 6-bit step counter runs the load. The schedule masks
(TERM_STEPS, SCALE_STEPS, EMIT_STEPS) have 60 bits (steps 0 to 59, LAST_STEP
= 59), so a read at steps 60 to 63 gives x. The committed aig.ys cuts all 102
x bits of the model to ``$anyseq`` before the registers are set to zero, so
these reads are free and independent in the two copies.

11.2 Change
-----------

Before this change the bounded search and the PDR invariant passed, but
signal correspondence gave no verdict in 50 minutes. Its inductive step also
covers states in which ``running`` is high and the step counter is past 59.
There, the term, scale and emit strobes of the two copies read different free
bits, so the correspondence cannot close.

The miter's constraint output ``outside`` now also rises when either copy's
joint load runs past its last step. It is the OR of the following conditions.

==================  =====================================================
Term                Condition
==================  =====================================================
idle_not_first      original load in IDLE sees pair_valid with
                    pair_index other than 0 (unchanged)
past_last[copy]     ``running && step > LAST_STEP`` in the joint load of
                    copy 0 or copy 1
==================  =====================================================

The bound is read from the joint load's own LAST_STEP parameter, so it
follows the RTL. As before, ABC proves by PDR that ``outside`` never rises
from the zero reset state, and scorr then uses it as a constraint (``-N 1``).
Because PDR proves the constraint over every reachable state, it takes none
of them out of the claim. aig.ys and the x count it asserts (102) are
unchanged, and no x value is held at 0.

The bound holds for the following reasons. RUN is entered only from WAIT,
and ``step`` is cleared in every cycle in which the state is not RUN, so a
run starts at step 0. In RUN the counter increments once a cycle. At step
LAST_STEP ``state_next`` is IDLE, so the counter reaches 60 only in the
cycle after the run, with the state already IDLE, and it is cleared again in
the next cycle. A reset sets the state to IDLE. The mutation changes only
the exit from IDLE (to FILL), so the same argument holds in the mutant copy.

The files changed are the following.

======================================  =============================================
File                                    Change
======================================  =============================================
tests/mutants/m90/m90_miter.sv          ``outside`` extended by past_last[0] and
                                        past_last[1]
tests/mutants/m90/prove.sh              comment of the PDR step only
======================================  =============================================

11.3 Runs
---------

The proofs were run with::

    make mutant-proofs-90
    make dual-mutant-proofs

The release 1.x run (M90_TIMEOUT = 20 minutes) gave these result lines::

    m90  :  i/o =  451/    2  lat = 5038  and =  68537  lev = 51
    No output asserted in 20 frames. Resource limit reached (conf limit 0). Time =   185.08 sec
    Property proved.  Time =     0.40 sec
    m90  :  i/o =  451/    2(c=1)  lat =   60  and =    230  lev = 15
    m90  :  i/o =  451/    1  lat =    0  and =      0  lev =  0
    The network has no latches. Running CEC.
    UNSATISFIABLE  Time =     0.00 sec
    prove.sh: mutant 90 proved equivalent

The model has 451 inputs (243 port bits and 208 ``$anyseq`` bits), 10 AND
nodes more than the model of run R17 (68,527). After scorr only the
constraint's logic is left, and once it is folded in, the output is the
constant 0. A separate run of the correspondence step alone on the same
model took 5 min 41 s.

The wall times are given in the following table. The runs overlapped, with
at most three solver processes at a time.

==============================================  ===========  =========================
Run                                             Wall time    Result
==============================================  ===========  =========================
``make mutant-proofs-90`` (release 1.x)         534 s        proved, status 0
``make dual-mutant-proofs`` (release 2.0)       882 s        all three proved, status 0
==============================================  ===========  =========================

The release 2.0 run proved mutant 95 ("Networks are equivalent"), mutant 99
("mutant 99 proved equivalent with NUM_CMUL = 2") and then mutant 90. Its
m90 model is the same AIG as that of release 1.x (same md5), because the
derivative leaves irc_joint_load.sv and irc_pair_reader.sv unchanged. Its
result lines are the same apart from the times::

    No output asserted in 20 frames. Resource limit reached (conf limit 0). Time =   181.24 sec
    Property proved.  Time =     0.39 sec
    UNSATISFIABLE  Time =     0.00 sec
    prove.sh: mutant 90 proved equivalent

11.4 Controls
-------------

The script must fail on mutants that do change an output. Two were run with
the same prove.sh, one early and one late in a load.

The first control is R07's joint load whose pair_ready resets to 1::

    tests/mutants/m90/prove.sh build/mutants/m90-control \
      "pair_ready <= 1'b0;" "pair_ready <= 1'b1;"

It exits with status 1 after 7 s on::

    Output 0 of miter "m90" was asserted in frame 1. Time =     0.14 sec
    prove.sh: counterexample

The second control raises ld_last one entry early, which no bounded search
of 10 cycles can reach::

    tests/mutants/m90/prove.sh build/mutants/m90-control-late \
      "ld_last  <= emit && entry == 6'(LAST_ENTRY);" \
      "ld_last  <= emit && entry == 6'(LAST_ENTRY - 1);"

The bounded search and the PDR invariant pass, and the correspondence step
under the constraint finds a difference. The script exits with status 2
after 562 s on::

    No output asserted in 20 frames. Resource limit reached (conf limit 0). Time =   204.66 sec
    Property proved.  Time =     0.54 sec
    m90  :  i/o =  451/    2(c=1)  lat =   76  and =    353  lev = 19
    m90  :  i/o =  451/    1  lat =   77  and =    355  lev = 19
    Output 0 of miter "m90" was asserted in frame 143. Time =     0.17 sec
    Networks are NOT EQUIVALENT.  Time =     3.40 sec

Neither control is reported equivalent. Note that prove.sh looks for a
counterexample only in the bounded search, so a difference found by the
last step gives status 2 (no verdict) rather than 1.

