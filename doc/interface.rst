=======================================
Farmington-IRC Interface Specification
=======================================

1 Interfaces
============

irc_top receives site records on a 256-bit AXI4-Stream ingress on
link_clk, returns one result of eight 128-bit beats per paired RB on a
valid/ready egress on core_clk, and is configured through an AXI4-Lite
slave on ctl_clk. Its eight slices, irc_slice, are placed inside it and
see only core_clk. Every port is a scalar or a packed vector, and every
active-low signal ends in _n. The timing budgets of the ports are given in
the Farmington-IRC Specification, section 16.


2 Ports of irc_top
==================

The ports of the top are listed in the following table. A transfer on the
ingress, the egress and each AXI4-Lite channel takes place at a rising
edge of its clock at which both valid and ready are high.

==================  ===  =====  ==========  ==============================================================
Port                Dir  Width  Clock       Meaning
==================  ===  =====  ==========  ==============================================================
core_clk            in   1                  core clock, 860.16 MHz
ctl_clk             in   1                  register clock, core_clk divided by two, synchronous
link_clk            in   1                  ingress clock, 390.625 MHz, asynchronous
core_rst_n          in   1      async       core reset, active low
ctl_rst_n           in   1      async       register file reset, active low
link_rst_n          in   1      async       ingress reset, active low
s_axis_tdata        in   256    link_clk    record beat (section 4.1)
s_axis_tuser        in   33     link_clk    record header, read on beat 0 only (section 4.1)
s_axis_tvalid       in   1      link_clk    beat valid
s_axis_tlast        in   1      link_clk    set on beat 1 of a record
s_axis_tready       out  1      link_clk    beat accepted, low from the second link_clk edge after
                                            link_rst_n or core_rst_n falls until both are synchronized
                                            out of reset
s_axil_awaddr       in   12     ctl_clk     write byte address
s_axil_awvalid      in   1      ctl_clk     write address valid
s_axil_awready      out  1      ctl_clk     write address accepted
s_axil_wdata        in   32     ctl_clk     write data
s_axil_wstrb        in   4      ctl_clk     write byte strobes
s_axil_wvalid       in   1      ctl_clk     write data valid
s_axil_wready       out  1      ctl_clk     write data accepted
s_axil_bresp        out  2      ctl_clk     write response, OKAY 00 or SLVERR 10
s_axil_bvalid       out  1      ctl_clk     write response valid
s_axil_bready       in   1      ctl_clk     write response accepted
s_axil_araddr       in   12     ctl_clk     read byte address
s_axil_arvalid      in   1      ctl_clk     read address valid
s_axil_arready      out  1      ctl_clk     read address accepted
s_axil_rdata        out  32     ctl_clk     read data
s_axil_rresp        out  2      ctl_clk     read response, OKAY 00 or SLVERR 10
s_axil_rvalid       out  1      ctl_clk     read data valid
s_axil_rready       in   1      ctl_clk     read data accepted
egr_valid           out  1      core_clk    result beat valid
egr_ready           in   1      core_clk    result beat accepted
egr_data            out  128    core_clk    result beat (section 5)
egr_last            out  1      core_clk    set on beat 7 of a result
egr_tag             out  20     core_clk    result tag, valid on every beat (section 5.2)
scan_en             in   1                  scan shift enable, low in functional operation
test_mode           in   1                  test mode, low in functional operation
scan_in             in   10                 scan chain inputs
scan_out            out  10                 scan chain outputs, tied low in the RTL
==================  ===  =====  ==========  ==============================================================


3 Ports of irc_slice
====================

The ports of the slice are listed in the following table. Every port is
on core_clk, and rst is synchronous and active high. rst must be held for
at least one core_clk cycle. The slice has one parameter, NUM_CMUL
(default 1, accepted 1 to 3).

===================  ===  =====  =================================================================
Port                 Dir  Width  Meaning
===================  ===  =====  =================================================================
core_clk             in   1      core clock
rst                  in   1      reset, synchronous, active high
bcast_valid          in   1      a broadcast beat for this slice
bcast_first          in   1      beat 0 of a record
bcast_last           in   1      beat 3 of a record
bcast_data           in   128    beat k carries word 2k in [63:0] and word 2k+1 in [127:64]
bcast_header         in   33     record header in the tuser layout, valid with bcast_first
bcast_hold           in   1      stops the aligner's arrival clock while asserted
cred_free            out  2      bit s high returns one credit of site s in that cycle
cred_paired          out  1      the slice holds a paired record that its engine has not taken (from
                                 release 2.1 only while marked congested, section 7.6)
