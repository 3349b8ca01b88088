===================================
Farmington-IRC Chip Integration
===================================

1 Block
=======

irc_top is delivered as a hard macro of about 570 x 228 um on ASAP7. It
contains eight hardened irc_slice instances and 32 fakeram7_128x64
macros. It routes signals on M1 to M7 and needs its supply from an M8 and
M9 mesh above it. The ingress pins are on the west edge, the egress pins
on the east edge, the AXI4-Lite pins with core_clk, ctl_clk and their
resets on the north edge around its centre, and the scan pins on the south
edge. Port functions and timing are given in the Farmington-IRC Interface
Specification and the Farmington-IRC Specification, section 16.


2 Hand-off Views
================

The views handed to chip integration are listed in the following table.
They are built from a clean checkout of the repository.

================  =======================================  ================================================
View              Levels                                   Content
================  =======================================  ================================================
GDS               irc_slice, irc_top (slices merged)       final layout
LEF               irc_slice, irc_top                       abstract with pins, blockages and supply pins
Liberty           irc_slice, irc_top                       timing model per corner, slow (SS) and fast (FF)
netlist           irc_slice, irc_top                       routed Verilog netlist with scan chains stitched
SPEF              irc_slice, irc_top                       extracted parasitics per corner
SDC               irc_slice, irc_top                       one file per mode, func and scan
================  =======================================  ================================================

The Liberty views are written from constraints without the driving-cell
lines, one corner per session, so that each view holds its own corner's
arcs. The SRAM macro has a typical view only, so every timing figure that
includes it is an estimate derated by 10%.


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
the final layout (run R07, make irc_top-port-clocks). First registers are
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
and the logic enters reset two edges of its clock after the pin falls. The resets may be applied alone or
together, in any order. The effect of each reset alone is given in the
Farmington-IRC Specification, section 13.

The configuration registers are cleared by ctl_rst_n only. A core reset
alone keeps the configuration and clears the event counters, and a link
reset alone keeps both but loses the beats queued in the ingress FIFO.
While link_rst_n or core_rst_n is asserted, and for two link_clk edges
after both are released, s_axis_tready is low.


5 Power
=======

The block has one supply (VDD) and one ground (VSS). The static IR-drop
limit of 3% per rail is divided as 2% in the top and 1% in the slices, so
the chip's grid must deliver the supply to the block's M9 mesh with no
more drop than the chip's own share allows. Each of the 32 SRAM macros is
counted at 3 mW at full activity, 96 mW in all. This is an estimate,
because the macro has no characterized power.


6 Scan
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


7 Known Limitations
===================

The following limits apply to the delivered block.

* The SRAM macro's timing and power are typical-only estimates. Timing
  derates the macro by 10%.
* A record whose partner has not arrived within 3,520 core_clk cycles
  (4.09 us) is dropped and counted, between 3,521 and 3,552 cycles after
  it arrived. The cycles are not counted while the ingress is held by a
  slice that is busy with paired records.
* A pivot at or below 2^-6 is replaced by 2^-6, and the result is flagged
  in egr_tag bit 16. The factors of such a result are not those of the
  given covariance.
* Results of different slices leave in round-robin order, not in the
  order in which their records arrived.
* The SRAM contents are not cleared by reset.
* Carriers are assigned to slices by the carrier map. The slices are
  built with NUM_CMUL = 1, so a slice serves one carrier at the full
  update rate and the block serves at most eight carriers. At reset
  carrier s goes to slice s for s = 0 to 7, and carriers 8 to 15 are not
  mapped.
