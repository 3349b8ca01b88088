==================================================
R02 Slice and top through placement, first layout
==================================================

Run
===

The slice netlist of the first synthesis (41,388 cells at NUM_CMUL = 2,
before the default moved to 1) was floorplanned by flow/floorplan.py at
53% start utilization and placed, and the top was placed on the slice's
placed abstract. Timing is at SS with the scan flops in place, 5% OCV and
the specification's uncertainty, clocks ideal.

=========  =====================  ===========  ==========  ==========  ===========
Level      Die (um)               Start util.  WNS (ps)    Hold SS/FF  GPL overflow
=========  =====================  ===========  ==========  ==========  ===========
irc_slice  152.712 x 102.600      53.0%        +2.3        +21.3/+4.5  0.0998
irc_top    660.960 x 264.330      76% (incl.)  +44.2       +32.8/+11.8 0.0989
=========  =====================  ===========  ==========  ==========  ===========

Findings and fixes
==================

The slice's worst paths lie inside the LDL engine's complex multipliers
and are logic depth, not wire. The SRAM read paths have about 750 ps to
spare, so the bank select fits the read cycle with room.

At the top the first placement read -536 ps. The scan flop swap replaced
every flop, and with them the instances that the ingress FIFO's
set_max_delay named, so the link-to-core pointer paths were timed as
synchronous. The swap now reads the constraints again after it replaces
the flops, which brought the top to +44 ps.

Placement regions that held the spine's units in data-flow order were
tried three times and each was worse (-231 ps, -208 ps with ctl_clk at
-295 ps and overflow, -68 ps on egr_data). The port positions alone pull
the ingress west, the register file to the centre and the egress east, so
the regions were dropped. Rows in the top's channels were removed,
because taps under placement blockages broke detailed placement.

Both outlines are larger than the plan's 130 x 87 um and 570 x 228 um,
because the slice is about 40,000 cells rather than 27,000.