res_pending          out  1      the formatter holds a complete result that has not been popped
res_pop              in   1      one-cycle request for the pending result
res_valid            out  1      result beat valid
res_last             out  1      beat 7 of a result
res_data             out  128    result beat k, result bits [128k+127:128k]
res_tag              out  17     result tag (section 5.2), valid on every beat
cfg_diag_load        in   16     diagonal loading, unsigned Q1.15
cfg_sketch_scale     in   16     sketch scaling, unsigned Q4.12
evt_result           out  1      one-cycle pulse per result handed to the formatter
evt_floor            out  1      one-cycle pulse, in the cycle of its evt_result, for each such
                                 result with the floor flag set
evt_age_drop         out  2      bit s pulses for each site-s record dropped by age
evt_order_drop       out  2      bit s pulses for each site-s record dropped as behind the
                                 other site's head
scan_en              in   1      scan shift enable
test_mode            in   1      test mode
scan_in              in   4      scan chain inputs
scan_out             out  4      scan chain outputs, tied low in the RTL
===================  ===  =====  =================================================================


4 Record Layout
===============

4.1 Ingress beats
-----------------

A site record is two ingress beats, beat 0 with the covariance and then
beat 1 with the sketch, on which s_axis_tlast is set. The header is read
from s_axis_tuser on beat 0, and tuser on beat 1 is ignored. The header
fields are given in the following table.

==========  ======================================================
tuser bits  Field
==========  ======================================================
[0]         site, 0 for A and 1 for B
[4:1]       carrier, 0 to 15
[13:5]      RB, 0 to 272
[16:14]     group, 0 to 6
[20:17]     block exponent e0 of sketch vector 0
[24:21]     block exponent e1 of sketch vector 1
[28:25]     block exponent e2 of sketch vector 2
[32:29]     block exponent e3 of sketch vector 3
==========  ======================================================

Beat 0 carries 16 signed 16-bit Q1.15 values, value k at tdata bits
[16k+15:16k], in the order of the following table. The entries below the
diagonal are the conjugates of those given.

=======  ==============================
Values   Entry
=======  ==============================
0 to 3   R00, R11, R22, R33 (real)
4, 5     R01 real, imaginary
6, 7     R02 real, imaginary
8, 9     R03 real, imaginary
10, 11   R12 real, imaginary
12, 13   R13 real, imaginary
14, 15   R23 real, imaginary
=======  ==============================

Beat 1 carries sketch vector v (0 to 3) at tdata bits [64v+63:64v].
Sample n (0 to 3) of a vector, which belongs to antenna n, lies at bits
[16n+15:16n] within it, with the real part in [7:0] and the imaginary part
in [15:8], each signed Q1.7.

The 512-bit record is {beat 1, beat 0}. Word w (0 to 7) is record bits
[64w+63:64w], so words 0 to 3 hold the covariance and words 4 to 7 the
sketch vectors 0 to 3. Broadcast beat k carries words 2k and 2k+1.

4.2 Malformed and unmapped records
----------------------------------

The header decode drops the following records whole, and counts each in
DROP_MALFORMED:

* a record whose RB is above 272 or whose group is above 6,
* a single beat with s_axis_tlast set where beat 0 is expected (that beat
  alone is dropped),
* a record whose beat 1 has s_axis_tlast clear. That beat is taken as the
  last beat of the record, and decoding starts again at the next beat.

A well-formed record of a carrier whose map entry is not enabled is
dropped and counted in DROP_UNMAPPED. A record that is both malformed and
unmapped is counted as malformed. Both drops are decided when beat 1
reaches the header decode.


5 Result Layout
===============

5.1 Result
----------

A result is 1,024 bits and leaves as eight beats, beat k carrying result
bits [128k+127:128k]. Entry n (0 to 27) of X = L^-1 lies at bits
[32n+31:32n], with the real part in [15:0] and the imaginary part in
[31:16], each signed Q4.12. The entries are the strict lower triangle in
column-major order, as given in the following table.

