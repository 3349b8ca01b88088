====================================================
R23 Release 2.2: the age rule, its reviews and runs
====================================================

Question
========

Release 2.1 counts a record's age by the slice's arrival clock, which
stops while bcast_hold is high, so egress back-pressure within the life
of a record that leaves by age returns its credit late and the decode
stalls without hold (review finding D5). The runs answer whether ageing
such a record in the time of its own stream removes those stalls without
giving up any figure of release 2.1 (specification, section 22).

Forms of the rule
=================

The rule went through ten forms in the aligner of a scratch copy of the
2.1 sources, each judged by the twelve sign-off runs of the 2.0 bench on
the 2.2 sources and, once they existed, by the runs of section 22.9. The
forms and what decided each are given in the following table.

====  ===========================================  ==============================================
Form  Rule                                         Result
====  ===========================================  ==============================================
1     every record ages in its stream, with a      skew, drops, remap failed: carriers of one
      site-position row for stranded records       site do not share positions in the bench
2     site row replaced by "both streams stand     drops failed (a 48-record burst no longer
      320 cycles while the site runs on"           fills the buffer); first review: H1 to H11
3, 4  records outside a drain and untouched by a   twelve runs pass; second review: J1 to J12
      hold keep the age of release 2.1
5, 6  two-cycle check; a held record whose         silent_drain: one stall of 45 to 56 cycles
      partner is not due leaves at once            per carrier as the site falls silent
7     stranded row removed, "fast" streams,        stop_age_22 past: four pairs within the
      release 2.1's age as backstop                bound lost in stops of 20,000 cycles (J13)
8     standing rows removed                        the same four pairs lost
9     a due partner is waited for until its        no pair within the bound lost in any run;
      stream is overdue (320 cycles)               stop_age_22 past and ctl fail (below)
10    DRAIN ends after 16 calm intervals; the      the same results; third review K1 to K7
      fast test needs the slice to drain; records
      no hold or drain touched keep 2.1's age
====  ===========================================  ==============================================

The last forms also moved the check into five cycles (slot read, position
formed, streams read, compared, rule applied) and pipelined the rate
update and the standstill check, after the ECO's routed slice showed
setup paths of -440 to -39 ps through them. Each change was run again
through the twelve sign-off runs and every run of section 22.9, with the
same results.

The form 4 figures found by the testbench (one stall per carrier of up to
56 cycles where the section then allowed none) were traced with a debug
copy of the aligner outside the repository, which printed every drop of
slice 0 and every header of its carriers: the partner site stopped right
after a record at the bound, so the next record's partner stream stood
at p - 1 with a lead of 81 to 168 cycles and counted as due. The four
lost pairs of form 7 were traced the same way: in the drain of a stop of
20,000 cycles the site A stream of carrier 1 reached p + 15 at 2,724
unheld cycles while site B came one record late, 153 cycles after it.

Reviews
=======

The section was reviewed three times from the requirements and the
section alone, without the RTL. The first review (form 2)
found the site row's in-bound drops, the uncharged map-change stall, a
fixed drain fraction, a stale or racing partner test and an unrealistic
place-move limit (H1 to H11). The second (form 4) found the fixed lower
limit on the partner's lead, the DRAIN state ended by a stall, the
stranded row's drops of moving carriers, wrong map-change figures and the
missing backstop (J1 to J12). The third (form 9) found that one stall
could end a drain, after which a site falling silent stalled 657 cycles,
that the figures rest on the 91-cycle engine, that untouched records were
dropped by a fraction 32 cycles early at the largest move, and four
smaller faults (K1 to K7); form 10 takes in K1 and K3 and was not reviewed
again. Every finding has a row in doc/design_review.rst, section 6.

Runs on the final form
======================

make dual-age-bench-age (ten runs, seeds 31 to 40) on the final RTL: eight
pass, two fail as listed misses. Lines from the logs:

.. code-block:: text

   FIGURE silent_drain_c3_cause_first_stall_cycles 114
   FIGURE stop_age_22_silent_mid_3000_lag_repaid_cycles_per_rb 43.6
   BENCH FAIL ... stop_age_22_past_mid_3000: ingress lag of 2727 cycles after the stop not repaid, 1483 left at the last record
   BENCH FAIL ... stop_age_22_ctl_early_200: stall of 41 cycles on slice 3 site 0 carrier 11, 0 hold cycles, lag 19, H 0, above the 0 allowed at the mission rate

