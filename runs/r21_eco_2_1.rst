==============================================
R21 Release 2.1: ECO of both derivative levels
==============================================

Question
========

Can the 2.1 change go onto the routed 2.0 databases as a functional ECO,
every 2.0 cell in place, ports, pins and outlines kept, and pass the
limits of the 2.0 levels?

The stages
==========

eco/layout-2.1.mk synthesizes both 2.1 levels with the 2.0 settings (7 s),
derives each level's patch from the netlist difference against its routed
2.0 netlist (scripts/eco_diff.py) and applies it on the routed 2.0 database
as a scripted stage (flow/scripts/eco_patch.tcl): new cells in free sites,
the new register on a clock leaf and in a scan chain, repair of the
touched nets only, incremental routing, the flow's final report and GDS.
The slice's views are then written again, and the top takes them. Two
changes to the shared scripts were needed: eco_diff.py takes the frozen
table's reason as an option, and eco_patch.tcl skips the scan stitch when
a patch adds no register, as the top's does. On the release 1.1 inputs
both gave byte-identical outputs to the committed versions: the frozen
table, and the patched database, report and chain file of a scratch run.
The 2.0 databases and views were hashed before and after and did not
change.

The first slice ECO was built on the rule of the plan; the mark's clear
condition then changed (R20), and both levels were built again from the
new sources. The figures below are from the second build and the
development sign-off runs at commit 6d0e2b9's sources.

==================================  ==================  ==================  ==================  ==================
Figure                              Slice 2.0           Slice 2.1           Top 2.0             Top 2.1
==================================  ==================  ==================  ==================  ==================
cells removed / goal                \-                  1 / 1               \-                  22 / 22
cells moved / goal                  \-                  0 / 0               \-                  0 / 0
cells added / goal                  \-                  15 / 19             \-                  101 / 122
nets rerouted / goal                \-                  39 / 72             \-                  294 / 308
setup SS / TT / FF (ps)             35.6 / 353.1 /      35.6 / 353.1 /      28.8 / 129.8 /      28.8 / 129.7 /
                                    520.5               520.5               182.4               182.8
hold SS / TT / FF (ps)              29.2 / 19.3 / 8.1   29.2 / 19.3 / 8.1   21.8 / 10.2 / 2.4   21.8 / 10.1 / 2.8
power at the workload (mW)          35.78               35.78               303.26              303.28
==================================  ==================  ==================  ==================  ==================

The slice's patch needed no repair. After the top's patch, hold was -23.6
ps at SS and -12.6 ps at FF on the new read-data cone; repair added 4
buffers. The worst hold of the top is the untouched 2.0 path from
egr_ready to egr_data[55], +2.8 ps at FF in sign-off and +0.1 ps in flat
timing (2.0: +2.4 and +0.3 ps).

Both development sign-off runs passed every check but the record, which
needs a recorded run, and the top's level check, which reads the slice's
verdict. The ECO netlists were proved equal to the 2.1 RTL: the slice
whole in 27 minutes, the top with the slices as boxes compared at their
functional pins, which covers the top's own logic. Both jobs fail on the
routed 2.0 netlists (the top exactly at read-data bit 0; the slice's ends
inconclusive, since the mark has no partner). The scan shift passed on
every chain of both levels, and the four-state run and flat timing of the
2.1 top passed.

Left open
=========

The sign-off command's draw leaves one new control survivor in the slice,
mutant 100 (ld_waiting high in every WAIT cycle), which the sign-off bench
cannot see at the top's ports; make dual-eco-mutant-100 shows that the
hold-rule steps catch it. The top's hold margin at FF stays thin on the
2.0 path. nets_rerouted used 294 of its 308.