=========  ==========================================
Entries n  Element (row, column)
=========  ==========================================
0 to 6     (1,0), (2,0), (3,0), (4,0), (5,0), (6,0), (7,0)
7 to 12    (2,1) to (7,1)
13 to 17   (3,2) to (7,2)
18 to 21   (4,3) to (7,3)
22 to 24   (5,4) to (7,4)
25, 26     (6,5), (7,5)
27         (7,6)
=========  ==========================================

Bits [896+16i+15:896+16i] hold the inverse pivot 1/d_i (i = 0 to 7),
unsigned Q7.9. Beats 0 to 6 therefore carry the inverse factor and beat 7
the inverse pivots.

5.2 Tags
--------

The slice's res_tag is 17 bits, and the top extends it to egr_tag by
adding the slice number. Both are valid on every beat of a result. The
carrier, RB and group are those of the site A record. The fields are
given in the following table.

============  ==========================================================
egr_tag bits  Field
============  ==========================================================
[8:0]         RB
[11:9]        group
[15:12]       carrier
[16]          pivot floor flag, set if any pivot was at or below 2^-6
[19:17]       slice, 0 to 7 (egr_tag only)
============  ==========================================================


6 Register Map
==============

The register file is an AXI4-Lite slave with 32-bit registers at byte
addresses, on ctl_clk. Its registers are listed in the following table.
The counters count on core_clk, wrap modulo 2^32 and reset to 0. The
column "From" gives the first release that has the register. Release 1.0
answers the addresses of release 1.1 as unmapped.

==============  ===============  ======  ==========  =====  =========================================================
Offset          Name             Access  Reset       From   Content
==============  ===============  ======  ==========  =====  =========================================================
0x000           ID               RO      0x49524331  1.0    "IRC1"
0x004           VERSION          RO      0x00010001  1.0    major version in [31:16], minor in [15:0] (0x00010000
                                                            in release 1.0, 0x00020000 in release 2.0, 0x00020001
                                                            in release 2.1)
0x010           DIAG_LOAD        RW      0x00000000  1.0    [15:0] diagonal loading d, unsigned Q1.15
0x014           SKETCH_SCALE     RW      0x00001000  1.0    [15:0] sketch scaling s, unsigned Q4.12 (1.0 at reset)
0x020           CARRIER_MAP0     RW      0xFEDCBA98  1.0    carriers 0 to 7, nibble c at bits [4c+3:4c]
0x024           CARRIER_MAP1     RW      0x00000000  1.0    carriers 8 to 15, nibble c-8 at bits [4(c-8)+3:4(c-8)]
                                                            (reset 0xFEDCBA98 in release 2.0)
0x030           COUNTER_CLEAR    WO      \-          1.0    writing 1 to bit 0 with wstrb[0] set clears every
                                                            counter, reads as 0
0x040           DROP_MALFORMED   RO      0           1.0    records dropped as malformed
0x044           DROP_UNMAPPED    RO      0           1.0    records of carriers that are not enabled
0x048           EGRESS_STALL     RO      0           1.1    core_clk cycles with egr_valid high and egr_ready low
0x04C           INGRESS_HOLD     RO      0           1.1    core_clk cycles in which the header decode holds the
                                                            slices (bcast_hold) while it waits for a credit
0x100 + 0x10s   RESULTS[s]       RO      0           1.0    results of slice s (s = 0 to 7)
0x104 + 0x10s   FLOORED[s]       RO      0           1.0    results of slice s with the floor flag set
0x108 + 0x10s   DROP_AGE[s]      RO      0           1.0    records of slice s dropped by age, both sites
0x10C + 0x10s   DROP_ORDER[s]    RO      0           1.0    records of slice s dropped as behind the other
                                                            site's head
==============  ===============  ======  ==========  =====  =========================================================

