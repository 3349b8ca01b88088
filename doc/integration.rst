===================================
Farmington-IRC Chip Integration
===================================

1 Block
=======

irc_top is delivered as a hard macro on ASAP7. It contains eight hardened
irc_slice instances in two rows of four on either side of a central spine
that holds the top's own logic, and each slice contains four
fakeram7_128x64 macros, 32 in all. The outlines of the two levels are
given in the following table.

=========  =================  ===========  =================
Level      Die (um)           Area (um2)   Contains
=========  =================  ===========  =================
irc_slice  149.958 x 100.710  15,102.3     4 fakeram7_128x64
irc_top    650.160 x 260.010  169,048.1    8 irc_slice
=========  =================  ===========  =================

irc_top routes its signals on M2 to M7 and carries its supply on an M8 and
M9 mesh, whose M9 straps take the chip's supply bumps (section 5.3). The
ingress pins are on the west edge, the egress pins on the east edge, the
AXI4-Lite pins with core_clk, ctl_clk and their resets on the north edge
around its centre, and the scan pins on the south edge (section 6). Port
functions and timing are given in the Farmington-IRC Interface
Specification and the Farmington-IRC Specification, section 16.


2 Hand-off Views
================

make handoff writes the views of both levels from the databases that
make signoff leaves, into build/handoff/LEVEL/. They are listed in the
following table.

=======================  ==================================  ================================================
File                     View                                Content
=======================  ==================================  ================================================
LEVEL.gds                layout                              final GDS; the top's holds the eight slices
LEVEL.lef                abstract                            pins, obstructions and supply pins
LEVEL_SS.lib, _TT, _FF   timing model                        one corner each, written in a session of its own
LEVEL.v                  netlist                             final netlist, scan chains stitched
LEVEL.pg.v               netlist with supply pins            for LVS, with every physical cell
LEVEL_SS.spef, _TT, _FF  parasitics                          sign-off's extraction of the same layout
LEVEL_MODE_CORNER.sdc    constraints                         func and scan at SS, TT and FF, standing alone
manifest.csv             manifest                            size, SHA-256 and the run that made each file
timing_check.txt         read-back                           worst slacks of the views against the flow's
=======================  ==================================  ================================================

The Liberty views are written from the final layout with the propagated
clock and from constraints without a driving cell, so the clock insertion
delay is inside their clock-to-output, setup and hold arcs and must not be
added again. The SDC files need nothing else loaded. Their port delays
count from the clock at the port, as numbers that already hold the mean
clock arrival at the port registers of their corner, so there is one file
for each mode and corner. The SPEF files are copied from the sign-off run
only after its layout was found equal to the final one; sign-off uses one
set of RC rules for all three corners, so the three files are equal.

make handoff checks every view by reading the netlist, SPEF and SDC back
alone, with the kit's Liberty of the corner and, at the top, the slice's
views, and compares the worst setup and hold slack, and the worst slack
of the input and output paths, with those of the final database under the
original constraints in the layout tool's timer. Every mode and corner
must agree within 1 ps (run R09: within 0.001 ps). That timer is not the
sign-off command's, whose figures are the ones in the README. The supply
netlist and the final netlist are checked for the withdrawn 256x64 macro
before the manifest is written.


3 Clocks
========

The chip must provide the three clocks listed in the following table.

=========  ===========  ================  ==============================================================
Clock      Period (ns)  Pin edge          Requirement
=========  ===========  ================  ==============================================================
core_clk   1.162574     north, centre     860.16 MHz, seven times 122.88 MHz
ctl_clk    2.325149     north, centre     core_clk divided by two, rising on every second core_clk
                                          rising edge, from the same source
link_clk   2.560        west              390.625 MHz from the MAC, no phase relation to core_clk
=========  ===========  ================  ==============================================================

ctl_clk is timed as a clock generated from core_clk, so any skew between
the two pins comes out of the timing margins of the paths between the
register file and the core, and the chip's clock controller must deliver
the two in phase. Inside the block the ctl_clk tree is balanced against
the core_clk insertion at the registers that cross between the two. In
scan mode all three pins carry the 100 MHz shift clock.

Every port budget of the top counts from the mean clock arrival at the
registers of its port group (Farmington-IRC Specification, section 16.1).
That mean is the reference to which the chip's clock tree must balance the
registers on the other side of each interface: the equalizer cluster's on
the egress, the MAC's on the ingress and the AXI master's on the register
file. The chip's tree must therefore allow for the insertion delay from
each clock pin to the port registers, which the following table gives for
the final layout (run R09, make irc_top-port-clocks). First registers are
those that an input port reaches, last registers those that drive an
output port.

=========  =========================  =========  =====================  =====================
Clock      Port registers             Registers  SS min / mean / max    FF min / mean / max
                                                 (ps)                   (ps)
=========  =========================  =========  =====================  =====================
core_clk   first (egr_ready)          153        502.0 / 503.4 / 505.3  270.1 / 271.5 / 272.8
core_clk   last (egr_*)               150        502.0 / 503.4 / 505.3  270.3 / 271.5 / 272.8
ctl_clk    first (s_axil_*)           86         524.2 / 525.2 / 526.5  285.0 / 285.9 / 287.1
ctl_clk    last (s_axil_*)            41         524.7 / 525.5 / 526.5  285.4 / 286.2 / 287.1
link_clk   first (s_axis_*)           2,328      185.2 / 187.2 / 189.0  97.9 / 100.6 / 103.4
link_clk   last (s_axis_tready)       10         186.7 / 187.1 / 187.6  99.9 / 100.6 / 101.6
=========  =========================  =========  =====================  =====================

