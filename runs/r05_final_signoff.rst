=====================================
R05 Whole sign-off runs after the ECO
=====================================

Runs
====

The slice ran whole, and the top ran every group but its DRC (which took
67 minutes in R04 and passed), on the layouts rebuilt with the sampled
reset synchronizers, the flow's own constraints and the ECO stage.

========================  =================  =================
Figure                    irc_slice          irc_top
========================  =================  =================
setup slack, func SS      +54.3 ps           +8.5 ps
hold slack, worst         +6.1 ps (FF)       +16.1 ps (FF)
setup slack, scan SS      +6,298 ps          +224 ps
clock skew / latency      15.0 / 278 ps      29.2 / 515 ps
static IR drop            0.66% (limit 1%)   0.58% (limit 2%)
power                     33.9 mW            14.0 mW (own cells)
lines / branches covered  100% / 100%        100% / 99.8%
mutants caught            93% / 90%          100% / 95%
placed cells              45,828             47,538
die                       149.96 x 100.71    650.16 x 260.01
========================  =================  =================

Verdicts
========

The slice passed 26 checks. Its rtl item is the command's naming fault of
R04 and the throughput goal stays open; the record check has no row yet.
The top passed 26 checks. Its reset crossing stays open: synthesis merged
the test_mode bypass of each synchronizer into gates that also take other
signals (for core_rst_n, an OA33 with link_rst_n and test_mode), and with
test_mode held at 0 the pin's arc through such a gate is still live for
the check. levels fails while the slice is not PASS. DRC was not rerun.
