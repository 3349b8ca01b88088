=================================
R07 Mutant survivors and proofs
=================================

Sign-off's mutants check replaces a mutant when its own proof shows that
no output changes, and leaves one that its proof cannot decide as a
survivor. R06 left slice mutants 9, 90 and 95 and top mutant 99 without a
test. A fresh draw on the current RTL gave the same numbers and texts.
Each section below gives the mutant's effect and the test or proof that
answers it. Sign-off still lists a survivor that only a proof or a bench
of the project's own answers, because its verdict comes from its own
bench and proof.

Mutant 9
========

The mutant is drawn in the slice at irc_pair_reader.sv line 89, as "bit 1
of a constant inverted in 'read_index == 3'd7', in the logic of
u_reader.busy". The reader's busy then ends at word 5 instead of word 7,
so cred_paired falls two cycles before cred_free returns the pair's
credits. In simulation the original fell in cycle 309 with cred_free at
11, and the mutant in cycle 307, with the credits in 309. The reader
takes no new pair any earlier, because the joint load is not ready for
one, so cred_paired is the only output that changes.

The credit stages delay cred_paired and cred_free alike, so an early fall
ends the header decode's hold while it still waits for a credit of the
busy slice, and the arrival clock of every slice runs for those cycles.
The specification now states the bound (section 9.4): cred_paired falls
no earlier than the cycle in which cred_free returns the last pair's
credits, so both bits of cred_free are high whenever it falls.

The check of that bound reads u_slice0's ports. The sign-off bench may not
reach inside the design (its design item failed on such a check, R08), so
it stands in tests/ports/irc_tb_ports.sv, a wrapper that runs the same ten
bench runs (make bench-ports, also in CI). On a copy of the repository
with the mutant's change, the config run failed::

    BENCH FAIL at 1698.820 ns, core cycle 1465: slice 0 cred_paired fell
      with cred_free 00, before the freed pair's credits
    [5029] run config: 144 results checked, 18 errors
    FAIL irc_tb_ports +test=config +seed=10

while the sign-off bench's config run passed on the same copy. On the
RTL all ten runs of make bench-ports pass. Sign-off keeps 9 as a survivor
because its mutants check runs only the sign-off bench.

Mutant 95
=========

The mutant is drawn in the slice at irc_slice.sv line 74, as "bit 0 of a
constant inverted in 'if (rst_q) begin', in the logic of bcast_hold_q".
It makes the registered bcast_hold reset to 1 instead of 0. A fresh
draw on the current RTL gives it the same number and text.

Cause
-----

bcast_hold_q drives only the aligner's bcast_hold. In the first cycle
after rst_q falls, the mutant holds the arrival clock for one cycle, and
from then on it runs one count behind the original's. bcast_valid_q is
cleared by the same reset, so no record arrives in that cycle and nothing
is queued. Every stamp taken later is one count behind as well, and the
age sweep compares only differences of stamps (Farmington-IRC
Specification, section 9.3), so every age is the same in both. Stamps do
not reach the slice's ports or the pair stream, whose headers leave them
out.

Proof
-----

The proof compares the original irc_slice with a copy that differs only
in that reset value. Both copies hold the real aligner and the slice's
port registers. The site buffers, pair reader, joint load, engine and
formatter are cut at their pins. Their outputs are free inputs shared by
both copies, and their inputs are compared, so that the two slices stay
equal by induction over the cycles. The slot headers' clock gates, kit
cells, are read as enables (ENA or SE), and every register starts at
zero, as in sign-off's proof.

The claim is that the ports and the cut pins agree in every cycle. It is
proved with these invariants, which the induction proves as well:

* every register agrees except bcast_hold_q, the arrival clock, the
  stamp bits of the slot headers and the sweep's stamp registers
* a one-bit observer (shifted) is set in the cycle after a reset, cleared
  by the reset, and the original's arrival clock equals the mutant's
  plus shifted
* an observer bit per slot (written) is set when the slot's header loads
  and cleared by a reset and in the cycle after it, and a written slot's
  stamps differ by shifted
* a queued slot, the slot of the record being received and a waiting
  append are written slots, and a live sweep's stamps differ by shifted
* the two bcast_hold_q differ only in the cycle after a reset, when
  shifted is clear and no slot is queued, received, waiting or swept