Counted from the clock pin, the latest output of each clock leaves as the
following table gives. The egress figure holds the insertion delay of the
egress registers, their clock-to-output and the wire to the east pins.

=========  ==================  ===========  ===========
Clock      Latest output       SS (ps)      FF (ps)
=========  ==================  ===========  ===========
core_clk   egr_data[19]        808.9        422.0
ctl_clk    s_axil_rdata[29]    887.3        464.4
link_clk   s_axis_tready       700.3        352.1
=========  ==================  ===========  ===========

Inside the slice, the core_clk insertion at the port registers is 275.1 /
280.2 / 283.6 ps at SS and 149.5 / 152.9 / 155.1 ps at FF for the first
registers, and 277.8 / 280.8 / 283.0 ps and 151.2 / 153.1 / 154.2 ps for
the last (make irc_slice-port-clocks).


4 Resets
========

Each clock has its own active-low reset pin (core_rst_n, ctl_rst_n,
link_rst_n). A reset may be asserted and released at any time and must
stay asserted for at least 40 ns, with its clock running. Both edges are
synchronized inside the block, so a pin needs no relation to any clock,
and the logic enters reset two edges of its clock after the pin falls.
The resets may be applied alone or together, in any order. The effect of
each reset alone is given in the Farmington-IRC Specification, section
13.

The configuration registers are cleared by ctl_rst_n only. A core reset
alone keeps the configuration and clears the event counters, and a link
reset alone keeps both but loses the beats queued in the ingress FIFO.
s_axis_tready falls on the second link_clk edge after link_rst_n or
core_rst_n falls, and a beat accepted before that edge is lost with the
FIFO. It stays low until the second link_clk edge after both pins are
released.


5 Power
=======

The block has one supply (VDD) at 0.70 V and one ground (VSS). Power and
static drop are given at the typical corner (TT) in functional mode, with
the activity of the testbench's workload run (test=workload, seed 1).
That run is simulated without cell delays, so glitch power is not
included. Sign-off splits the power by kind and by cell group, not by
clock domain. The figures are those of run R09.

5.1 Power per level
-------------------

The SRAM macro has no characterized power, so each macro is counted at
the power of its Liberty view plus an estimate of 3 mW at full activity.
The estimate lies outside the split by kind, in which it has a row of its
own. The slice's power is given in the following table.

.. Generated by scripts/integration_tables.py from:
   build/signoff/irc_slice/report.json
   build/irc_slice/final/irc_slice.def
   signoff/irc_slice.toml
   signoff/irc_slice.limits.toml

The power of irc_slice on the run test=workload,seed=1 over 9,994 ns, mode
func, corner TT, is split by kind and by group below.

=====  =====================================  ==========  =========
Split  Part                                   Power (mW)  Share (%)
=====  =====================================  ==========  =========
Kind   Internal                               17.35       51.2
Kind   Switching                              4.03        11.9
Kind   Leakage                                0.54        1.6
Kind   fakeram7_128x64 estimate, 4 x 3.00 mW  12.00       35.4
Group  Clock network                          2.96        8.7
Group  Sequential                             6.38        18.8
Group  Combinational                          2.79        8.2
Group  Macros                                 21.78       64.2
Total                                         33.91       100.0
=====  =====================================  ==========  =========

The top counts each slice at the power of the slice's own run. The top's
power is given in the following table.

.. Generated by scripts/integration_tables.py from:
   build/signoff/irc_top/report.json
   build/irc_top/final/irc_top.def
   signoff/irc_top.toml
   signoff/irc_top.limits.toml
   signoff/irc_top.bumps.toml
   build/signoff/irc_slice/report.json

The power of irc_top on the run test=workload,seed=1 over 9,994 ns, mode
func, corner TT, is split by kind and by group below.

=====  ================================  ==========  =========
Split  Part                              Power (mW)  Share (%)
=====  ================================  ==========  =========
Kind   Internal                          9.33        3.3
Kind   Switching                         4.61        1.6
Kind   Leakage                           0.07        <0.1
Kind   irc_slice own runs, 8 x 33.91 mW  271.30      95.1
Group  Clock network                     3.28        1.2
Group  Sequential                        7.39        2.6
Group  Combinational                     3.32        1.2
Group  Macros                            271.30      95.1
Total                                    285.30      100.0
=====  ================================  ==========  =========


5.2 Static drop
---------------

The static IR-drop limit of 3% per rail (21 mV) is divided as 2% in the
top and 1% in the slices. The slice's run feeds each rail at its M6 pin
shapes as ideal sources. The top's run feeds each rail at the feed points
of its supply bumps (section 5.3) and takes each slice's power at the
slice's supply pins. The worst drop of each run is given in the following
tables.

.. Generated by scripts/integration_tables.py from:
   build/signoff/irc_slice/report.json
   build/signoff/irc_slice/ir/VDD.log
   build/signoff/irc_slice/ir/VSS.log

The worst static drop of each rail of irc_slice at the power of its
workload run, with the supply at 0.70 V, is given below. The place is the
instance and its point in um.

====  =========  ========  =========  =========================================
Rail  Drop (mV)  Drop (%)  Limit (%)  At
====  =========  ========  =========  =========================================
VDD   4.52       0.65      1          u_buffer_a.u_bank1.u_macro (9.44, 66.72)
VSS   4.59       0.66      1          u_buffer_a.u_bank1.u_macro (9.44, 66.336)
====  =========  ========  =========  =========================================