A carrier map nibble holds the enable in bit 3 and the slice number in
bits [2:0]. A map may enable at most two carriers in any slice. A map
that enables more is outside the rating, and records of every slice can
then be lost. At reset carriers 0 to 7 are enabled, carrier s going to
slice s, and carriers 8 to 15 are not enabled. A slice serves one carrier
at the full update rate (Farmington-IRC Specification, section 3).
Release 2.0 serves two carriers in every slice, and at reset carrier s + 8
goes to slice s as well (Farmington-IRC Specification, section 20).

An access to an address that is not in the map, or that is not a
multiple of 4, gets SLVERR, and a read of it returns 0. A write to a
read-only register gets SLVERR and has no effect. A write to
COUNTER_CLEAR gets OKAY whatever its data. Writes to RW registers honour
s_axil_wstrb byte by byte. Bits of a RW register beyond those listed read
as 0 and ignore writes.

The register file takes one write and one read at a time. The write
address and write data channels are independent and may complete in
either order. Each is refused (ready low) from its own handshake until the
write has taken effect. The write takes effect at the edge that raises
s_axil_bvalid, which is the edge after both have been accepted, and a
second write takes effect only after the response of the first has been
taken.
A read returns the register as it was at the edge that completes its
address handshake, before any write that takes effect at that edge, and
s_axil_arready stays low while s_axil_rvalid is high. A counter is read as
its core_clk value at that edge.


7 Handshakes
============

7.1 Ingress
-----------

s_axis_tready may be low in any cycle, and the source must hold a beat,
its header and tlast until the beat is accepted. The ingress FIFO holds 8
beats. tready falls when the FIFO is full, which happens when a record
waits in the header decode for a credit of its slice and site.

The two records of one pair (one carrier, RB and group, one from each
site) must reach the ingress at most 4 us (3,441 core_clk cycles) apart,
counted between the first beats of the two records themselves. The bound
holds in every release. A difference of carrier order between the sites
counts against it, so with opposite orders the sites' streams must stay
closer than 4 us by the spread of the carriers within an RB. A record
whose partner arrives later than that can be dropped by age and is counted
in DROP_AGE (Farmington-IRC Specification, sections 9.3 and 20.3).

7.2 Egress
----------

Each result leaves as eight consecutive transfers, beat 0 to beat 7, and
the beats of two results never interleave. Once egr_valid is high,
egr_data, egr_last and egr_tag stay unchanged until the beat is
transferred. The output registers load whenever egr_ready is high or
egr_valid is low, so egr_valid never waits for egr_ready, and egr_ready
may wait for egr_valid. Results of one slice leave in the order in which
the slice formed them, which keeps each carrier's order but not the order
of arrival across carriers (Farmington-IRC Specification, section 9.2).
Results of different slices follow the grant order, in ascending slice
number from the slice after the last one granted, slice 0 first after
reset, and are not otherwise ordered.

7.3 Slice results
-----------------

The slice raises res_pending while its formatter holds a complete result.
A res_pop in cycle t makes the slice drive the eight beats in cycles t+2
to t+9, with res_valid high in each of them and res_last in t+9, without
gaps, and res_pending is low from cycle t+2. The beats cannot be stopped.
res_pop is allowed only while res_pending is high, and not again until
res_valid of the popped result has been seen at the slice. The formatter
takes the next result from the engine only after the last beat has been
sent, so res_pending can rise again at t+10 at the earliest.

7.4 Credits
-----------

The header decode starts with 32 credits for each slice and site. It
spends one on the first broadcast beat of a record, and gets one back for
each cycle in which the slice's cred_free bit of that site is high. The
slice returns one credit for every slot that it frees, after the slot's
last word has been read, or at once for a slot dropped by age or order.
It returns at most one credit per site and cycle, so cred_free can stay
high for several cycles. cred_paired is high while the slice holds a pair
that has not been read in full into its joint load unit. When the last
pair held is freed, cred_paired falls in the first cycle in which cred_free
can return that pair's credits, never earlier (Farmington-IRC
Specification, section 9.4). From release 2.1 cred_paired is high only
while the slice is also marked congested (section 7.6).

7.5 Past the skew bound
-----------------------

This section applies to release 2.0, with two carriers in every slice. A
pair difference beyond the 4 us bound of section 7.1 affects the ingress
only when the site A records of both carriers of a slice arrive back to
back, case (c) of the Farmington-IRC Specification, section 20.4. The
other carrier orders reach the age limit before their credits run out. The
effect of one slice past the bound, with the other slices within it and
records at the mission spacing, is given in the following table, where
D is the pair difference and c the slice's column.

