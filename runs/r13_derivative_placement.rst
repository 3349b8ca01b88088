=============================================
R13 Release 2.0: placement timing
=============================================

Run
===

Both derivative levels were placed with the release 1.x flow and settings
(make dual-irc_slice-def, dual-irc_top-def) at commit de1d794, with scan
flops, clock gates, 5% OCV and the specification's uncertainty in, clocks
ideal, and reported by make dual-irc_slice-report and dual-irc_top-report
(REPORT_STAGE=3_place). Slacks are in ps.

=============  ========  =============  ===========  ============  ==========
Level          Setup SS  Hold SS / FF   Utilization  Worst path    Congestion
=============  ========  =============  ===========  ============  ==========
irc_slice 2.0  +19.2     +20.5 / +5.2   60%          reciprocal    clean
irc_top 2.0    -154.3    +34.6 / +14.8  n/a          scan_out[7]   clean
=============  ========  =============  ===========  ============  ==========

Findings
========

The slice is placed within the period, its worst path in the pivot
reciprocal (u_engine.u_recip). The worst path of the floorplan stage's
repair ran through the second multiplier (u_engine.g_cmul[1], -18.2 ps),
and placement met it. The placer put the
second multiplier's registers beside the first multiplier's and the matrix
store's, at register centroids (109, 79), (129, 31) and (86, 28) um.

The top's only misses are five scan_out ports in functional mode, the
paths from a slice's last scan flop through the channel to the south pins
under the 581 ps output budget. With ideal clocks the placed top counts
the slice's own clock insertion (282 ps in its view) but not the insertion
at the reference register, so these paths read about 250 ps worse than
after the tree. The release 1.x top read -86.3 ps at scan_out[7] on the
same report. After the tree and routing the layout tool read -28.4 ps at
scan_out[7] and -10.2 ps at scan_out[6] (R14), and sign-off met both. No
RTL change was made for placement timing.