.. Generated by scripts/integration_tables.py from:
   build/signoff/irc_top/report.json
   build/signoff/irc_top/ir/VDD.log
   build/signoff/irc_top/ir/VSS.log
   build/irc_top/final/irc_top.def
   build/signoff/irc_slice/report.json
   build/signoff/irc_top/ir/VDD.voltage.csv
   build/signoff/irc_top/ir/VSS.voltage.csv

The worst static drop of each rail of irc_top at the power of its workload
run, with the supply at 0.70 V, is given below. The place is the instance
and its point in um.

====  =========  ========  =========  ==========================
Rail  Drop (mV)  Drop (%)  Limit (%)  At
====  =========  ========  =========  ==========================
VDD   8.61       1.23      2          u_slice6 (405.027, 57.693)
VSS   9.74       1.39      2          u_slice6 (405.027, 58.077)
====  =========  ========  =========  ==========================

The drop from the bumps to a slice's cells is the top's drop at the
slice's supply pins plus the slice's drop in its own run, which is fed at
its M6 pins. The top's drop at its own cells is given beside it. Figures
are in mV, and the sum is also given in percent of 0.70 V.

====  =========  =============  ==========  ===================  =======  ==========
Rail  Top cells  Top at slices  Slice grid  Bump to slice cells  Sum (%)  Budget (%)
====  =========  =============  ==========  ===================  =======  ==========
VDD   2.28       8.61           4.52        13.13                1.88     3
VSS   2.34       9.74           4.59        14.33                2.05     3
====  =========  =============  ==========  ===================  =======  ==========

The chip's grid must deliver the supply to the block's bumps with no more
drop than the chip's own share allows.

5.3 Supply bumps
----------------

The supply enters irc_top through 16 x 16 um bumps on its M9 straps, in
a staggered pattern that both rails share. The pattern is given in the
following table.

.. Generated by scripts/integration_tables.py from:
   signoff/irc_top.bumps.toml
   build/irc_top/final/bumps.toml

The supply bumps of irc_top are given below. Both rails share the rows,
and coordinates are in um from the die's lower left corner.

===============================  ==========================  ==========================
Item                             VDD                         VSS
===============================  ==========================  ==========================
Pads                             180                         180
Pad size (um)                    16.0 x 16.0                 16.0 x 16.0
Feed points per pad              4 on M9, 4.0 um apart in y  4 on M9, 4.0 um apart in y
Rows                             12                          12
Row pitch, y (um)                21.6                        21.6
Pads per row                     15                          15
Pitch along a row, x (um)        43.2                        43.2
Shift of alternate rows, x (um)  21.6                        21.6
First pad centre, x and y (um)   7.680, 11.205               25.680, 11.205
Offset from VDD, x and y (um)    reference                   +18.0, 0.0
===============================  ==========================  ==========================

The chip's supply bumps must land on these sites, because the drop
figures of section 5.2 are computed for them.


6 Pins
======

The signal pins of irc_top lie near the centre of each edge, one interface
to an edge. The tables of this section and the next were generated from
the final DEFs of run R09. The north edge holds its pins on M7 and the south edge on M5,
and the east and west edges spread their buses over M4 and M6. The supply
pins are the M9 straps (section 7). The pins of each edge are listed in
the following tables, grouped by bus, with the centres of the first and
last pin of each group.

.. Generated by scripts/integration_tables.py from:
   build/irc_top/final/irc_top.def

The north edge of irc_top (650.160 x 260.010 um) holds 110 signal pins.
Positions are pin centres in um, from the west edge.

===================  ===  =====  =======  =======  =====
Pins                 Dir  Layer  First    Last     Count
===================  ===  =====  =======  =======  =====
core_rst_n           in   M7     318.160  318.160  1
ctl_clk              in   M7     318.288  318.288  1
ctl_rst_n            in   M7     318.416  318.416  1
s_axil_araddr[11:0]  in   M7     318.544  319.952  12
s_axil_arready       out  M7     320.080  320.080  1
s_axil_arvalid       in   M7     320.208  320.208  1
s_axil_awaddr[11:0]  in   M7     320.336  321.744  12
s_axil_awready       out  M7     321.872  321.872  1
s_axil_awvalid       in   M7     322.000  322.000  1
s_axil_bready        in   M7     322.128  322.128  1
s_axil_bresp[1:0]    out  M7     322.256  322.384  2
s_axil_bvalid        out  M7     322.512  322.512  1
s_axil_rdata[31:0]   out  M7     322.640  326.736  32
core_clk             in   M7     325.072  325.072  1
s_axil_rready        in   M7     326.864  326.864  1
s_axil_rresp[1:0]    out  M7     326.992  327.120  2
s_axil_rvalid        out  M7     327.248  327.248  1
s_axil_wdata[31:0]   in   M7     327.376  331.344  32
s_axil_wready        out  M7     331.472  331.472  1
s_axil_wstrb[3:0]    in   M7     331.600  331.984  4
s_axil_wvalid        in   M7     332.112  332.112  1
===================  ===  =====  =======  =======  =====

The south edge of irc_top (650.160 x 260.010 um) holds 22 signal pins.
Positions are pin centres in um, from the west edge.

=============  ===  =====  =======  =======  =====
Pins           Dir  Layer  First    Last     Count
=============  ===  =====  =======  =======  =====
scan_in[9:0]   in   M5     305.100  344.844  10
scan_out[9:0]  out  M5     305.292  345.036  10
test_mode      in   M5     305.676  305.676  1
scan_en        in   M5     313.068  313.068  1
=============  ===  =====  =======  =======  =====

