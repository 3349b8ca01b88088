========================================
R20 Release 2.1: review of the hold rule
========================================

Question
========

Does the rule of specification section 21 lose a record, deadlock or
exceed a stated figure within the skew bound or under egress
back-pressure, and are its figures right?

The reviews
===========

Each review was given the requirements and the specification section
alone, with no RTL, testbench or other section, and worked cases through
the section by hand. Neither ran a simulation.

The first review returned twelve findings (E1 to E12), four of them
serious. One changed the rule: at the end of a drain the mark cleared
while the joint load still sent the last delayed load, and an in-bound
slice at the bound kept only 1.8 cycles of margin (E5). The mark now
clears only once the joint load is idle with no pair unread. The others
changed the text: the hold is evaluated in every stall cycle (E2), the
largest difference that pairs is about 3,548 cycles and not the credit
return of an age drop (E3), the margins rest on the engine's period of 91
cycles (E7), and the D5 case was extended to the link and control resets
(E1).

The revised section was reviewed again (F1 to F6). Its serious findings
were all in cases outside the bound: records that leave by age under a
hold (F1, F2, with the bound of the stall corrected), and several slices
past the bound at once (F3, F4), which mark a slice through the others'
stalls or make in-bound slices stall without hold. None showed a record
lost, a deadlock or a stated figure exceeded with every slice within the
bound, so the rule of E5 stands. Every finding has a row in the design
review, section 5, with its fix and the run that covers it.

What the runs then showed
=========================

Two figures of the reviewed section did not survive the testbench (run
R19): after a long stop the stalls on a slice whose records leave by age
recur in every RB time while the ingress pays its lag back, so the bound
of H + 2c - 38 holds only once the lag is paid and the bound for any stop
is 1,518 + 2c cycles a stall; and the drain after a stop can leave an
in-bound slice in case (c) a stall without hold of up to 1 + 2c cycles.
The section was corrected from the runs and was not reviewed a third
time.