=========================  ========================================  ====================================
Pair difference D          What the slice does                       Ingress
=========================  ========================================  ====================================
up to 3,510 - 2c cycles    pairs every record                        no stall
3,510 - 2c to 3,517        pairs every record                        one stall per RB time, on the
cycles                                                               second carrier's site A record
3,517 to about 3,548       pairs a record only where a hold has      as above while the slice stalls;
cycles                     stopped its arrival clock; either it      no stall once it drops
                           stalls and pairs every record, or it
                           drops about half of the pairs by age
beyond about 3,548         drops each site A record by age and the   no stall
cycles, or no partner      late partner by age or order
=========================  ========================================  ====================================

These figures hold for a pair difference that stays in one row while a
slice's records are out, 16 RB times.

The second carrier's record needs the credit that its own carrier took 16
RB times (3,600.8 cycles) earlier. That credit comes back when the earlier
pair is read, D + 91 + 2c cycles after the earlier site A record, because
that pair waits for the joint load behind the first carrier's pair. The
record waiting in the decode has a queued partner, so no age drop can end
the stall, and only the pair read does. The pair forms only while the
site A record has not been found expired, at a pair difference of at most
3,517 cycles plus 31 cycles of the age sweep. The stall is therefore at
most 3,548 + 91 + 2c - 3,600.8 = 38 + 2c cycles, 44 cycles (51.2 ns) in
column 3, once per RB time of 225.05 cycles. Past about 3,548 cycles each
site A record leaves by age, and its credit is back 3,531 + 2c to
3,562 + 2c cycles after its own record, before the 3,600.8 cycles at
which it is needed.

During the stall no record of any slice leaves the ingress FIFO. The FIFO
fills and s_axis_tready falls for a few link_clk cycles at a time. The
stalled slice holds the waiting pair, so cred_paired is high and the
decode raises bcast_hold from the second cycle of the stall to its last.
Every slice's arrival clock stops for those cycles, and
INGRESS_HOLD counts them, one fewer than the stall cycles of each stall,
since cred_paired and the awaited credit reach the decode in the same
cycle. A stall of one cycle is not counted. A pair of another slice that
is within the bound therefore ages only by the last cycle of the stall and
the few cycles in which the FIFO drains behind it, well inside the 73
cycles that the age limit keeps beyond the bound (Farmington-IRC
Specification, section 20.5).

Stalls of several slices add up. Above the 84 cycles per RB time that the
ingress has to spare at the mission rate, s_axis_tready stays low for
longer and the sources fall behind for as long as the skew lasts. When a
slice with a silent or much later partner site shares the ingress with
slices inside the window, the hold of the latter stops the former's age
check while its credits are still out, so records of the former wait in
the decode for an age drop. Those stalls raise no hold and are not counted
in INGRESS_HOLD. They end when the oldest record ages out, at most 3,562 +
2c cycles without hold after it was sent. The credit timing gives no bound
for the stalls of this combined case: a scratch run with slice 3 silent and
other slices inside the window saw stalls without hold of up to 126 cycles,
and pairs of slice 0 within the bound paired at ages of up to 3,489 cycles
against the limit of 3,520. No such pair was dropped in that run, but the
figures of this section hold only for one slice past the bound at a time.

A pair difference that moves through the window and beyond while
records are out is not bounded by these figures either. The slice's own
holds stop its arrival clock, so pairs planned 3,600 cycles apart still
form, and site A records that follow 5,000 cycles ahead of their partners
wait longer for their age drop. The testbench's run past_bound (section
20.7 of the Farmington-IRC Specification), which steps one slice at a
time from 3,504 to 5,000 cycles in one stream, saw holds of up to 67
cycles and stalls without hold of up to 654 cycles. The ingress fell
behind, so that pairs of other slices that the sources sent within the
bound reached it up to 4,034 cycles apart. None of them was dropped, and
every result was correct, but the stall cycles without hold are not
counted in INGRESS_HOLD, and the credit timing gives them no bound. The
run lists this as its failing part. A hold itself always ends with the pair read, within one
joint-load time of 72 cycles while egr_ready is high.