The east edge of irc_top (650.160 x 260.010 um) holds 151 signal pins.
Positions are pin centres in um, from the south edge.

===============  ===  ======  =======  =======  =====
Pins             Dir  Layer   First    Last     Count
===============  ===  ======  =======  =======  =====
egr_data[127:0]  out  M4, M6  111.760  147.660  128
egr_tag[19:0]    out  M4, M6  127.116  134.928  20
egr_valid        out  M4      127.980  127.980  1
egr_ready        in   M4      128.268  128.268  1
egr_last         out  M4      128.460  128.460  1
===============  ===  ======  =======  =======  =====

The west edge of irc_top (650.160 x 260.010 um) holds 294 signal pins.
Positions are pin centres in um, from the south edge.

===================  ===  ======  =======  =======  =====
Pins                 Dir  Layer   First    Last     Count
===================  ===  ======  =======  =======  =====
s_axis_tdata[255:0]  in   M4, M6  111.852  148.236  256
link_rst_n           in   M6      126.096  126.096  1
s_axis_tvalid        in   M6      126.352  126.352  1
s_axis_tready        out  M6      126.480  126.480  1
s_axis_tuser[32:0]   in   M4, M6  129.296  148.620  33
link_clk             in   M4      130.380  130.380  1
s_axis_tlast         in   M6      136.080  136.080  1
===================  ===  ======  =======  =======  =====

Every pin of irc_slice is on its south edge on M5, which faces the spine
at the top (the south row is mirrored). Its pins are listed in the
following table.

.. Generated by scripts/integration_tables.py from:
   build/irc_slice/final/irc_slice.def

The south edge of irc_slice (149.958 x 100.710 um) holds 367 signal pins.
Positions are pin centres in um, from the west edge.

======================  ===  =====  =======  =======  =====
Pins                    Dir  Layer  First    Last     Count
======================  ===  =====  =======  =======  =====
cred_paired             out  M5     3.084    3.084    1
cred_free[1:0]          out  M5     3.180    3.276    2
bcast_header[32:0]      in   M5     22.572   51.948   33
bcast_hold              in   M5     23.148   23.148   1
bcast_last              in   M5     31.500   31.500   1
bcast_valid             in   M5     45.804   45.804   1
bcast_first             in   M5     49.068   49.068   1
bcast_data[127:0]       in   M5     53.676   73.740   128
rst                     in   M5     73.932   73.932   1
core_clk                in   M5     74.988   74.988   1
res_tag[16:0]           out  M5     76.044   78.828   17
res_data[127:0]         out  M5     76.620   121.452  128
res_pop                 in   M5     81.228   81.228   1
res_last                out  M5     83.724   83.724   1
res_pending             out  M5     84.300   84.300   1
res_valid               out  M5     86.604   86.604   1
evt_age_drop[1:0]       out  M5     130.380  130.476  2
evt_floor               out  M5     130.572  130.572  1
evt_order_drop[1:0]     out  M5     130.668  130.764  2
evt_result              out  M5     130.860  130.860  1
cfg_diag_load[15:0]     in   M5     132.588  134.028  16
cfg_sketch_scale[15:0]  in   M5     134.124  135.564  16
scan_in[3:0]            in   M5     144.300  144.588  4
scan_out[3:0]           out  M5     144.684  144.972  4
test_mode               in   M5     145.068  145.068  1
scan_en                 in   M5     145.164  145.164  1
======================  ===  =====  =======  =======  =====


7 Layers
========

The layers that each level uses are given in the following tables. The
chip may route over irc_top only on the Pad layer, since M8 and M9 carry
the top's supply mesh. Over irc_slice, inside irc_top, M7 and above
belong to the top.

.. Generated by scripts/integration_tables.py from:
   build/irc_top/final/irc_top.def
   flow/irc_top/config.mk

The layers of irc_top are given below. Signals are routed on M2 to M7, and
the wire length is that of the routed signal nets in the final DEF. The
supply pitch is that of one net, coverage is the share of the die under
supply shapes, and a free layer holds no shape of the level.

=====  ================  =================  ==========  ==========  ============  ============================
Layer  Signal wire (um)  Supply             Width (um)  Pitch (um)  Coverage (%)  Use
=====  ================  =================  ==========  ==========  ============  ============================
M1     -                 horizontal rails   0.018       0.54        1             supply
M2     115216            horizontal rails   0.018       0.54        1             signals, supply
M3     77458             none               -           -           -             signals
M4     147383            none               -           -           -             signals, signal pins
M5     56381             vertical straps    0.120       5.40        1             signals, supply, signal pins
M6     76380             horizontal straps  0.288       5.40        3             signals, supply, signal pins
M7     20246             vertical straps    0.544       5.40        20            signals, supply, signal pins
M8     -                 horizontal straps  2.000       10.80       37            supply
M9     -                 vertical straps    2.000       10.80       37            supply, supply pins
Pad    -                 none               -           -           -             free
=====  ================  =================  ==========  ==========  ============  ============================

.. Generated by scripts/integration_tables.py from:
   build/irc_slice/final/irc_slice.def
   flow/irc_slice/config.mk

The layers of irc_slice are given below. Signals are routed on M2 to M6,
and the wire length is that of the routed signal nets in the final DEF.
The supply pitch is that of one net, coverage is the share of the die
under supply shapes, and a free layer holds no shape of the level.