An SMT solver did not decide the two-copy model with an earlier form of
these invariants (the stamps' plain difference instead of the observers)
in 30 minutes, so the model was reduced as follows. Each of the mutant's
3,309 register bits that the invariants call equal reads the original's
bit, and an assertion that their next-state values agree takes its place.
Starting from equal registers, those assertions holding in every cycle
keep the unreduced copies equal. The 805 bits of the arrival clock, the
header stamps, the sweep stamps and bcast_hold_q keep their own
registers. The reduced model has 303 assertions of the invariants and
the claim, 3,309 next-state assertions and 3,761 latches. Constants
that are x are set to 0 in both copies. They come from enables that
already hold the register.

The model is built by Yosys (read_slang) from the RTL and a miter with
the invariants, with two short scripts for the clock gates and the
reduction, and proved by ABC. The miter, the scripts and the cut
submodules are kept in tests/mutants/m95. The mutant itself is not kept.
Every run draws it from the current rtl/slice/irc_slice.sv by replacing
the one reset line, and stops if the replacement does not change exactly
one line. The proof is run from the repository with::

    make mutant-proofs

which writes the model and its log to build/mutants/m95 and ends with::

    yosys-abc -c "read_aiger m95_shared.aig; strash; print_stats; bmc3 -F 4; ind -F 2"

ABC exits with 0 whatever its verdict, so the target fails unless both
result lines below are in the log. The result (75 s in all) was::

    m95_shared  :  i/o = 1618/    1  lat = 3761  and =  36898  lev = 46
    No output asserted in 4 frames. Resource limit reached (conf limit 0). Time =     0.07 sec
    Networks are equivalent.  Time =    59.05 sec

The second line is the base case in cycles 0 to 3 and the third the
inductive step, so the assertions hold in every cycle. The model has the
same counts as the first one, built outside the repository, but its file
differs, and its inductive step takes 59 s instead of 16 s. The first
model, run again on the same machine, still took 14 s. Two runs in
different build folders gave identical models.

The proof must fail on a copy of the slice whose cred_paired resets to 1
instead of the mutant. This is run with ``make mutant-proofs-selftest``,
which passes only when ABC reports a counterexample (15 s in all)::

    Output 0 of miter "m95_shared" was asserted in frame 1. Time =     0.05 sec
    Networks are UNDECIDED.  Time =     0.34 sec

Before and after
----------------

The results of the attempts are given in the following table.

=============================================  ==========================
Attempt                                        Result
=============================================  ==========================
sign-off's own proof, 8 frames                 undecided, survivor
equivalence checker after reset, cut as above  no answer in 900 s
SMT k-induction, two copies, earlier form      no answer in 30 minutes
ABC, reduced model, invariants above           proved
=============================================  ==========================

The proof covers the cut submodules only through their pins, so it holds
for any behaviour of theirs that depends on their inputs alone, as the
RTL's does. The model ties the two site buffers' read data together,
which loses nothing, because only the joint load reads them and it is
cut as well. All other inputs, test_mode and scan_en among them, are
free.

Mutant 90
=========

Correction (run R17): the script of this proof set the model's x values
to 0 before it made any of them free (setundef -init ran before
setundef -anyseq), so the schedule masks read past step 59, which the
proof below takes as free in each copy, were 0 in both, together with 78
other x bits. With every x value free (tests/mutants/m90/aig.ys now cuts
them first and counts 102), the bounded search and the invariant pass,
but the correspondence step gave no verdict in 50 minutes. With a second
constraint, that no copy's joint load runs past its last step, proved by
PDR together with the first, mutant 90 is proved with every x value free
at both releases (make mutant-proofs-90 in 534 s, runs/r17_mutant_proofs.rst,
section 11); the result lines below are those of the old model.

The mutant is drawn in the slice at irc_joint_load.sv line 112, as
"'pair_index == 3'd0' stuck at 1, in the logic of u_joint_load.state_next".
An idle joint load then starts to fill on any pair word, not only on
word 0. The fresh draw gives it the same number and text.

Cause
-----

The pair reader takes a pair only while pair_ready is high, which the
joint load raises only in IDLE, and then streams words 0 to 7 in order. A
site buffer write can hold a word back but never skips one. The first
word that an idle load sees is therefore word 0, where the original and
the mutant agree, and the load leaves IDLE on it. It returns to IDLE only
after its run, when the reader has finished the pair and waits for
pair_ready again. The joint load alone does differ, on a word other than
0 while idle, but no input of the slice can bring that about.

Proof
-----

The proof compares two copies of the pair path, the pair reader and the
joint load behind it, one with the original joint load and one with the
mutant. Every input of the pair path is free and shared by both copies:
the pair list, headers, write enables and pair words from the aligner and
the site buffers, ld_ready, the configuration, rst and test_mode. The
claim is that every output of the reader and of the joint load agrees in
every cycle, so the proof holds in the slice whatever the aligner, the
site buffers and the engine do. The word registers' clock gates are read
with the behavioural model of the kit cell (a latch), and Yosys's
clk2fflogic makes every clock edge a step, so the gated registers are
modelled exactly. Every register starts at zero, as in sign-off's proof.
The schedule masks read past step 59 give x, which is free in each copy.

The model has two outputs: differ, and outside, which is high when the
original load is idle and sees a word other than 0. ABC first proves that
outside never rises (PDR). Signal correspondence (scorr) then takes that
invariant as a constraint and proves that differ is constant 0. The
constraint removes no reachable state, because the first step proved it
for every one. The mutant is drawn from the current irc_joint_load.sv by
the one replacement, as for mutant 95, and nothing of it is kept. The
miter, the pair path and the Yosys script are kept in tests/mutants/m90.
The proof is run by make mutant-proofs-90, which calls::

    tests/mutants/m90/prove.sh build/mutants/m90 \
      "if (pair_valid && pair_index == 3'd0) begin" "if (pair_valid && 1'b1) begin"

ABC exits with 0 whatever its verdict, so the script looks for the result
lines below and exits with 0 only when all of them are there, with 1 on
a counterexample and with 2 otherwise. The command above, run from the
repository, gave them in 6 minutes 57 s::

    m90  :  i/o =  267/    2  lat = 5038  and =  68131  lev = 51
    No output asserted in 20 frames. Resource limit reached (conf limit 0). Time =    34.38 sec
    Property proved.  Time =     0.44 sec
    m90  :  i/o =  267/    2(c=1)  lat =   44  and =    164  lev = 12
    m90  :  i/o =  267/    1  lat =    0  and =      0  lev =  0
    The network has no latches. Running CEC.
    UNSATISFIABLE  Time =     0.00 sec

The first line is the model, the second a search of the first 10 cycles
for a difference, and the third the invariant. The last four lines are
the equivalence: after scorr only the constraint's logic is left, and
once the constraint is folded in, the output is the constant 0.

The proof must fail on a joint load whose pair_ready resets to 1. This is
the same script with the control's replacement::

    tests/mutants/m90/prove.sh build/mutants/m90-control \
      "pair_ready <= 1'b0;" "pair_ready <= 1'b1;"

which exits with 1 after 9 s on::

    Output 0 of miter "m90" was asserted in frame 1. Time =     0.16 sec

Before and after
----------------

The results of the attempts are given in the following table.

===============================================  ========================
Attempt                                          Result
===============================================  ========================
sign-off's own proof                             undecided, survivor
equivalence checker after reset, pair path       no answer in 600 s
ABC PDR, two copies, no invariant                no answer in 30 minutes
SMT k-induction, invariant assumed, 4 steps      no answer in 10 minutes
ABC, invariant by PDR, correspondence under it   proved
===============================================  ========================

Mutant 99
=========

The mutant is drawn in the top at irc_ldl_engine.sv line 178, in
u_slice4, as "u_slice4.u_engine.start stuck at 1 in 'if (boundary)
begin', in the logic of u_slice4.u_engine.half_context". At a period
boundary without a start, half_context[0] then takes start_ptr instead of
keeping its context. The fresh draw of the top gives it the same number
and text. The slice's draw does not hold it.

Cause
-----

Such a boundary clears busy[0], and only a start sets it again, which
writes half_context[0] in both engines. The two contexts of half 0 differ
only while half 0 is idle, and half 1 takes a differing context only
together with a cleared busy bit. Every use of a context that changes
state is gated by its half's busy bit: the store write-back, the inverse
pivot, the floor flag and the done event. The column, diagonal and
accumulate reads are not, and an idle half's reads of another context
reach the B, L and M pools and the pipelines of the multiplier and the
reciprocal. The microcode generator gives every pooled value a register
that no other value holds in any phase of its lifetime, so a value that an
idle half leaves is never read by a busy half.

Proof
-----

The proof compares the original irc_ldl_engine with the mutant, with the
engine's inputs free and shared and every register at zero. The claim is
that ld_ready, eng_done, eng_result and eng_tag agree in every cycle,
which holds at the top whatever the slice around the engine does. It is
proved together with these invariants by one-step induction, in 123
assertions:

* the control registers, the matrix store, the tags and the floor flags
  agree, the phase is below the interval (168), and while a half is busy
  the microcode word is that of the phase
* a busy half's context agrees
* in every phase, each pool register that holds a live value of a busy
  half's RB agrees, as do the multiplier's and the reciprocal's operand
  stages that carry an operation of it

The phase tables of the last invariant are written at each run by
tests/mutants/m99/gen_live.py from the microcode in
irc_ldl_sched_pkg.sv. The script also checks, for every pool read, that
the last write to the register before it belongs to the same RB, and
stops otherwise.

The multiplier (irc_cmul) and the reciprocal (irc_pivot_recip) are
replaced in both copies by models whose outputs take any value in every
cycle. They are bound only to agree between the copies when both were
given the same operands three cycles earlier (the multiplier, with the
same accumulate operand unless it scales) or six cycles earlier (the
reciprocal). Both are pipelines with no other state and neither is
mutated, so the real pair meets that bound, and the proof holds for them.
The SMT solver did not finish with the real multipliers in both copies.

Correction (run R17): with the Yosys of this machine, the script of this
run tied the free models' outputs to 0 before the proof (opt_clean left
them undriven and setundef -init -zero set them), so the proof as run
here compared engines whose multiplier and reciprocal always gave 0, not
free ones. prove.sh now cuts those outputs to free values first and
counts them, and the proof with truly free models needed one more
invariant, the scale bit of each live multiplier stage (129 assertions in
place of 123). make mutant-proofs-99 proves mutant 99 with it, at
NUM_CMUL = 1 in 7 minutes 59 s and at NUM_CMUL = 2 in the derivative's
tree (runs/r17_mutant_proofs.rst).