No case deadlocks. Every stall ends with a pair read, or with an age drop
that needs no record from the ingress. Once the pair differences are back
within the bound the credits return before they are needed, the sources'
backlog drains at the spare rate of the ingress, and records left without
a partner leave by age or order within the age limit.

7.6 Release 2.1
---------------

Release 2.1 raises the hold for one cause only: a slice whose LDL engine
cannot take its pairs, because egress back-pressure has stopped its
results or the offered rate exceeds the engine's. The slice marks itself
congested from the first cycle in which its joint load unit waits for the
engine beyond its one normal cycle, and stays marked until the joint load
unit is idle and no pair is unread. Its cred_paired output now means that
the slice is marked and holds a pair that has not been read in full.
While the slice is marked, cred_paired rises and falls exactly as in
release 2.0. The header decode is unchanged and raises bcast_hold while
it waits for a credit of a slice whose cred_paired is high, and
INGRESS_HOLD counts those cycles as before. With egr_ready high and
records at the mission spacing no slice is marked, so no hold is raised,
whatever the pair differences.

The behaviour past the 4 us bound and after back-pressure is given in the
following table for a slice in column c, with H the cycles of hold within
the life of a record that leaves by age (Farmington-IRC Specification,
sections 21.3 to 21.8).

=========================================  ===============================================================
Case                                       Release 2.1
=========================================  ===============================================================
egress stopped for any time, every slice   the ingress is held through the stop and the drain, and no
within the bound, no record that leaves    record is dropped
by age
one slice past the bound, steady or        one stall per RB time of at most 38 + 2c cycles, without hold;
moving difference                          records past about 3,548 cycles leave by age; other slices do
                                           not stall and drop nothing
several slices past the bound              at most 38 + 2c stall cycles each per RB time, longer and held
                                           when the others' stalls delay a slice's loads; above 84 cycles
                                           per RB time s_axis_tready stays low longer and the sources fall
                                           behind, by at most about 44 + 2c cycles within one record's
                                           life; in-bound slices can stall without hold, and pairs within
                                           about 45 cycles of the bound can be lost
records that leave by age (silent site,    no stall, or at most 3 + 2c + 2c_p cycles without hold while a
partner past the bound, map change,        slice in column c_p is past the bound
control reset, link reset), H = 0
the same, H > 0                            stalls S without hold of at most H + 2c - 38 cycles and never
                                           more than 1,518 + 2c; pairs of other slices within S - 76
                                           cycles of the bound can then be lost, once H exceeds 114 - 2c
=========================================  ===============================================================

With one slice outside the bound at a time, the last row is the one case
in which records within the bound can be lost: egress back-pressure
within about 3,600 cycles after records were stranded by a silent site, a
map change or a reset of the link or the control domain. Release 2.0 has
the same exposure. A core reset clears
the marks with the slices. The bound is counted at the ingress, so a
source that sends one site's waiting records ahead of the other's after
s_axis_tready was low widens those pairs, and that counts against it.
Sources that interleave the two sites' waiting records in their order of
arrival keep the pairs as they were.

7.7 Release 2.2
---------------

Release 2.2 keeps the age of release 2.1 for a record that arrives
outside a drain and that no hold touches. Once egress back-pressure has
held the ingress within a record's life, or the record arrived while the
slices were draining, its age follows the stream of its own carrier and
site at the slice, that is the positions (RB and group) of the carrier's
later records, and cycles count only within the last RB time of its life
and while the stream stands still (Farmington-IRC Specification, section
22). Such a record whose partner is not due when its stream reaches the
end of its life is dropped at once. An egress stop therefore no longer
delays the age drop of a record whose partner site is silent, whose
partner was lost, or whose partner is past the bound, against the records
that need its slot. VERSION reads 0x00020002. The ports, their timing and
INGRESS_HOLD are those of release 2.1.

The rule asks one thing of the sources besides the 4 us bound of section
7.1 and the position order of each carrier's records: a carrier's place
within its RB time at a site, the time of its record at the ingress
against the RB time grid of 225.05 cycles, may move by at most 32 cycles
(37.2 ns) between any two of its records up to 16 RB times apart. The
move matters only for a record in stream time, whose partner must come
within 320 cycles after the partner site's previous record of the
carrier, which leaves 59 cycles for decode stalls between the two at the
largest move.