=====  ================  =================  ==========  ==========  ============  ============================
Layer  Signal wire (um)  Supply             Width (um)  Pitch (um)  Coverage (%)  Use
=====  ================  =================  ==========  ==========  ============  ============================
M1     -                 horizontal rails   0.018       0.54        6             supply
M2     53359             horizontal rails   0.018       0.54        6             signals, supply
M3     92214             none               -           -           -             signals
M4     83912             none               -           -           -             signals
M5     61368             vertical straps    0.120       5.40        4             signals, supply, signal pins
M6     40493             horizontal straps  0.288       5.40        11            signals, supply, supply pins
M7     -                 none               -           -           -             free
M8     -                 none               -           -           -             free
M9     -                 none               -           -           -             free
Pad    -                 none               -           -           -             free
=====  ================  =================  ==========  ==========  ============  ============================


8 Scan
======

The block uses full scan with muxed scan flops. The top has 10 chains on
scan_in[9:0] and scan_out[9:0], and each chain stays within one clock
domain. Each slice has four chains of its own, and the top joins them to
its own: each of the chains 0 to 7 (core_clk) runs through the top's flops
of one band and then through one slice's four chains. Chain 8 is on
ctl_clk and chain 9 on link_clk. The following table gives the chain
lengths of the delivered layout.

=======  ========  ============  ===========  ======
Chain    Clock     Top flops     Slice        Length
=======  ========  ============  ===========  ======
0        core_clk  741           u_slice4     11,723
1        core_clk  741           u_slice0     11,723
2        core_clk  741           u_slice5     11,723
3        core_clk  741           u_slice1     11,723
4        core_clk  741           u_slice6     11,723
5        core_clk  741           u_slice2     11,723
6        core_clk  741           u_slice7     11,723
7        core_clk  737           u_slice3     11,719
8        ctl_clk   187           none         187
9        link_clk  2,340         none         2,340
=======  ========  ============  ===========  ======

The slices' scan_in pins are tied low in the RTL and driven by the top's
chains in the netlist. scan_en selects shift, and
test_mode must be high for the whole test. test_mode bypasses the reset
synchronizers, so the reset pins act directly, and it turns every clock
gate on. In functional operation both
scan_en and test_mode must be held low. Shift runs at 100 MHz on all three
clock pins.


9 Memory List
=============