The mutant is drawn from the current irc_ldl_engine.sv by the one
replacement (the start test of that block is indented by eight spaces,
the other by six). The miter, the free models and the generator are kept
in tests/mutants/m99. The proof is run by make mutant-proofs-99, which
calls::

    tests/mutants/m99/prove.sh build/mutants/m99 \
      "        if (start) begin" "        if (1'b1) begin"

which runs SymbiYosys (smtbmc with Yices) and exits with 0 only on a
pass. The command above, run from the repository, gave the result below
in 7 minutes 42 s::

    SBY 14:44:21 [m99] summary: engine_0 (smtbmc yices) returned pass for basecase
    SBY 14:44:21 [m99] summary: engine_0 (smtbmc yices) returned pass for induction
    SBY 14:44:21 [m99] summary: successful proof by k-induction.

The proof must fail on an engine whose write-back ignores the busy bit::

    tests/mutants/m99/prove.sh build/mutants/m99-control \
      "busy[word[F_WR_HALF + BASE]]" "1'b1"

It exits with 2 after 3 minutes 53 s. The base case passes, and the
inductive step fails on the claim for eng_result and on the invariant of
the matrix store::

    SBY 14:26:22 [m99] summary: engine_0 (smtbmc yices) returned FAIL for induction
    SBY 14:26:22 [m99] summary:   failed assertion m99_miter._witness_.check_4578 at m99_miter.sv:37.5-37.43
    SBY 14:26:22 [m99] summary:   failed assertion m99_miter._witness_.check_4651 at m99_miter.sv:57.5-57.61
    SBY 14:26:22 [m99] DONE (UNKNOWN, rc=4)

Before and after
----------------

The results of the attempts are given in the following table.

===============================================  ========================
Attempt                                          Result
===============================================  ========================
sign-off's own proof                             undecided, survivor
SMT k-induction, real multipliers                no answer in 50 minutes
ABC PDR, free multiplier and reciprocal          stopped at 3 minutes
SMT k-induction, free multiplier and reciprocal  proved
===============================================  ========================

Before the proof, a random simulation of both engines with the real
multiplier and reciprocal kept every assertion over 200,000 cycles with
idle gaps, in 76,009 of which the half 0 contexts differed. That
testbench was a scratch file and is not kept.