The behaviour after back-pressure is given in the following table for a
slice in column c, with H the cycles of hold within the life of a record
that leaves by age and n the records per RB time at the ingress.

=========================================  ===============================================================
Case                                       Release 2.2
=========================================  ===============================================================
egress stopped for any time, every slice   held through the stop and the drain, no record dropped
within the bound
silent site, partner more than 3,600       no stall without hold while n >= 13, but one stall per
cycles late, link reset, H > 0             carrier of at most 364 + 2c - 4n cycles when a site falls
                                           silent near the bound; the lag is repaid at the 43 cycles per
                                           RB time that the LDL engines have to spare
partner 3,517 to 3,600 cycles late, H > 0  the record waits until its partner's stream has stood for 320
                                           cycles, so the ingress stalls without hold in the drain
records stranded by a map change or a      as release 2.1 (section 7.6)
control reset, H > 0
the same cases, H = 0                      as release 2.1
=========================================  ===============================================================

The first pairs of a site that starts, or resumes after standing for
3,584 cycles, 3,376 cycles or more behind the other site can be lost if
a hold or a drain falls within their life. Behind the one stall of a
site that falls silent near the bound, and behind the stalls of a partner
3,517 to 3,600 cycles late, pairs of other slices within the bound can be
lost when the stall exceeds the 59 cycles that their partner's interval
leaves, so the 4 us bound is not absorbed in those two cases. The figures
hold for the LDL engine of release 2.0 to 2.2, which starts an RB every
91 cycles.

8 Concurrent Requests
=====================

Requests that can meet on one address or resource are resolved as given
in the following table.

=====================================================  ===================================================================
Case                                                   Outcome
=====================================================  ===================================================================
broadcast write and pair read of a site buffer in      The write wins. A write to either site holds the read of both
one cycle                                              sites, which is issued again in the next cycle. Only the latency
                                                       of that RB changes.
records of both sites for one carrier, RB and group    They pair, whichever site arrives first. The arrival order is
                                                       free within the age limit.
two records of one site for one carrier, RB and group  The first pairs with the other site's record. The second waits
                                                       as head. It pairs with the other site's next record if that is
                                                       for the same RB and group, and is otherwise dropped by the
                                                       order rule when that record arrives, or by age if none does.
AXI4-Lite read and write in one cycle                  They are independent. A read whose address handshake falls on
                                                       the edge at which a write to the same register takes effect
                                                       returns the old value.
carrier map write while records are in flight          The new map takes effect at the next record boundary in the
                                                       header decode. A record already started goes whole to the slice
                                                       of the old map.
DIAG_LOAD or SKETCH_SCALE write while an RB is         Each slice samples both registers in one cycle once per RB, so
being processed                                        every result uses the values that both held in that cycle.
egr_ready low while egr_valid is low                   No effect. The output registers load the next beat regardless.
egr_ready changes while egr_valid is high              A beat is transferred at each edge at which both are high, and
                                                       is held while egr_ready is low.
two slices with pending results                        Grant by whole result, in ascending slice number from the slice
                                                       after the last one granted, slice 0 first after reset.
res_pop while res_pending is low, or a second          Not allowed. The top never issues it.
res_pop before the first beat of the popped result
credit return and credit spend for one slice and       Both take effect. The count is unchanged.
site in one cycle
a drop and a read release of one site in one cycle     Two credits are owed. They are returned in consecutive cycles.
a counter event near a COUNTER_CLEAR write             An event in the core_clk cycle that ends at the edge at which
                                                       the write takes effect, or later, is counted after the clear,
                                                       so the counter reads 1 (or 2 for drops of both sites). An event
                                                       one cycle earlier is cleared.
a reset of the logic behind a port, asserted while     s_axis_tready and the AXI4-Lite ready outputs fall on the second
transfers are offered                                  edge of their clock after the pin, s_axil_bvalid and
                                                       s_axil_rvalid on the third ctl_clk edge, egr_valid on the third
                                                       core_clk edge. A result cut short at the egress is not resumed.
=====================================================  ===================================================================
