=================================================
R12 Release 2.0: synthesis and outlines
=================================================

Run
===

The derivative's sources (rtl/ with the release 1.1 patch and
dual/release-2.0.patch, NUM_CMUL = 2 by default) were synthesized with the
release 1.x settings (make dual-synth-slice dual-synth-top), and
flow/floorplan.py derived both outlines from the netlists (make
dual-irc_slice-def, dual-irc_top-def) at commit de1d794.

=================  =======  =========  =========  ======================  =============
Level              Cells    Registers  Area um2   Die (um)                Die area um2
=================  =======  =========  =========  ======================  =============
irc_slice, R01     41,206   10,849     7,910.1    not floorplanned        n/a
irc_slice, 1.x     39,396   10,982     7,650.5    149.958 x 100.710       15,102
irc_slice, 2.0     41,143   10,849     7,920.4    152.658 x 102.330       15,621
irc_top own, 1.1   28,428   n/a        n/a        650.160 x 260.010       169,048
irc_top own, 2.0   28,439   8,517      4,442.6    660.960 x 264.330       174,712
=================  =======  =========  =========  ======================  =============

The first row is the NUM_CMUL = 2 synthesis of R01, on the RTL of that
time. The release 1.1 top's figures are those of R11.

The synthesis log of the slice reads::

    [FLOW-040] 41143 cells, 10849 of them registers, area 7920.4; the clock
    of 1163 ps is met with 6 ps to spare, by an estimate of the layout

Findings
========

The derivative's slice has 1,747 cells (4.4%) more than the release 1.x
slice. R01 priced the second multiplier at 2,355 cells on the RTL of that
time. Since R01 the NUM_CMUL = 1 slice grew by 545 cells while the
NUM_CMUL = 2 slice shrank by 63, with the same register count; the
difference was not traced further. The count lies far under the ceiling
of 82,400.

The slice's start utilization is 53.0% (0.5299), the aspect ratio of its
core 1.502, and the die grows by 2.7 x 1.6 um. The top keeps 5:2
(2.5005) with the slices in two rows of four, channels of 10.07 um between
columns and at the east and west edges and 8.10 um at the north and south
edges, all within the 12 um limit. The top's own cells grew by 11 with
the register file's new constants.

These outlines are the derivative's die area goals (specification,
section 20.8).
