=====================
R09 Release 1.0 run
=====================

Run
===

The release run started from a fresh clone of commit 85491f4 with an
empty build/ and the locked limits beside the checkout, so that the
sign-off command compared the lock. make signoff built both levels from
synthesis to GDS in 3.5 minutes; its sign-off steps then stopped at once,
because the command does not take --record and --release together::

    SIGNOFF ERROR: CI and releases compare figures with the record; write
    it in a run of your own

make signoff was run again in the same checkout with --record alone. It
found every stage of the layout up to date, by the content of its inputs,
and ran the sign-off command whole on irc_slice and then irc_top, and the
project's own checks. Beside it, signoff run --release ran on each level
into build/signoff/release/LEVEL, the top's once the slice's recorded run
was complete. make handoff then wrote the views. Each sign-off run used
seven of the machine's fifteen cores. The steps and their wall times are
given in the following table.

==========================================  ===========  ============
Step                                        Wall time    Result
==========================================  ===========  ============
make signoff, layout from an empty build/   3 min 30 s   both GDS
make signoff, sign-off steps                72 min 42 s  6 passed
signoff run --release, irc_slice            19 min 32 s  SIGNOFF PASS
signoff run --release, irc_top              51 min 26 s  SIGNOFF PASS
make handoff                                8 min 0 s    both levels
==========================================  ===========  ============

The recorded runs wrote the same figures to runs/signoff.csv as R06, so
the file did not change. Later commits change only the documents, runs/,
the Makefile's release target and the mutant proofs, none of which is an
input of a layout stage or of a sign-off check.

Verdicts
========

The verdict lines of both levels were the following::

    make signoff (--record):
    SIGNOFF PASS irc_slice: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record
    SIGNOFF PASS irc_top: 30 passed; not applicable: frozen, antenna,
      faults, record
    6 passed, 0 failed

    signoff run --release:
    SIGNOFF PASS irc_slice: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults
    SIGNOFF PASS irc_top: 31 passed; not applicable: frozen, antenna,
      faults

Figures
=======

The layouts are the same as those of R06 (the DEFs are equal), and so are
the sign-off figures, which the following table gives.

========================  =================  =================
Figure                    irc_slice          irc_top
========================  =================  =================
setup slack, func SS      +54.3 ps           +36.2 ps
hold slack, worst         +6.1 ps            +9.4 ps
setup slack, scan SS      +6,298 ps          +206 ps
clock skew / latency      15.0 / 278 ps      32.8 / 522 ps
static IR drop            0.66% (limit 1%)   1.39% (limit 2%)
power, workload at TT     33.9 mW            285.3 mW (slices in)
lines / branches covered  100% / 100%        100% / 100%
mutants caught            96.7% / 90%        100% / 95%
DRC / router violations   0 / 0              0 / 0
die area                  15,102 um2         169,048 um2
cells at synthesis        39,392             27,836 (27,825 logic)
placed cells              45,828             45,666
========================  =================  =================

The top's DRC ran on 357 of its 1,782 windows and the slice's on 36 of
165, as the command draws them. The margins of R06 were kept.

The project's own checks passed in make signoff: the floorplan targets
(slice start utilization 53.0%, channels 7.56 to 10.31 um, SLVT 2.9% and
7.9%), the drop of slice and top together (2.05% against 3%), the
four-state run (2,438 samples, none unknown), the scan shift of both
final netlists, flat timing (worst across a slice boundary +21.1 ps setup
at SS and +44.2 ps hold at FF), the clock report, the withdrawn-macro
check of all eight layout netlists and the placed-design check.

The mutant survivors are those of R07: slice 9, 90 and 95, and top 99.

Hand-off
========

make handoff wrote every view of both levels into build/handoff/LEVEL/
with its manifest (16 views a level; the top's GDS is 132 MB with the
slices merged, its SPEF 70 MB a corner). The withdrawn-macro check passed
on both netlists of each level. The read-back matched the flow's worst
setup and hold slack, and the worst slack of the input and output paths,
in every mode and corner within 0.001 ps, as the following excerpt of the
top's table shows::

    mode  corner  setup flow  hand-off  hold flow  hand-off   ports  result
    func  SS           3.571     3.571     18.859    18.859   0.000  pass
    func  TT         132.115   132.115     18.929    18.929   0.000  pass
    func  FF         183.726   183.726      9.335     9.335   0.000  pass
    scan  SS         196.612   196.612     18.859    18.859   0.001  pass
    scan  TT         482.167   482.167     18.929    18.929   0.000  pass
    scan  FF         634.083   634.083      9.335     9.335   0.000  pass

The slice's table has the same form, with func SS at 47.943 ps setup and
22.322 ps hold in both. These are the layout tool's figures, not the
sign-off command's.

make irc_top-port-clocks and irc_slice-port-clocks ran on the release
layouts and gave the tables of the integration notes, section 3, unchanged.

Report excerpt
==============

The top's release run printed these item lines::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 35 s
    PASS  size         2 of 2 items passed, 37 s
    PASS  structure    6 of 6 items passed, 44 s
    PASS  design       14 of 14 items passed, 71 s
    PASS  equiv        6 of 6 items passed, 120 s
    PASS  grid         7 of 7 items passed, 132 s
    PASS  macros       7 of 7 items passed, 176 s
    PASS  crossings    5 of 5 items passed, 211 s
    PASS  parasitics   3 of 3 items passed, 387 s
    PASS  electrical   13 of 13 items passed, 402 s
    PASS  corners      11 of 11 items passed, 405 s
    PASS  slack        36 of 36 items passed, 406 s
    PASS  bench        15 of 15 items passed, 454 s
    PASS  coverage     3 of 3 items passed, 463 s
    PASS  routing      6 of 6 items passed, 563 s
    PASS  gatesim      20 of 20 items passed, 576 s
    PASS  rtl          6 of 6 items passed, 579 s
    PASS  power        5 of 5 items passed, 606 s
    PASS  constrained  19 of 19 items passed, 797 s
    PASS  clocks       22 of 22 items passed, 797 s
    PASS  lvs          7 of 7 items passed, 800 s
    PASS  exceptions   3 of 3 items passed, 800 s
    PASS  sdc          22 of 22 items passed, 800 s
    PASS  ir           2 of 2 items passed, 899 s
    PASS  mutants      2 of 2 items passed, 1556 s
    PASS  drc          3 of 3 items passed, 3081 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS irc_top: 31 passed; not applicable: frozen, antenna, faults
