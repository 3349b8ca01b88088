=====================================
R08 Burn-down before the release run
=====================================

Runs
====

Before the release run, build/ was emptied and both levels were rebuilt
from synthesis with the aligner's compare-stage arrays copied element by
element. The slice's netlist, and with it the final DEFs of both levels,
came out identical to those of R06: the change renames nothing that
synthesis keeps. The sign-off command then ran whole on the slice, and
on the top up to its function checks, on the working tree with a bench
check under development in it.

Classes of failure
==================

The items that failed or that changed since R06 are listed in the
following table, by class.

===================  ==========================================  ==============================================
Class                Item                                        Outcome
===================  ==========================================  ==============================================
function (rtl)       slice rtl: 328 next-state differences and   passes (7 of 7); the pending row was removed
                     2 outputs in R06
records              goals: rows of irc_*:goals under which      removed with the revised limits (208 cycles,
                     nothing fails                               die area goals)
function (bench)     design bench/inside: the new slice port     check moved to a bench of its own
                     check read dut.u_slice0 inside the design   (make bench-ports)
function (mutants)   slice survivors 9, 90, 95                   9 caught by that bench only, 90 replaced by
                                                                 sign-off's proof, 95 proved equivalent (R07)
===================  ==========================================  ==============================================

The slice's rtl item, the fault of the command's register naming that
R04 to R06 kept in a 'tool:' row, passes once every unpacked array is
copied element by element::

    PASS  rtl          7 of 7 items passed, 932 s
            note: nothing fails under the pending row irc_slice:rtl in
            signoff 1.6d: remove the row if its fault is mended

make equiv-freeze proves the new slice RTL equal to the netlist that
synthesis makes from the RTL freeze (commit f10053a)::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the
    certificate of mode strict, register by register ...

The bench check of slice mutant 9 read the slice's ports through the
design's hierarchy. The slice's run failed its design item on it, and
the top's run could not build the bench for power, gate simulation and
mutants, where the slices are black boxes::

    FAIL  design       13 of 14 items passed
            fail bench/inside: 5 places where the bench reaches inside
            the design: tb/irc_tb.sv:391 dut.u_slice0, ...
    ERROR gatesim      ... Can't find definition of 'u_slice0' in dotted
            scope/variable: 'dut.u_slice0'

The check now stands in tests/ports/irc_tb_ports.sv, a wrapper around the
same bench runs, and the sign-off bench is unchanged.

Figures
=======

The slice's run gave the figures of R06 again, as the layout is the same.
The top's run was stopped after its timing, routing and equivalence
items, which passed; it wrote no figures, and DRC was not run. The
slice's figures are given in the following table.

=======================  ===========  ===========
Figure                   R06          R08
=======================  ===========  ===========
slice setup, SS (ps)     +54.3        +54.3
slice hold (ps)          +6.1         +6.1
slice power (mW)         33.9         33.9
=======================  ===========  ===========

Hand-off and port clocks
========================

make handoff was developed on the R06 layouts, which are the same. The
read-back of every mode and corner matched the layout tool's worst
setup and hold slack and the worst port slacks within 0.001 ps once each
port delay was resolved by its own port's slack. Resolving it by the
reference register's arrival alone was 28.8 ps off at the top's outputs,
whose registers share part of their clock path with that register, and
the timer gives the shared part's spread back. make LEVEL-port-clocks
gave the clock arrival at the port registers of both levels and the
egress from the core_clk pin at 808.9 ps at SS, where the figure of R03,
read by hand, was 871 ps.

Latency checks
==============

The bench's latency checks (the task test_latency and the limits
LATENCY_FIRST_MIN to LATENCY_LAST_MAX) were last changed at commit
9a5917b, as the repository's history shows::

    $ git log -s --format='%h %s' -L '/task test_latency/,/^    endtask/:tb/irc_tb.sv'
    9a5917b Bring the testbench to one carrier per slice and cut its build to seconds
    34b8385 Add the self-checking top-level testbench and its cases
    $ git log -s --format='%h %s' -L '/LATENCY_FIRST_MIN/,/LATENCY_LAST_MAX/:tb/irc_tb_pkg.sv'
    9a5917b Bring the testbench to one carrier per slice and cut its build to seconds
    34b8385 Add the self-checking top-level testbench and its cases
    $ git log -p 9a5917b..HEAD -- tb/irc_tb.sv tb/irc_tb_pkg.sv | grep -ci latency
    0

The three later commits to the bench (e8bee0b, c994572 and db11ac3)
touch no line of them. The latency run passes on the RTL (make bench-2:
277 to 283 cycles to the first beat, 284 to 290 to the last), and the
sign-off command's gate-level item ran it on the synthesized and final
netlists of both levels in R09 (gatesim, 20 of 20 items at each level).
A simulation with probes in a scratch copy of the bench traced the one
cycle that the specification's table of parts did not explain: the
ingress crossing takes three cycles at every link_clk phase, not two to
three, and the aligner's queue append waits one cycle when the pair's
records leave the header decode back to back (6 of 128 pairs). The table
in section 18 now adds up to the measured 283 - 2c to 284 - 2c.