The figures are those of the specification, section 22.9. Against release
2.1 (make dual-age-bench-age-on-2.1) the silent-site runs fall from
stalls of 1,075 and 578 cycles to one stall per carrier of at most 122
cycles, and no pair within the bound was dropped in 240,704. The runs of a
partner 3,600 cycles late and of the control reset behave as on release
2.1. The twelve sign-off runs and the six hold-rule runs of release 2.1
pass on the 2.2 sources, and make hold-rule-probes makes each of the four
unfailed 2.1 checks fail (specification, section 22.9).

ECO stages
==========

The slice ECO places the patch in free sites of the routed 2.1 slice,
reroutes incrementally and keeps every 2.1 cell in place
(flow/scripts/eco_patch_2.2.tcl). Its figures on the patch of each form
are given in the following table, from the layout tool's estimates
after routing (make dual-age-slice-layout).

==============================  ======  ======  =========  =========  =========  =========
Patch                           Cells   Swept   Setup SS   Hold SS    Hold FF    Rerouted
==============================  ======  ======  =========  =========  =========  =========
form 4, one-cycle check         6,144   389     -439.8     -20.7      -43.5      n/a
form 5, two-cycle check         5,838   389     -245.4     -51.1      -64.1      8,552
form 9, stage-0 tables          6,114   1,023   -105.8     -0.9       -32.2      9,637
form 9, one-hot pick            6,350   1,023   -43.1      -10.8      -14.4      11,726
form 9 (enable flops,           8,363   1,023   -14.6      -38.4      -16.6      12,257
registered pick, standstill)
form 10, final                  8,844   1,023   -40.0      -14.9      -11.8      12,787
==============================  ======  ======  =========  =========  =========  =========

Each step moved a worst path out of the aligner's age check: the header
mux into the position adders, the carrier select's fan-out into the
subtractions, and the standstill compare into the clear of a stream's
valid flag. The clock gates of the first forms put the new stream
registers outside the 2.1 slice's balanced clock tree and gave hold paths
of -46 ps at their inputs, so the final form uses enable flops. The hold
that is left is mostly on 2.1 paths (site buffer write data, joint load
scan inputs) whose clock leaves took the new registers; the ECO keeps the
2.1 nets untouched, so its repair cannot reach them. The top ECO was run
only on an early slice view (VERSION change and the new slice, 166 patch
cells) and again at the end on the views of the form before the last,
in 55 seconds: setup +29.5 ps and hold +2.7 ps in the sign-off command's
timing alone, with the slice view's minimum period 2.2 ps short. On the
same slice ECO the sign-off command's timing gave setup +7.8 ps at SS,
hold -30.7 ps at SS and -11.0 ps at FF (15 and 27 endpoints, the worst the
2.1 scan link from u_engine.phase[6] to phase[5]) and 235 pins over the
slew limit of 0.32 ns at SS. Flat timing fails on the same holds; paths
across the slice boundary pass. The top's equivalence with the 2.2 RTL
passes; two slice proofs ran 67 and 80 minutes with no verdict and were
stopped. Scan shift passes on both final netlists.

Left open
=========

* Records stranded by a map change or a control reset keep release 2.1's
  behaviour (review finding F1): the fix is a mark from the header decode
  on a map write, a change of both levels.
* A partner 3,517 to 3,600 cycles late counts as due, so after a stop the
  decode waits for it in every RB time and the lag of longer stops is not
  repaid within the run (run stop_age_22 past), as in release 2.1.
* A replacing carrier that sits earlier in its RB time than the carrier
  that it replaces stalls the decode at H = 0 by up to the place
  difference less 38 - 2c cycles (run stop_age_22 ctl, 44 to 73 cycles),
  in release 2.1 as well; neither specification gave a figure for it.
* One stall per carrier of up to 364 + 2c - 4n cycles when a partner site
  falls silent near the bound, 122 cycles at most in the runs.
* Form 9 of the rule, the final one, was not reviewed again.
* At this run the slice ECO missed hold and slew, the slice view's
  minimum period failed at the top, the slice equivalence proof had no
  verdict, and no sign-off run of either 2.2 configuration was made. Run
  R24 adds a repair stage on the routed patch, which closes slew, hold and
  the top's minimum period, and makes the first sign-off runs of both
  levels.
* make dual-age-mutant-100 fails: on the 2.2 RTL the released hold-rule
  steps pass with mutant 100, which the no-hold wrapper catches in the
  sign-off draw; the difference is not explained.
* Mutant survivors 1, 29, 96 and 97 of the 2.2 slice draw in this run's
  trials (the rate state) have no better test or proof; the survivors of
  the sign-off run of R24 are given there.
