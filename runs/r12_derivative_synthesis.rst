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
NUM_CMUL = 2 slice shrank by 63, with the same register count. The count
lies far under the ceiling of 82,400.

The slice's start utilization is 53.0% (0.5299), the aspect ratio of its
core 1.502, and the die grows by 2.7 x 1.6 um. The top keeps 5:2
(2.5005) with the slices in two rows of four, channels of 10.07 um between
columns and at the east and west edges and 8.10 um at the north and south
edges, all within the 12 um limit. The top's own cells grew by 11 with
the register file's new constants.

These outlines are the derivative's die area goals (specification,
section 20.8).

Register count by unit
======================

The NUM_CMUL = 2 slice has 133 registers fewer than the NUM_CMUL = 1
slice (10,849 against 10,982). The registers of both synthesized netlists
(build/irc_slice/synth/irc_slice.v and build/dual/irc_slice/synth/irc_slice.v)
were counted by instance name, with bit indices taken out. Every register
outside u_engine is the same in both. Inside it the differences are the
following.

===========================================  ===========  ===========  ==========
Registers                                    NUM_CMUL 1   NUM_CMUL 2   Difference
===========================================  ===========  ===========  ==========
L pool (l_pool, 32 bits a register)          672 (21)     480 (15)     -192
B pool (b_pool, 32 bits a register)          544 (17)     352 (11)     -192
M pool (m_pool)                              38 (2)       19 (1)       -19
microcode word (word)                        59           92           +33
multipliers (g_cmul[0] and g_cmul[1])        237          474          +237
all of u_engine                              3,811        3,678        -133
===========================================  ===========  ===========  ==========

The second multiplier adds its 237 pipeline registers. The microcode
word is 126 bits wide in both, and synthesis keeps only its bits that are
not constant over the schedule: at NUM_CMUL = 1 the 33 bits of the second
multiplier's issue, accumulate and write-back fields are constant, at
NUM_CMUL = 2 they are not. The pools shrink more than that. The schedule of
NUM_CMUL = 2 runs in an interval of 91 cycles in place of 168, so every
pooled value lives for fewer cycles, and the microcode generator's
allocation needs 15 L registers in place of 21, 11 B registers in place
of 17 and one M register in place of two (cmul_l_regs, cmul_b_regs and
cmul_m_regs in irc_ldl_sched_pkg.sv). The pools give back 403 registers,
the multiplier and the word take 270, and the slice ends 133 registers
lower.
