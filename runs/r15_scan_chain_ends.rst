=====================================================
R15 Release 2.0: slice scan chains end at their ports
=====================================================

Change
======

R14 left one miss of the project's own checks: flat timing of the
derivative in func at SS, -25.6 ps from the last flop of u_slice3's chain
3, at (120.2, 97.2) um on the slice's north side, to the slice's
scan_out[3] pin on the spine edge at (147.6, 0.0) um and on to the top's
scan_out[7]. The slice's stitching cut its flops into four vertical bands
and walked each band row by row from the south edge, so every chain ended
in the slice's last row, up to 125 um from its port.

flow/scripts/scan_stitch.tcl now takes SCAN_STITCH_ORDER. With band, the
setting of release 1.x, it stitches as before. With pins, which the
derivative's build sets (SLICE_SCAN_ORDER=pins in dual/dual.mk), each
domain's flops are cut into sectors around the middle of the domain's
scan ports, one sector a chain, and each sector is walked outwards through
its first half and back inwards through its second, in rings of eight
rows, turning at the sector's edges. Every chain then starts and ends
beside its ports. The placement stage's stamp records the setting. make
dual-build rebuilt both derivative levels from placement on (3 minutes 27
seconds), and make rebuilt the three 1.x layouts (6 minutes 19 seconds)
because the stitching script changed: their final DEFs are byte for byte
those of R14, and so of R11.

Chain ends
==========

The first and last flop of each chain of the routed derivative slice, as
traced from its final netlist, are given in the following table. The
ports of all four chains lie between x = 146.9 and 150.6 um on the south
edge.

=====  ======  ===============================  ===============================
Chain  Flops   First flop (um)                  Last flop (um)
=====  ======  ===============================  ===============================
0      2,713   g_cmul[0] im_high_1[15] (138.2,  g_cmul[0] im_high_1[1] (130.6,
               15.4)                            23.5)
1      2,713   u_recip second_high_5[6]         u_recip seed_4[9] (140.4, 10.8)
               (142.4, 14.6)
2      2,713   u_recip seed_3[5] (140.0, 7.6)   u_recip error_4[8] (145.8, 5.7)
3      2,710   u_recip error_4[3] (142.8, 5.1)  u_recip first_high_3[3] (138.8,
                                                1.6)
=====  ======  ===============================  ===============================

The slice's routed wire fell from 348,342 um (R14) to 334,172 um, since
the rings are wider than a row.

Results
=======

The sign-off command ran on both derivative levels in the development
build (no --record), and the project's flat timing, scan shift and
hand-off read-back ran on the same layouts. The slice gave every check a
pass but record, which failed only because its wire length moved 4.1%
from the recorded 348,342 um; the release run records the new figures.

========================================  ===================  ===================
Figure                                    R14                  R15
========================================  ===================  ===================
slice setup, func SS                      +42.6 ps             +35.6 ps
slice hold, worst (func FF)               +3.4 ps              +8.1 ps
flat timing, func SS, setup               -25.6 ps             +29.0 ps
flat timing, func SS, across a slice      -25.6 ps             +40.6 ps
flat timing, func FF, setup / hold        +163.6 / +8.0 ps     +182.5 / +0.3 ps
flat timing, scan SS / FF, setup          +146.7 / +606.9 ps   +147.5 / +612.5 ps
scan shift of the top, ten chains         pass                 pass
slice hand-off read-back, 6 of 6          not written          within 0.001 ps
========================================  ===================  ===================

The worst path out of a slice is now u_slice1's last flop of chain 3
(u_engine.u_recip.first_high_3[3]) to the top's scan_out[3], +40.6 ps;
the flop's clock-to-output takes 107 ps, the slice's output buffer 51 ps,
and the top's wire with its hold buffers 329 ps. The worst flat hold,
+0.3 ps at FF, is the top's own input path from egr_ready to
u_result_path.u_egress_out.egr_data[55], which the new slice views moved
with the rest of the top's placement; in R14 the worst was +8.0 ps. The lines of make
dual-flat-timing were::

    flat timing: flat timing func SS: pass flat timing func FF: pass
      flat timing scan SS: pass flat timing scan FF: pass
