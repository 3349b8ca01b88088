=============================================
R19 Release 2.1: the hold rule past the bound
=============================================

Question
========

Release 2.0 raises the hold while the decode stalls on a slice that holds
an unread pair, so a stall from skew past the bound freezes every arrival
clock and keeps the slice's own records past the age limit (run R16,
review finding D4). The runs answer whether a slice that marks itself
congested only while its engine cannot take its pairs removes that, and
what it costs under egress back-pressure (specification, section 21).

Analysis runs
=============

The 2.1 patch (eco/release-2.1.patch) was first applied with the rule of
the plan: the mark cleared as soon as no pair was unread. On that RTL the
twelve sign-off runs and the credit wrapper passed, and the 2.0 run
past_bound, still judged by its 2.0 wrapper, gave no hold at all, stalls
of at most 25 cycles and no pair beyond 3,548 cycles formed. The 2.0
wrapper fails it on 19 counts, each a stall that "owes" a hold, which is
the 2.0 rule and expected. A scratch monitor of every slice's mark, outside
the repository, then counted the cycles in which each slice was marked:

==============  ============================  ==========================
Run             Cycles marked, per slice      cred_paired while marked
==============  ============================  ==========================
workload        8,334 to 8,335                as release 2.0
egress          7,345 to 8,023                as release 2.0
backpressure    10,379 to 10,522              as release 2.0
two_carriers    4 or 5                        never
past_bound      0                             \-
others          0 (but stall_counters and     \-
                events, which stop the
                egress)
==============  ============================  ==========================

The first review of the specification section (finding E5) showed that a
pair forming while the last delayed load is sent waits up to 61 cycles
unmarked. The mark now clears only once the joint load is idle with no
pair unread. With that rule the twelve runs and the credit wrapper pass
again, run two_carriers marks each slice for 65 or 66 cycles with no
unread pair, and past_bound marks no slice.

The runs
========

make dual-eco-bench-hold-rule at commit 770fc47 runs the six runs of the
specification, section 21.9, in 50 s, all passing. Its figures are given
in that section. Two checks of the first draft of the wrapper failed and
were found to be wrong against the RTL, not the design:

- stop_age judged each stall without hold against H - 37 + 2c, with H the
  hold seen in the 3,600 cycles before the stall. After a stop of 3,000
  cycles the slice whose records leave by age stalled 97 to 108 cycles in
  every RB time, long after the hold had left that window, because its
  credits come back only at the pace of the age limit and the ingress
  cannot pay its lag back past them. The check is now the bound that the
  RTL gives for any stop, 1,518 + 2c cycles a stall, and the regime is
  stated (section 21.5).
- stop_bound required the ingress to be held through the drain. At the
  end of each case (c) drain, slices 6 and 7 stalled 4 and 2 cycles
  without hold, since the lag falls between a pair's later record and the
  record that needs its slot. The limit is now 1 + 2c cycles (section
  21.3); the run passes with a margin of 1 cycle.

make dual-eco-bench-hold-rule-selftest (46 s) forces each bad input and
expects the failure of its own check::

    irc_tb_hold_rule fails with ... +past_part=steps ... +mark_force=high, as it should
    irc_tb_hold_rule fails with ... +past_part=sweep ... +mark_force=high, as it should
    irc_tb_hold_rule fails with +test=silent_window +seed=14 +mark_force=high, as it should
    irc_tb_hold_rule fails with +test=stop_bound +seed=18 +stop_part=short +mark_force=low, as it should
    irc_tb_hold_rule fails with ... +limit_cut=20, as it should
    irc_tb_hold_rule fails with +test=stop_age +seed=17 +stop_part=c +limit_cut=1433, as it should
    irc_tb_hold_rule fails with +test=stop_bound +seed=18 +stop_part=short +limit_cut=2, as it should
    irc_tb_hold_rule fails with ... +hold_read_extra=1, as it should

Not checked
===========

The stall limits of the column partner and of stranded records met no
stall and were not seen to fail, nor were the check that no stall falls
outside the pushed slice and its partner and the expected drop counts of
silent and stranded records. No run combines a link or control reset
with an egress stop; section 21.5 treats them as a map change. The
simulator's thread count is not pinned in these runs.