The layout flow takes its macros from a list that
scripts/make_macro_list.py writes from the RTL and the installed kit, so
that the withdrawn fakeram_256x64 can never enter a layout. It is run by
make macros, or by hand as::

    FLOW_HOME=/opt/orfs/flow python3 scripts/make_macro_list.py --out build/macros.mk rtl/*/*.sv

It looks for every fakeram and fakeregfile macro in the ASAP7 platform's
lef folder, finds the ones that the RTL instantiates, and writes their LEF
and NLDM Liberty paths, with the GDS where the kit has one. It fails if
the RTL instantiates fakeram_256x64, if a macro lacks a LEF or Liberty
view, or if the RTL instantiates no kit macro. It leaves out the macro's
simulation model, which the kit ships only as a stub (the project's own
model is models/fakeram7_128x64.sv), and any view other than the single
typical Liberty. The kit has no GDS for fakeram7_128x64, so the list
names the macro in GDS_ALLOW_EMPTY and the merged GDS holds the macro as
an empty cell. Every netlist that the flow writes (synthesis, placement,
the routed design, the ECO result and the hand-off netlists) is checked
for the withdrawn macro by scripts/check_withdrawn_macro.py in make
signoff and make handoff.


10 Known Limitations
====================

The following limits apply to the delivered block, release 2.1. A line
that holds for some releases only names them.

* The SRAM macro's timing and power are typical-only estimates. Timing
  derates the macro by 10%.
* A record whose partner has not arrived within 3,520 core_clk cycles
  (4.09 us) is dropped and counted, between 3,521 and 3,552 cycles after
  it arrived. The cycles are not counted while the ingress is held by a
  slice that is busy with paired records.
* A pivot at or below 2^-6 is replaced by 2^-6, and the result is flagged
  in egr_tag bit 16. The factors of such a result are not those of the
  given covariance.
* Results leave in the order in which the slices formed their pairs and
  the egress granted them, not in the order in which their records
  arrived. A slice forms the pairs of different carriers in another
  order while records arrive back to back, and each carrier's results
  keep their order (Farmington-IRC Specification, sections 9.2 and 11).
* The SRAM contents are not cleared by reset.
* Carriers are assigned to slices by the carrier map. The slices are
  built with NUM_CMUL = 2, so a slice serves two carriers at the full
  update rate and the block serves 16 carriers. At reset carriers c and
  c + 8 go to slice c for c = 0 to 7. In release 1.x the slices have
  NUM_CMUL = 1, the block serves at most eight carriers, and carriers 8
  to 15 are not mapped at reset.
* The latency from the last ingress beat to the first egress beat is 211
  - 2c to 212 - 2c core_clk cycles in simulation, for a slice in column
  c (Farmington-IRC Specification, section 20.6), and 283 - 2c to 284 -
  2c cycles in release 1.x (section 18). A write pointer change that
  meets the first synchronizer flop inside its setup window adds one
  cycle at the ingress crossing, which no simulation shows.
* Release 1.0: the hand-off read-back compares with the layout tool's
  timer, which reads the top's worst setup slack at SS as 3.6 ps where the
  sign-off command reads 36.2 ps on the same layout (run R09). The two
  timers differ only at outputs whose delay counts from a reference
  register, and the hand-off SDC carries the layout tool's more
  pessimistic reading of those outputs, so a chip-level timer reading the
  views sees 3.8 ps at scan_out[7] at SS (run R10, section 11.4). The
  sign-off figures are the ones that the block is signed off at.
* Three slice mutants and one top mutant of the sign-off command's draw
  are not caught by the sign-off bench. Slice mutant 9 (cred_paired two
  cycles early) is caught by the port bench, make bench-ports, and
  mutants 90, 95 and 99 change no output, as make mutant-proofs,
  mutant-proofs-90 and mutant-proofs-99 prove, and make
  dual-mutant-proofs for release 2.0 (run R17) and dual-eco-mutant-proofs
  for release 2.1. Release 2.1 adds slice mutant 100 (the mark set in
  every WAIT cycle), which only the 2.1 hold-rule bench catches (make
  dual-eco-mutant-100).


11 Release 1.1
==============

11.1 Change
-----------

Release 1.1 adds the counters EGRESS_STALL (0x048) and INGRESS_HOLD
(0x04C) and reads 0x00010001 from VERSION (Farmington-IRC Interface
Specification, section 6). It was made as an ECO on the routed 1.0 top
(Farmington-IRC Specification, section 19). The slices, the top's ports,
pins, outline and supply grid and the place of every 1.0 cell are those of
release 1.0, so the floorplan, the supply bumps, the power-up and reset
behaviour and the test protocol of sections 1 to 9 stand unchanged.

11.2 Hand-off views
-------------------

make handoff writes the 1.1 top's views beside 1.0's, into
build/handoff/irc_top-eco/, under the design's name irc_top and with the
files of section 2. Its LEF must equal release 1.0's, which make handoff
checks byte for byte. The read-back of every mode and corner is described
in section 2, and the 1.1 views read back within 0.001 ps in every mode
and corner (run R11).

11.3 Clocks and scan
--------------------

The 66 new registers are on core_clk and hang on 12 leaf buffers of the
1.0 tree, below one buffer of the level above, so the tree itself is that
of release 1.0. The clock report of the final layouts (make irc_top-clocks
and make eco-clocks) gives the following core_clk figures at the
registers of the top.

=======  =========  ======================  ===========  ======================  ===========
Release  Registers  SS min / mean / max     SS skew      FF min / mean / max     FF skew
                    (ps)                    (ps)         (ps)                    (ps)
=======  =========  ======================  ===========  ======================  ===========
1.0      5,924      485.8 / 504.7 / 512.4   26.5         268.7 / 277.2 / 289.9   21.3
1.1      5,990      486.2 / 505.5 / 518.3   32.1         268.8 / 277.7 / 290.8   21.9
=======  =========  ======================  ===========  ======================  ===========

Both stay within the report's limit of 58.1 ps. The port registers of
section 3 are unchanged but for egr_ready, which now also reaches the
register that samples a stall, so its first registers are 154 with 502.2 /
503.8 / 514.3 ps at SS and 270.2 / 271.8 / 288.1 ps at FF (make
eco-port-clocks). The latest outputs leave 809.1 ps (egr_data[19]), 890.1
ps (s_axil_rdata[21]) and 700.3 ps (s_axis_tready) after their clock pins
at SS.

The new registers are stitched into chain 2, between the chain's earlier
flops and u_event_counters.count_results[169], so chain 2 holds 807 top
flops and is 11,789 flops long. Every other chain keeps its 1.0 length
(section 8). In shift order from scan_in[2], the new registers are the
following, where EGRESS_STALL[n] and INGRESS_HOLD[n] are bit n of the
counters and the other two are their event registers::

    EGRESS_STALL[0]    INGRESS_HOLD[0]    INGRESS_HOLD[17]   INGRESS_HOLD[16]   EGRESS_STALL[17]   INGRESS_HOLD[18]
    INGRESS_HOLD[19]   EGRESS_STALL[29]   INGRESS_HOLD[30]   INGRESS_HOLD[20]   EGRESS_STALL[22]   EGRESS_STALL[25]
    EGRESS_STALL[21]   INGRESS_HOLD[25]   INGRESS_HOLD[29]   EGRESS_STALL[31]   INGRESS_HOLD[31]   EGRESS_STALL[30]
    INGRESS_HOLD[27]   INGRESS_HOLD[28]   INGRESS_HOLD[26]   EGRESS_STALL[26]   EGRESS_STALL[27]   EGRESS_STALL[24]
    INGRESS_HOLD[23]   INGRESS_HOLD[24]   EGRESS_STALL[23]   INGRESS_HOLD[21]   EGRESS_STALL[18]   EGRESS_STALL[19]
    EGRESS_STALL[20]   INGRESS_HOLD[22]   EGRESS_STALL[28]   EGRESS_STALL[13]   INGRESS_HOLD[13]   INGRESS_HOLD[14]
    egress_stall_q     INGRESS_HOLD[1]    INGRESS_HOLD[6]    ingress_hold_q     EGRESS_STALL[14]   EGRESS_STALL[15]
    INGRESS_HOLD[15]   EGRESS_STALL[16]   INGRESS_HOLD[2]    EGRESS_STALL[2]    EGRESS_STALL[5]    INGRESS_HOLD[3]
    INGRESS_HOLD[7]    EGRESS_STALL[10]   INGRESS_HOLD[10]   EGRESS_STALL[9]    EGRESS_STALL[11]   INGRESS_HOLD[11]
    EGRESS_STALL[8]    INGRESS_HOLD[8]    EGRESS_STALL[7]    INGRESS_HOLD[9]    INGRESS_HOLD[4]    EGRESS_STALL[6]
    INGRESS_HOLD[5]    EGRESS_STALL[1]    EGRESS_STALL[3]    EGRESS_STALL[4]    EGRESS_STALL[12]   INGRESS_HOLD[12]

11.4 Timing seen from the chip
------------------------------

The layout tool, which writes the hand-off constraints and reads them
back, and the sign-off timer read every input path of the top alike but
differ at outputs whose delay counts from a reference register. The
layout tool takes the early clock arrival at the reference register and
credits the pessimism of the shared clock path, while the sign-off timer
takes the late arrival and credits none. At scan_out[7] the two readings
differ by 48.2 ps, of which the +-5% derates of the functional constraints
give 33.5 ps (run R10). The hand-off SDC resolves every port budget with
the layout tool's reading, so a chip-level timer that reads the 1.0
netlist, SPEF and SDC of the top at SS sees 3.8 ps of setup slack at
scan_out[7], and 10.0 ps on the SS Liberty view, where sign-off reads
51.8 ps at that output and 36.2 ps at the worst path of the block.
scan_out[7] is static in functional operation.


12 Release 2.0
==============

12.1 Change
-----------

Release 2.0 is the two-carrier derivative (Farmington-IRC Specification,
section 20). It has the ports, pin sides, clocks, modes and test protocol
of release 1.1, and serves carriers c and c + 8 in slice c from reset, so
a chip that uses all 16 carriers needs no carrier map write. VERSION reads
0x00020000, and CARRIER_MAP1 resets to 0xFEDCBA98 (Farmington-IRC
Interface Specification, section 6). The changes that the chip sees are
given in the following table; the figures of release 2.0 come from its
release run R18.

=========================  ===========================  ===========================
Item                       Release 1.1                  Release 2.0
=========================  ===========================  ===========================
top outline                650.160 x 260.010 um         660.960 x 264.330 um
top area                   169,048 um2                  174,712 um2
slice outline              149.958 x 100.710 um         152.658 x 102.330 um
VERSION                    0x00010001                   0x00020000
CARRIER_MAP1 at reset      0x00000000                   0xFEDCBA98
carriers served            8                            16
ingress load, all served   31.3% of link_clk beats      62.6% of link_clk beats
egress load, all served    28.4% of core_clk beats      56.9% of core_clk beats
power at the workload, TT  285.4 mW                     303.3 mW
supply bumps               see section 5.3              744 VDD and 744 VSS sites
=========================  ===========================  ===========================

12.2 Pins
---------

Every pin keeps its side, and the north pins, which hold the AXI4-Lite
interface and the clocks, keep their order and move as one with the
centre of the north edge. Along the other sides the pin placer placed the
pins afresh within their regions, so their order changes, and 214 of the
579 pins are on another layer than in release 1.1. make dual-pin-moves
compares the final layouts of the two tops and gave the following moves
(lower left corner of the die at the origin in both).

=====  ====  ======================  ======================
Side   Pins  x move (um)             y move (um)
=====  ====  ======================  ======================
north  110   +5.440                  +4.320
south  22    -12.288 to +13.536      0
west   294   0 (within 0.008)        -30.684 to +37.152
east   153   +10.793 to +10.807      -28.604 to +34.560
=====  ====  ======================  ======================

12.3 Skew between the sites
---------------------------

The two records of one pair must reach the ingress at most 4 us apart,
counted per pair, so a difference of carrier order between the sites
counts against the bound (Farmington-IRC Interface Specification, section
7.1). This holds for release 1.x as well.

Past the bound the behaviour of release 2.0 is given in the Farmington-IRC
Interface Specification, section 7.5. In short: with one slice past the
bound at a steady pair difference, the ingress stalls once per RB time for
at most 38 + 2c cycles (44 cycles, 51 ns, in column 3), INGRESS_HOLD
counts the stall less one cycle, and the other slices lose no record;
past about 3,548 cycles the late records are dropped by age and counted,
and the ingress does not stall. A difference that moves through that
window while records are out, or several slices past the bound at once,
can stall the ingress for hundreds of cycles, without hold and without
being counted in INGRESS_HOLD (run R16); the chip should keep the sites
within the bound.

12.4 Hand-off views
-------------------

make dual-handoff-all writes the views of both derivative levels, with
the files of section 2, into build/handoff/dual/irc_slice/ and
build/handoff/dual/irc_top/, from the final databases and the sign-off
runs irc_slice-dual and irc_top-dual, reads every mode and corner back
alone, and writes the pin moves of section 12.2 to
build/handoff/dual/pin_moves.txt. In run R18 every mode and corner of
both levels read back within 0.001 ps of the final database.

12.5 Scan and clocks
--------------------

The derivative's slice chains start and end beside their scan ports on
the spine edge (Farmington-IRC Specification, section 20.8), so the
chains of the top keep the order of section 8 with these lengths:
11,598 flops on each core_clk chain but chain 7 (11,596), 187 on the
ctl_clk chain and 2,340 on the link_clk chain. The clock plan of section
3 stands.


13 Release 2.1
==============

13.1 Change
-----------

Release 2.1 changes one rule of release 2.0, the cause for which the
header decode holds the slices' arrival clocks (Farmington-IRC
Specification, section 21). A slice now marks itself congested while its
LDL engine cannot take its pairs, and raises cred_paired only while it is
marked, so a credit stall that comes from skew past the 4 us bound no
longer raises bcast_hold. It is a functional ECO on the routed release 2.0
databases: the ports, pins, pin layers, outlines, blockages, supply grid,
bumps, clocks, modes and test protocol of release 2.0 stand, and so do
sections 12.2 to 12.5. The changes that the chip sees are given in the
following table.

=========================  ===========================  ===========================
Item                       Release 2.0                  Release 2.1
=========================  ===========================  ===========================
VERSION                    0x00020000                   0x00020001
slice cred_paired          the slice holds an unread    the same, and the slice is
                           pair                         marked congested
bcast_hold, INGRESS_HOLD   also during a stall from     only during a stall on a
                           skew past the bound          congested slice
=========================  ===========================  ===========================

13.2 Behaviour past the bound and after back-pressure
-----------------------------------------------------

Within the 4 us bound and with egr_ready high the two releases behave the
same, and no hold is raised. The cases that differ are given in the
Farmington-IRC Interface Specification, section 7.6, and in short:

- One slice past the bound stalls the ingress once per RB time for at
  most 38 + 2c cycles (44 cycles, 51 ns, in column 3), without hold and
  without a count in INGRESS_HOLD. Its records past about 3,548 cycles
  leave by age on time, and no other slice stalls or loses a record.
- Egress back-pressure of any length holds the ingress through the stop
  and the drain with no record lost, while every slice is within the
  bound and no record is waiting to leave by age. In the drain an
  in-bound slice can stall without hold for at most 1 + 2c cycles.
- Egress back-pressure within about 3,600 cycles after records lost their
  partner (a silent site, a carrier-map change, a reset of the link or
  the control domain) delays their age drops by the held time. The
  ingress then stalls on that slice without hold in every RB time until
  its lag is paid back, up to 1,518 + 2c cycles a stall, and the sources
  must hold the lag, which was about 2,800 cycles after a stop of 3,000
  cycles. Pairs of other slices close to the bound can be lost in this
  case. Release 2.0 has the same exposure.
- Several slices past the bound at once add their stalls; above 84 cycles
  per RB time s_axis_tready stays low longer, and pairs of in-bound
  slices within about 45 cycles of the bound can be lost.

The bound is counted at the ingress. A source that resumes after
s_axis_tready was low should send the two sites' waiting records in their
order of arrival, since sending one site's records ahead of the other's
widens those pairs against the bound.

13.3 Hand-off views
-------------------

make dual-eco-handoff-all writes the views of both 2.1 levels, with the
files of section 2, into build/handoff/dual-eco/irc_slice/ and
build/handoff/dual-eco/irc_top/, from the ECO databases and the sign-off
runs irc_slice-dual-eco and irc_top-dual-eco, and reads every mode and
corner back alone. The slice's LEF is that of release 2.0, and its
Liberty has 2.0's pins with timing tables written again from the ECO
database. Power at the workload is 35.8 mW a slice and 303.3 mW for the
top, as in release 2.0 (run R21). In run R22 every mode and corner of
both levels read back within 0.001 ps of the ECO database (the top's
port paths at FF). The top's worst hold in the layout tool's timer is
+0.121 ps at FF, on the path from egr_ready to the egress output
registers that release 2.0 has too.


14 Release 2.2
==============

14.1 Change
-----------

Release 2.2 changes the age of a record in the slice's aligner once egress
back-pressure has held the ingress within the record's life (Farmington-IRC
Specification, section 22). Such a record then ages by the positions of
its own carrier's later records at its site, and a record whose partner
is not due leaves as soon as its stream reaches the end of its life. A
record that arrives outside a drain and that no hold touches ages as in
release 2.1. It is a functional ECO on the routed release 2.1 databases:
the ports, pins, pin layers, outlines, blockages, supply grid, bumps,
clocks, modes and test protocol of release 2.1 stand, and so do sections
12.2 to 12.5. The changes that the chip sees are given in the following
table.

=========================  ===========================  ===========================
Item                       Release 2.1                  Release 2.2
=========================  ===========================  ===========================
VERSION                    0x00020001                   0x00020002
age of a record after a    unheld cycles since its      the positions of its
hold or in a drain         arrival                      stream, with release 2.1's
                                                        age as a backstop
=========================  ===========================  ===========================

14.2 Behaviour after back-pressure
----------------------------------

Within the 4 us bound, and at the mission rate with no hold, the two
releases behave the same. The cases that differ are given in the
Farmington-IRC Interface Specification, section 7.7, and in short:

- After an egress stop of any length, a slice whose partner site is
  silent, whose partners were lost in a link reset or whose partners are
  more than 3,600 cycles late no longer stalls the ingress without hold
  while 13 or more records per RB time pass the decode. The exception is
  one stall per carrier, of at most 364 + 2c - 4n cycles, when a partner
  site falls silent near the bound. The lag after a stop is repaid at the
  43 cycles per RB time that the LDL engines have to spare.
- A partner 3,517 to 3,600 cycles late is waited for until its stream has
  stood for 320 cycles, so such a slice stalls the ingress in the drain.
- Records stranded by a carrier-map change or a control reset behave as in
  release 2.1: a stop within their life delays their age drops, and the
  ingress then stalls without hold until its lag is paid back.
- The sources must keep each carrier's place within its RB time at a site
  within 32 cycles over 16 RB times, and a record of a site that starts
  3,376 cycles or more behind the other can be lost when a hold or a drain
  falls within its life.

14.3 Hand-off views
-------------------

make dual-age-handoff-all writes the views of both 2.2 levels, with the
files of section 2, into build/handoff/dual-age/irc_slice/ and
build/handoff/dual-age/irc_top/, from the ECO databases and the sign-off
runs irc_slice-dual-age and irc_top-dual-age, and reads every mode and
corner back alone.
