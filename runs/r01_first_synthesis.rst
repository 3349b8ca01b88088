=========================================
R01 First synthesis and the NUM_CMUL rule
=========================================

Run
===

The whole irc_slice RTL at commit 34c91ef was synthesized at the slow
corner (SS, LVT, RVT and SLVT libraries, constraints/irc_slice.func.sdc,
four threads) once for each accepted value of NUM_CMUL, by
``make cmul-counts``. The parameter was set on the synthesis command line
only. The counts include the four fakeram7_128x64 macros and the clock
gates.

=========  ======  =========  =========  ==================  ===============
NUM_CMUL   Cells   Registers  Area um2   Estimated slack ps  Ideal slack ps
=========  ======  =========  =========  ==================  ===============
1          38,851  10,982     7,639.7    +1                  -463.3
2          41,206  10,849     7,910.1    +2                  -442.9
3          44,672  10,959     8,344.7    +2                  -461.5
=========  ======  =========  =========  ==================  ===============

An earlier count of the same flow, taken while the LDL engine was still
being pipelined, gave 40,460, 44,568 and 47,079 cells.

Decision
========

The plan sets NUM_CMUL once, from the first synthesis, to the value whose
count comes nearest 27,000. That is NUM_CMUL = 1 (11,851 cells above the
estimate, against 14,206 for two multipliers), so irc_slice's default is
1 and irc_top instantiates it without an override. The slice then returns
one RB every 168 cycles and serves one carrier (1,911 RBs per slot, 225
cycles per RB, 25% spare). The reset value of the carrier map gives
carrier s to slice s for s = 0 to 7 and leaves carriers 8 to 15 unmapped.

Every value is far above the estimate. The LDL engine (matrix store of two
contexts with its read ports, about 10,000 cells) and the aligner (about
10,000 cells) are each larger than the plan assumed, while one complex
multiplier adds only about 2,400 to 3,500 cells. The difference between
the values is therefore smaller than the plan expected, and the rule picks
the value that halves the carriers per slice.

Open
====

The locked throughput goal, bench_rb_interval_cycles at most 104, is the
figure of NUM_CMUL = 2. With the chosen value the interval is 168 cycles,
so the goal is listed in signoff/pending until the limit is revised for
NUM_CMUL = 1.

The ideal slack is the figure before any repair, with ideal clocks and
wires by fan-out. Placement decides the real timing (later records).
