================================================
R16 Release 2.0: pair differences past the bound
================================================

Question
========

Review finding D4: past the 4 us bound, with both carriers of a slice back
to back at site A (case (c) of the specification, section 20.4), the
decode runs out of that slice's credits and holds the broadcast for all
eight slices. The run answers how long such a hold and stall last, what
the other slices see, and whether INGRESS_HOLD counts it.

Analysis
========

From the derivative's RTL (build/dual/src/rtl): the decode stalls when
the head record's slice and site has no credit, and registers
hold <= stalled & cred_paired[head_slice]; the slices stop their arrival
clocks (stamp_now) while bcast_hold is high. One ingress FIFO serves all
slices, so a stall stops every slice's records. The second carrier's site
A record needs the credit that its carrier took 16 RB times (3,600.8
cycles) earlier, which comes back when the earlier pair is read, D + 91 +
2c cycles after its site A record, since that pair waits for the joint
load behind the first carrier's pair. The record waited for has its
partner queued, so the pair read ends the stall, not an age drop. The
stall starts at D = 3,510 - 2c and lasts at most 38 + 2c cycles (44 in
column 3) while the pair still forms, up to about 3,548 cycles. cred_paired
and the awaited credit reach the decode in the same cycle, so the hold
covers the stall less its last cycle.

A scratch testbench outside the repository (a copy of the derivative's
bench, 40 RBs a case, slice 3 pushed, the others at the bound) measured:

==========================  ======  =======  ==========  ============  ==========================
Pair difference at ingress  Stalls  Longest  Stall       INGRESS_HOLD  Oldest in-bound age at
                                             cycles                    pairing (limit 3,520)
==========================  ======  =======  ==========  ============  ==========================
3,493 to 3,512              0       0        0           0             3,445
3,515 to 3,536              24      23       535         511           3,445
3,531 to 3,543              24      31       702         678           3,449
3,562 to 3,620, 4,000,      0       0        0           0             3,454
8,000, no partner
==========================  ======  =======  ==========  ============  ==========================

The same scratch bench, with one slice's partner site silent and other
slices inside the window at once, saw stalls without hold of up to 126
cycles and pairs of slice 0 within the bound paired at ages up to 3,489
cycles. No such pair was dropped. This combined case is listed in the
interface specification, section 7.5, as not bounded by the credit timing.

The run
=======

The derivative's bench gained +test=past_bound (dual/release-2.0.patch),
which is not one of the sign-off bench's twelve runs, and
tests/dual/irc_tb_past_bound.sv, a wrapper around the credit checks that
reads the hold at all eight slices' bcast_hold ports, every stall at the
decode (slice, site, carrier and length) and INGRESS_HOLD over the
register port at each read. Every slice sends both carriers back to back;
the slices that are not pushed run at a pair difference of 3,432 cycles.
Each slice in turn is pushed to 3,504, 3,512, 3,520, 3,536, 3,600 and
5,000 cycles and returned within the bound: first in steps that each start
from empty buffers (24 RBs a step, the 5,000 step running on into 24 RBs
within the bound), then in one stream (6 RBs a step, then 24 RBs within
the bound). The checks are the figures of the interface specification,
section 7.5: a stall of at most 38 + 2c cycles, a hold of at most 37 + 2c
cycles, the hold cycles equal to the sum of stall - 1, INGRESS_HOLD equal
to the hold cycles seen at the ports, no drop of a slice that is not
pushed, all records dropped past 3,548 cycles (every site A record by
age), a watchdog on records and results, and the bench's scoreboard on
every result.

make dual-bench-past-bound at commit cc5d932 (seed 13, 34 s) printed::

    [810233] past_bound: 373 holds, longest 67 cycles, 472 stalls, longest 654 cycles, hold limit cut by 0
    [810235] run past_bound: 28221 results checked, 1593 errors
    BENCH FAIL (1593 errors)
    FIGURE past_bound_ingress_hold 9186
    FIGURE past_bound_hold_cycles 9186
    FIGURE past_bound_longest_hold_cycles 67
    FIGURE past_bound_longest_stall_cycles 654
    FIGURE past_bound_beyond_pairs_paired 96
    FIGURE past_bound_widest_pair_within_bound_cycles 4034
    FIGURE past_bound_hold_margin_cycles -47

The steps alone (+past_part=steps) pass: longest hold 24 and stall 25
cycles against 43 and 44 in column 3, INGRESS_HOLD 1,573 equal to the
1,573 hold cycles at the ports, 82 stalls, no drop of a slice that is not
pushed, no pair formed past 3,548 cycles, every result correct. All 1,593
errors of the full run lie in the stream. make
dual-bench-past-bound-selftest (81 s) runs the steps, then fails them with
the hold limit one cycle below their tightest hold and with INGRESS_HOLD
expected one higher::

    BENCH FAIL at 153980.720 ns, core cycle 132742: slice 0: bcast_hold high for 20 cycles, above the 19 allowed with slice 1 pushed
    irc_tb_past_bound fails with +hold_limit_cut=20, as it should
    BENCH FAIL at 1796.360 ns, core cycle 1549: INGRESS_HOLD reads 0 at cycle 1547, expected 1 from the hold at slice 0
    irc_tb_past_bound fails with +hold_read_extra=1, as it should

The twelve runs of make dual-bench-credits pass with the new wrapper
event and give logs equal to those before the change.

Diagnosis
=========

In the stream, the pushed slice's own holds stop its arrival clock while
its records of the later steps are out. Its records 3,600 cycles apart
still pair (96 of 96), and the site A records of the 5,000 step wait for
their age drop longer by every held cycle since they arrived. Their
credits then come back up to 654 cycles after they are needed, and the
decode stalls on that slice without hold. The ingress falls behind, the
sources' records of other slices reach it up to 4,034 cycles apart, and
those slices stall too (holds up to 47 cycles). No record of a slice that
was not pushed was dropped, nothing deadlocked and every result was
correct, but the stall is bounded only by the held cycles in the life of
the oldest record, which the credit timing does not bound, and the stall
cycles without hold are not counted in INGRESS_HOLD.

The cause is that one arrival clock serves a slice's records whatever
their partner: the hold that keeps records from ageing while the ingress
is held by back-pressure also keeps records whose partner is far past the
bound. A fix must tell these apart, for example by raising the hold only
while the stalled slice's joint load waits for the engine, or by bounding
the held cycles that any record may take; each changes the protection
that the hold gives under egress back-pressure (specification, section
9.3) and needs its own analysis and runs. Release 2.0 keeps the RTL of
its freeze, states the behaviour (interface specification, section 7.5;
specification, sections 20.5 and 20.7), and lists the failing run as open
in signoff/pending, review row D4 and the README.
