=======================================================
R03 Clock trees, routing and GDS of both levels
=======================================================

Run
===

Both levels were taken from placement through clock tree synthesis,
routing, fill and GDS on the NUM_CMUL = 1 netlists. Slacks are the flow's
final report with the extracted parasitics of each corner.

==========================  ==================  ==================
Figure                      irc_slice           irc_top
==========================  ==================  ==================
die (um)                    149.796 x 100.710   649.296 x 259.740
utilization final           63%                 76% (slices as macros)
core_clk setup SS (ps)      +20.5               +10.2
core_clk hold SS / FF (ps)  +18.9 / +7.3        +22.2 / +9.7
ctl_clk setup, hold FF      n/a                 +311.8, -0.9 (1 endpoint)
link_clk setup, hold FF     n/a                 +750.6, +17.9
global-route overflow       0                   1 track, 1 gcell edge
router DRC markers          0                   0
core_clk insertion SS       288 ps mean         487 ps mean
core_clk skew SS / FF       22.9 / 16.6 ps      29.4 / 20.8 ps
==========================  ==================  ==================

Findings and fixes
==================

Global routing of the slice first stopped with 552 SRAM pins out of
reach, and the abutted banks left two DRC markers. The SRAMs now sit on
the M4 track pitch with 0.48 um between the two banks of a site.

The SRAM clock pins were first joined to the nearest register leaf, whose
25 fF load slowed 112 register clock edges to about 100 ps of slew. Each
SRAM clock pin now gets its own copy of that leaf buffer.

ctl_clk gets a root delay of five delay cells beside its tree's root, so
the ctl-to-core skew at the 129 ctl and 1,185 core crossing registers is
-28.6 ps at SS and -19.5 ps at FF, and hold on those paths costs no
buffer chains.

The egress output registers are held in a 16 um region at the east edge
and clocked from the balanced tree. A short early branch was built and
timed from the pin: the branch alone took about 280 ps, and the egress
arrived at 414 ps against the 371.6 ps that the pin-referenced budget
leaves, so the branch is not used. The sign-off port budgets count from
the mean clock arrival at the port registers, where the egress meets with
+10 ps.

One hold miss of 0.9 ps at FF remains on s_axil_wdata[4] into the
register file, where a placement buffer took no hold padding.
