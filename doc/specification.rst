=============================
Farmington-IRC Specification
=============================

1 Description
=============

Farmington-IRC is the uplink interference-rejection engine of a C-RAN hub
that serves two-site clusters of four-antenna sites. For every resource
block (RB) and two-symbol group, each site sends one record that holds its
local 4x4 interference-plus-noise covariance and a sketch of four
block-scaled projected sample vectors. The engine pairs the two records of
an RB, forms the joint 8x8 Hermitian covariance

.. math::

   R = \left[\begin{matrix} R_A + dI & C \\ C^H & R_B + dI \end{matrix}\right]

where C is the cross block formed from the two sketches and d is the
diagonal loading, factors it as R = L D L^H with L unit lower triangular,
and returns the inverse factor L^-1 together with the inverse pivots 1/d_i.
The equalizer cluster uses these factors to whiten the joint received
signal.

The design is built on ASAP7 for 860.16 MHz, seven times the 122.88 MHz
NR sample rate. Every alignment buffer is built from fakeram7_128x64 macros,
because the 256x64 macro of the original plan has been withdrawn from the
kit.


2 Levels and Names
==================

The design has two levels. The slice is hardened once and placed eight
times under the top, which holds the common logic. The levels are listed
in the following table.

=========  =========  ==========================  ===================  ===============
Level      Module     Instances                   Cells at synthesis   Sign-off name
=========  =========  ==========================  ===================  ===============
slice      irc_slice  u_slice0 to u_slice7        about 39,400 each    irc_slice
top        irc_top    1                           about 27,800 own     irc_top
=========  =========  ==========================  ===================  ===============

The cell counts are those of synthesis at the slow corner, with the
slice's four macros and its clock gates included (39,396 at NUM_CMUL = 1)
and the top's own cells counted without the slices (27,825). The sign-off
limits allow twice each count.

The slice has one parameter, NUM_CMUL, the number of complex multipliers in
its LDL engine. Values from 1 to 3 are accepted, and the default is 1. The
top instantiates every slice without a parameter override, so the slice's
default is the value that is built. NUM_CMUL was fixed by the first
synthesis of the whole slice, to the value whose cell count comes nearest
the first estimate of 27,000. The counts of that synthesis at the slow corner, with the four
macros and the clock gates included, are given in the following table.

========  ======  ===============================
NUM_CMUL  Cells   Difference from 27,000
========  ======  ===============================
1         38,851  +11,851
2         41,206  +14,206
3         44,672  +17,672
========  ======  ===============================

NUM_CMUL = 1 comes nearest, so it is built, and a slice serves one
carrier. Every value lies well above the estimate, because the matrix
store of the LDL engine and the aligner are each about 10,000 cells, while
one complex multiplier adds only 2,400 to 3,500. The carriers per slice and
the throughput limit of section 3 follow from this value.

Carriers are assigned to slices by the carrier map (Farmington-IRC
Interface Specification, section 6). At reset, carrier s is served by
slice s for s = 0 to 7, and carriers 8 to 15 are not mapped.

The units of each level are listed in the following tables, in the order
in which data passes through them.

=====================  =========================  ==============================================
Top unit               Clock                      Function
=====================  =========================  ==============================================
ingress FIFO           link_clk to core_clk       8 entries of tdata, tuser and tlast
header decode          core_clk                   256-to-128 width change, map lookup, drops,
                                                  credit counters
broadcast pipeline     core_clk                   one register stage per slice column
credit return          core_clk                   one register stage per column, east to west
result collector       core_clk                   one 128-bit stage per column, west to east
egress arbiter         core_clk                   grant schedule, output FIFO, skid buffer,
                                                  output registers
event counters         core_clk                   32-bit counters of section 10
register file          ctl_clk                    AXI4-Lite slave
reset synchronizers    each clock                 one per reset pin, plus cross-domain copies
=====================  =========================  ==============================================

=====================  ==============================================================
Slice unit             Function
=====================  ==============================================================
site buffer A and B    32 records per site on two fakeram7_128x64 banks each,
                       headers in flops
aligner                per-carrier queues, pairing, order and age drops, credits
joint load             cross-covariance array and forming of the joint matrix
LDL engine             matrix store of two contexts, NUM_CMUL complex multipliers,
                       pivot reciprocal, inverse factor
output formatter       one result buffer, eight beats per request
=====================  ==============================================================


3 Data Rates and Cycle Budgets
==============================

A carrier of 100 MHz has 273 RBs, and every RB is updated seven times per
0.5 ms slot, once per two-symbol group. A slice serves one carrier and
therefore receives

.. math::

   273 \times 7 = 1{,}911 \text{ RBs per slot.}

A slot lasts 0.5 ms x 860.16 MHz = 430,080 core_clk cycles, so the slice
has 430,080 / 1,911 = 225.05 cycles per RB. A slice that served two
carriers would have 112.5 cycles per RB, and the two-carrier limit of 104
cycles keeps 8% of that as spare. At NUM_CMUL = 1 a slice serves one
carrier, and the same spare gives the limit of this specification:

.. math::

   2 \times 104 = 208 \text{ cycles per RB}, \qquad 208 / 225.05 = 0.92

The slice must therefore accept a new RB every 208 cycles or fewer. At
NUM_CMUL = 1 the LDL engine starts an RB every 168 cycles (section 7.2),
40 cycles within the limit. This interval is the figure
rb_interval_cycles of the testbench's workload run, which offers records
at the full ingress rate so that the slice, and not the offered load, sets
the interval. The run with seed 1 measured 168.00 cycles.

With one carrier per slice the design serves eight carriers, which give
30,576 records and 15,288 results per slot over both sites. The header
decode sends at most one record every four core_clk cycles. The top's
interfaces are sized for 16 carriers, twice that traffic. The loads of
both cases are given in the following table.

=======================  =====  =========  ====================  ===========  ============
Interface                Width  Clock      Beats                 8 carriers   16 carriers
=======================  =====  =========  ====================  ===========  ============
ingress (AXI4-Stream)    256    link_clk   2 per site record     31.3%        62.6%
broadcast bus            128    core_clk   4 per site record     28.4%        56.9%
egress (valid/ready)     128    core_clk   8 per result          28.4%        56.9%
=======================  =====  =========  ====================  ===========  ============

At eight carriers the ingress carries 61.2 M records/s in 122.3 M beats/s
against 390.625 MHz, and the broadcast bus and the egress each carry
244.6 M beats/s against 860.16 MHz.


4 Record and Result Formats
===========================

A site record is 512 bits and arrives as two 256-bit ingress beats. Beat 0
holds the site's covariance R_A or R_B as 16 signed 16-bit codes, the four
real diagonal entries and the six complex entries above the diagonal.
Beat 1 holds the sketch, four vectors of four complex samples with 8-bit
real and imaginary parts. The header travels in s_axis_tuser with beat 0
and gives the site, the carrier (0 to 15), the RB (0 to 272), the group
(0 to 6) and one 4-bit block exponent per sketch vector. Inside the chip
the record is kept as eight 64-bit words, words 0 to 3 for the covariance
and words 4 to 7 for sketch vectors 0 to 3.

A result is 1,024 bits and leaves as eight 128-bit beats. It holds the 28
complex entries of L^-1 below the diagonal in column-major order, followed
by the eight inverse pivots. A 20-bit tag accompanies every beat and names
the RB, group, carrier and slice, and carries the pivot floor flag.

The bit positions of every field are given in the Farmington-IRC Interface
Specification, section 4.


5 Number Formats, Rounding and Saturation
=========================================

All arithmetic is on integer codes, and the reference model of the slice
arithmetic follows these rules bit for bit. The formats are listed in the
following table.

===========================  ====================  ==========================
Quantity                     Format                Code of 1.0
===========================  ====================  ==========================
covariance R_A, R_B          signed Q1.15          32768 (not reachable)
sketch samples               signed Q1.7           128 (not reachable)
block exponents e_v          unsigned, 0 to 15     not applicable
diagonal loading d           unsigned Q1.15        32768
sketch scaling s             unsigned Q4.12        4096
engine format E (C, M, A)    signed Q2.14          16384
L and X = L^-1               signed Q4.12          4096
inverse pivots               unsigned Q7.9         512
===========================  ====================  ==========================

Rounding is round half up on the arithmetic value, and every stored value
saturates to 16 bits. With x an integer and s a shift,

.. math::

   \mathrm{rnd}(x, s) = \left\lfloor \frac{x + 2^{s-1}}{2^s} \right\rfloor
   \quad (s > 0), \qquad \mathrm{rnd}(x, 0) = x

.. math::

   x \ggg s = \left\lfloor \frac{x}{2^s} \right\rfloor, \qquad
   \mathrm{sat16}(x) = \min(\max(x, -32768), 32767)

A Q1.15 code x is converted to format E by e(x) = rnd(x, 1). The conjugate
of a stored complex value z = (re, im) is conj(z) = (re, sat16(-im)).
Products inside the elimination use the exact conjugate, without
saturation.


6 Cross Block and Joint Matrix
==============================

6.1 Cross block
---------------

The cross block C is 4x4 complex, with row p for antenna p of site A and
column q for antenna q of site B. For sketch vector v, let a be sample p
of site A's vector v and b sample q of site B's vector v, and let
sh_v = e_v(A) + e_v(B). Each vector contributes a times conj(b), shifted
right by sh_v:

.. math::

   t_{re} = (a_{re} b_{re} + a_{im} b_{im}) \ggg sh_v, \qquad
   t_{im} = (a_{im} b_{re} - a_{re} b_{im}) \ggg sh_v

The four terms are summed separately for the real and imaginary parts, and
the sums are scaled by the sketch scaling s:

.. math::

   C_{pq} = \mathrm{sat16}(\mathrm{rnd}(\textstyle\sum_v t \cdot s,\ 11))

The cross-covariance array has four complex multiply-accumulate cells. It
forms one row of one vector's products per cycle, so the block takes
16 cycles per RB.

6.2 Joint matrix
----------------

The joint matrix M is 8x8 Hermitian in format E. Only its lower triangle,
diagonal included, is formed (36 entries). Rows and columns 0 to 3 belong
to site A and 4 to 7 to site B. The diagonal is real:

.. math::

   M_{ii} = \mathrm{sat16}(e(R_{ii}) + e(d))

with R = R_A for i < 4 and R = R_B, index i - 4, for i >= 4. The record
carries the entries above the diagonal of each site's block, so the lower
entries are formed from their conjugates. The entries below the diagonal
(i > j) are given in the following table, with e applied to the real and
imaginary parts separately.

=====================  ====================================
Region                 Entry M_ij
=====================  ====================================
i, j < 4               e(conj(R_A[j][i]))
i, j >= 4              e(conj(R_B[j-4][i-4]))
i >= 4 > j             e(conj(C[j][i-4]))
=====================  ====================================

The joint load unit sends the 36 entries to the LDL engine in column-major
order, (0,0), (1,0) to (7,0), (1,1) and so on to (7,7).

The joint matrix need not be positive definite, because the cross block
comes from 8-bit sketches and not from the full sample set. Section 7.3
gives the rule for a pivot at or below zero.


7 Elimination
=============

7.1 Arithmetic
--------------

The engine factors M in place and forms X = L^-1 as it goes. The working
matrix A starts as M in format E, and L and X are signed Q4.12. The pivot
floor is FLOOR = 256, which is 2^-6 in format E. For each column
j = 0 to 7, in this order:

1. The pivot p = A_jj is taken. If p <= FLOOR, p is replaced by FLOOR and
   the result's floor flag is set.
2. The reciprocal (m_j, n_j) = recip(p) of section 7.3 is formed.
3. The column is scaled, for i > j, separately for the real and imaginary
   parts:

   .. math::

      L_{ij} = \mathrm{sat16}(\mathrm{rnd}(A_{ij} \cdot m_j,\ 17 - n_j))

4. The trailing matrix is updated from the unscaled column, for k > j and
   i >= k:

   .. math::

      P = L_{ij} \cdot \overline{A_{kj}}, \qquad
      A_{ik} = \mathrm{sat16}(A_{ik} - \mathrm{rnd}(P, 12))

   where the product is complex at full precision
   (P_re = L_re A_re + L_im A_im, P_im = L_im A_re - L_re A_im). On the
   diagonal (i = k) only the real part is kept and the imaginary part is 0.
5. The inverse factor is updated, for i > j:

   .. math::

      X_{ij} = \mathrm{sat16}(-L_{ij}), \qquad
      X_{ic} = \mathrm{sat16}(X_{ic} - \mathrm{rnd}(L_{ij} \cdot X_{jc},\ 12))
      \quad (c < j)

The values A_kj and A_ij read in column j are those before column j
scales anything. Every element receives its updates in increasing j, and
any schedule that keeps that order per element gives the same result.
The outputs are X_ij for i > j, the inverse pivots
rnd(m_i x 2^n_i, 6) in Q7.9, and the floor flag, which is the OR over the
eight columns.

7.2 Schedule
------------

Each RB needs 168 complex products, which are listed in the following
table.

=======================  ==================================  ========
Step                     Count                               Products
=======================  ==================================  ========
column scaling           7 + 6 + ... + 1                     28
trailing update          28 + 21 + 15 + 10 + 6 + 3 + 1       84
inverse factor update    0 + 6 + 10 + 12 + 12 + 10 + 6 + 0   56
total                                                        168
=======================  ==================================  ========

The scaling multiplies a complex entry by a real value. The negation that
starts each X entry costs no product.

The engine keeps two matrix contexts of 36 complex entries each, so that
its multipliers work on one RB while the other RB waits for a reciprocal.
Within one RB the only long wait is the pivot reciprocal, because a
column's scaling needs m_j and every other product of the column needs the
scaled column. The engine runs a modulo schedule that is generated by a
script from these dependencies. A new RB is started every II cycles
(the initiation interval), in the two contexts by turns. Every RB is done
at most 2 x II - 40 cycles after its start, so that 40 cycles remain for
loading the next RB into the same context. Every entry of the matrix is
owned by one multiplier, which applies all of that entry's updates, so
each element receives its updates in the order of section 7.1. The
schedule uses the following latencies:

* a product issued in cycle t is written back at the end of cycle t + 3,
* a pivot presented to the reciprocal in cycle c is used in cycle c + 6
  (section 7.3).

With NUM_CMUL multipliers the products alone take 168 / NUM_CMUL cycles
per RB. The schedules found by the generator are given in the following
table, with the cycle of the done pulse counted from the start of the RB.

========  ====================  ===================  ======================
NUM_CMUL  Product bound         Interval II          Start to done
========  ====================  ===================  ======================
1         168                   168                  177
2         84                    91                   105
3         56                    88                   106
========  ====================  ===================  ======================

The built value, NUM_CMUL = 1, starts an RB every 168 cycles, within the
limit of section 3. Its latency from the last loaded entry of an RB to the
done pulse that hands the result to the formatter is 180 cycles.

The joint load unit takes one pair at a time. It needs 8 cycles to take
the words of a pair and 60 steps to form the joint matrix and send its 36
entries into a free context.

7.3 Pivot reciprocal
--------------------

The reciprocal takes a pivot p in format E after the floor, so
256 <= p <= 32767, and returns a mantissa m and a shift n with

.. math::

   \frac{1}{p / 2^{14}} \approx \frac{m}{2^{15}} \cdot 2^{n}

It works in three steps.

1. Normalization. n = 14 - floor(log2 p), from 0 to 6, and q = p x 2^n,
   which has bit 14 set.
2. Seed. The index k = q[13:8] selects the Q1.15 seed

   .. math::

      y_0 = \mathrm{SEED}[k] = \left\lfloor \frac{2^{22} + \lfloor (129 + 2k)/2 \rfloor}{129 + 2k} \right\rfloor

   which runs from 32514 at k = 0 down to 16448 at k = 63.
3. One Newton step of two multiplies:

   .. math::

      t = \mathrm{rnd}(q \cdot y_0,\ 14), \quad
      \varepsilon = 2^{16} - t, \quad
      m = \min(\mathrm{rnd}(y_0 \cdot \varepsilon,\ 15),\ 32767)

The relative error of m x 2^n against 1/p is below 10^-4 over the whole
input range. Every pivot at or below 256, zero and negative values
included, gives the reciprocal of 256 and sets the floor flag. The flag is
carried in bit 16 of the slice's result tag and counted in FLOORED of the
register map.

The unit takes seven cycles from the pivot's final value to its use by the
next multiply, registered input and output included. It is fully
pipelined and accepts a pivot every cycle. A pivot presented in cycle c
passes the stages in the following table, and the engine's multiplier
captures m and n at the end of cycle c + 6.

=====  =================================================================
Cycle  Work
=====  =================================================================
c      pivot from the matrix store, captured in the input register
c+1    floor comparison, leading-one detection, normalization shift and
       seed table lookup
c+2    first Newton multiply q x y0
c+3    rounding of t and the error term
c+4    second Newton multiply, y0 x (epsilon - 2^15)
c+5    rounding, sum with y0, captured in the output register
c+6    m, n and the flag from the output register to the multiplier
=====  =================================================================

Because t lies between 32514 and 33020 over the whole input range, the
second multiply works on epsilon - 2^15 (10 bits, signed), and
m = y0 + rnd(y0 (epsilon - 2^15), 15), which is equal to the form above.
m never exceeds 32766, so the clamp needs no logic.


8 Alignment Buffer
==================

8.1 Organization
----------------

Each slice holds 32 records of each site. A record's eight words are kept
in SRAM and its 33-bit header in flops. The original plan placed each
site's records in one 256x64 macro. That shape has been withdrawn, so each
site buffer is rebanked onto two fakeram7_128x64 macros, four per slice
and 32 in the design. The banks are word interleaved, as shown in the
following table.

=========  ===============  =====================================
Bank       Words            Address (7 bits)
=========  ===============  =====================================
bank 0     0, 2, 4, 6       {slot[4:0], word[2:1]}
bank 1     1, 3, 5, 7       {slot[4:0], word[2:1]}
=========  ===============  =====================================

A broadcast beat k carries words 2k and 2k+1, so it writes one word into
each bank at address {slot, k} in the same cycle. A record is written in
four consecutive cycles.

8.2 Read path
-------------

The pair stream reads one 64-bit word per cycle per site. In cycle t the
address and the bank select (word bit 0) are registered, and both macros
of the site are clocked at the end of cycle t. In cycle t+1 the registered
bank select chooses between the two macro outputs, and the chosen word is
captured in the read data register at the end of cycle t+1. A word read
therefore still takes one cycle from address register to data register,
bank select included, as with the single macro.

The macro's Liberty has a typical view only (clock to output 218 ps,
setup and hold 50 ps), so sign-off derates it by 10% and its figures are
estimates. At SS the read path allows

.. math::

   1{,}162.6 - 35 - 240 - 50 = 837.6 \text{ ps}

for the bank select mux and the wire from the macro pins to the data
register, where 35 ps is the setup uncertainty, 240 ps the derated access
and 50 ps the setup at the data register. About 830 ps is the working
figure for that path.

A broadcast write and a pair read in one cycle collide on the macros.
The write wins, because the broadcast bus has no back-pressure. Both sites
read the same word index in the same cycle, so a write to either site
holds the read of both, and the read is issued again in the next cycle.

8.3 Withdrawn shape
-------------------

The flow's macro list is built by a script from the installed kit, and it
leaves out fakeram_256x64. A check of every synthesized and routed netlist
shows that no instance of that macro remains.


9 Aligner and Credits
=====================

9.1 Queues
----------

Each site has a free list of its 32 slots. For every carrier (16) and
site, the aligner keeps a queue of slots in arrival order, so records are
never paired across carriers. Every record is stamped on arrival with the
value of a 12-bit cycle counter, its arrival time.

9.2 Pairing
-----------

Whenever both queues of a carrier have a head, the two heads are compared
by their RB and group. A pair is formed when both are equal. The paired
records are read as a pair stream (section 8.2) into the joint load unit,
site A's word and site B's word of the same index in one cycle, and their
slots are freed once every word has been read.

The examine stage takes one carrier every four cycles, the lowest-numbered
of those with a new record, a new head or an expired head. While records
arrive back to back, a pair, an order drop or an age drop of a higher
carrier therefore waits until the lower carriers have been served, and
pairs of different carriers can be formed in another order than their
records arrived. Each carrier's pairs keep their order.

When the two heads differ, the head that is earlier in slot order is
dropped at once, its slot is freed and the drop is counted. The position
in the slot of a record is

.. math::

   \mathrm{seq} = \mathrm{group} \times 273 + \mathrm{rb}, \qquad 0 \le \mathrm{seq} < 1{,}911

and site A's head is the earlier one when
(seq_B - seq_A) mod 1,911 lies in 1 to 955. Otherwise site B's head is
the earlier one. Without this rule a carrier whose queues have lost step,
after a map change or a reset with skewed sites, would never pair again.

9.3 Age limit
-------------

An unmatched head whose age exceeds AGE_LIMIT = 3,520 cycles is dropped,
its slot freed and the drop counted, whether or not the buffer is full.
The age is the count of the arrival clock since the record's stamp. The
age check visits one slot per site per cycle, so it passes every slot once
in 32 cycles, and a head is found expired at an age between 3,521 and
3,552 cycles, the limit plus at most 32 cycles of the sweep. Counted in
unheld cycles from the head's first beat at the slice port, evt_age_drop
pulses at the port that age plus 6 cycles later, when the aligner's
examine stage is free. The slot's credit follows on cred_free one cycle
later, or later when other credits of the site are owed. A head whose
carrier has a head at the other site is not dropped by age, because it is
paired or dropped by the order rule instead.

The limit is the 4 us of inter-site skew that the buffer must absorb
(3,441 cycles) plus 79 cycles for the credit loop, 4.09 us in all. Paired
records are never dropped. A site that stops sending therefore holds the
ingress for at most the age limit, and records stranded by a map change
leave the buffer within it.

The arrival clock stops while the slice's bcast_hold input is asserted.
The header decode raises the hold while it is stalled waiting for a
credit of slice s and slice s holds at least one paired record that its
engine has not yet taken, and the hold reaches every slice through the
broadcast stages. In that state the ingress is blocked by a slice that is
busy, not by skew, so no partner can reach any slice and no age may
advance. Without the freeze, egress back-pressure would fill the slices
with paired records, block the ingress and age out good records. A slice
whose buffer is full of unmatched records raises no hold, so its age
drops go on and free the ingress.

9.4 Credits
-----------

The header decode holds 32 credits for every slice and site. A record is
sent on the broadcast bus only when its slice and site has a credit, and a
record that has none stalls the decode and, through the ingress FIFO, the
ingress. A slot read as part of a pair returns its credit after its last
word has been read, and a dropped slot returns it at once. The slice
returns at most one credit per site and cycle, and owes the rest to the
following cycles. The credit loop passes one broadcast stage per column on
the way out and one credit stage per column on the way back, and the 79
cycles of the age limit cover it.

The slice's cred_paired output is high while the slice holds a pair that
its pair stream has not read in full. When the last word of a pair is read
from the site buffers in cycle t, the pair's two slots are freed at the
end of cycle t+1, and the first cycle in which cred_free can return their
credits, one per site, is t+3. If the slice holds no other pair,
cred_paired falls in cycle t+3, never earlier. Outside reset both bits of
cred_free are therefore high in every cycle in which cred_paired falls.

The credit stages delay cred_paired and cred_free alike, so the header
decode sees cred_paired fall in the cycle in which the pair's credit
reaches it, and its hold ends with its stall. An earlier fall is not safe.
It would end the hold while the decode still waits for a credit of a busy
slice, and the arrival clock of every slice would run for those cycles,
against the rule of section 9.3.


10 Configuration and Counters
=============================

The register file on ctl_clk holds the diagonal loading, the sketch
scaling and the carrier map, and the top copies them to core_clk. A slice
samples cfg_diag_load and cfg_sketch_scale once per RB, in the cycle in
which its pair stream delivers word 0, and uses those two values for the
whole RB. A register write in the middle of an RB therefore never mixes
old and new values in one result.

The header decode looks up the carrier map when it takes beat 0 of a
record from the ingress FIFO, so a change of the map takes effect at the
next record boundary, and a record in progress is sent whole to the slice
of the old map. Records already in a slice stay there, and any that no longer find
a partner leave by the order drop or the age limit.

The event counters are 32 bits wide, on core_clk in the top, so that a
one-cycle event pulse is never missed. They wrap modulo 2^32 and are
cleared by core reset or by a write to COUNTER_CLEAR, in the first
core_clk cycle after the write takes effect. An event in the core_clk
cycle that ends at the edge at which the write takes effect, or later, is
counted after the clear, and an event one cycle earlier is cleared
(Farmington-IRC Interface Specification, sections 6 and 8). The register
file reads them over the synchronous core-to-ctl path.

Release 1.1 adds two counters of the same kind, which show why records
can age out (section 9.3). EGRESS_STALL counts the core_clk cycles in
which egr_valid is high and egr_ready is low. INGRESS_HOLD counts the
core_clk cycles in which the header decode holds the slices' arrival
clocks, that is the cycles in which bcast_hold is asserted. A stall on a
slice that holds only unmatched records raises no hold and is not counted,
since its age drops go on. Like the other counters, each samples its event
in a register of u_event_counters, counts it one cycle later and keeps the
event of the clearing cycle. Release 1.1 reads 0x00010001 from VERSION.


11 Egress
=========

Each slice's formatter holds one complete result and raises res_pending.
The arbiter grants whole results to the eight slices in ascending slice
number from the slice after the last one granted, slice 0 first after
reset.
A grant is a res_pop to the slice, whose eight beats follow without gaps
and are never stopped, so the collector has no ready. The pop request
travels west along a chain of one register stage per column, and the
beats travel east along the collector, one register stage per column,
into the output FIFO. Each column also has one broadcast stage and one
credit stage.

The arbiter issues each grant ahead of time, at the cycle that lets the
granted result's first beat follow the previous result's last beat on the
collector without a gap. The grant is decided from the arbiter's own
registers in the cycle in which it is issued. That cycle follows from the
round trip of the slice's column c, from the grant to the first beat at
the input of the output FIFO:

.. math::

   T_c = (4 - c) + 2 + (4 - c) = 10 - 2c \text{ cycles}

for the pop stages from the east end back to column c, the slice's two
cycles from res_pop to its first beat, and the collector stages from
column c to the east end (10, 8, 6 and 4 cycles for columns 0 to 3). The
slice's res_pending reaches the arbiter through the same collector
stages, so a granted slice is not considered again for T_c + 1 cycles. A
grant is issued only while the output FIFO has room for every beat
already granted and not yet read. The output FIFO holds
8 + 10 + 2 = 20 beats, a whole result plus the longest round trip plus
two cycles from a write to its read, so that grants need not wait for the
FIFO while egr_ready is high. The tag is the same on every beat of a
result, so the FIFO stores it once per result, in four entries, because
20 beats touch at most four results.

The FIFO feeds a two-entry skid buffer, whose room depends on its own
count only, and the output registers at the east edge, which drive
egr_valid, egr_last, egr_data and egr_tag. The
output registers load whenever egr_ready is high or egr_valid is low, with
egr_ready taken straight from the pin, so a beat stays on the pins exactly
while the receiver is not ready, and a receiver that waits for egr_valid
before raising egr_ready is served. Nothing else in the top depends on
egr_ready within the cycle, and the skid buffer covers the cycle that the
FIFO needs to see a beat leave.


12 Clocks
=========

The design has three clocks, listed in the following table.

=========  ===========  ===================  ====================  ==================================
Clock      Period (ns)  Frequency            Pin                   Reaches
=========  ===========  ===================  ====================  ==================================
core_clk   1.162574     860.16 MHz           north edge, centre    top core logic, slices, SRAMs
ctl_clk    2.325149     430.08 MHz           north edge, centre    register file
link_clk   2.560        390.625 MHz          west edge             ingress FIFO write side
=========  ===========  ===================  ====================  ==================================

ctl_clk is core_clk divided by two outside the chip, with its rising edge
on every second rising edge of core_clk. The constraints declare it as a
clock generated from core_clk at its own pin, so paths between the two
are timed as synchronous. Its tree is built with a root delay that matches
the insertion of core_clk at the registers that cross between them, so
that hold on those paths needs no delay chain. link_clk is asynchronous to
both. The only crossings are the ingress FIFO pointers and the reset
synchronizers.

In the scan mode all three pins carry the 100 MHz shift clock.


13 Resets
=========

13.1 Reset structure
--------------------

Each clock has its own active-low reset pin: core_rst_n, ctl_rst_n and
link_rst_n. A pin may be asserted and released at any time. It is
sampled by a synchronizer of two flops on its own clock, so each domain
enters reset on the second rising edge of its clock after the pin falls
and stays in reset until the second rising edge after the pin rises.
Every flop uses the synchronized reset synchronously, because the kit's
scan flops have no asynchronous reset. The synchronizer has no
asynchronous clear for the same reason: a clear would carry the pin's
assertion straight into the synchronous reset inputs, at any time in the
clock cycle.
Each slice gets its reset rst, active high, from the second of two
registers behind the core reset synchronizer, and registers it once more
on entry. The core and link reset pins also have a synchronizer each on
the other side of the ingress FIFO, so each side of the FIFO is held in
reset while either pin is asserted.

No port accepts a transfer while the logic behind it is in reset.
s_axis_tready is low while the write side of the ingress FIFO is in
reset, that is from the second link_clk edge after link_rst_n or
core_rst_n falls until both have been synchronized out of reset. A beat
accepted in those two edges is cleared with the FIFO. egr_valid is low
from the third core_clk edge after core_rst_n falls. s_axil_awready,
s_axil_wready and s_axil_arready are low while the register file is in
reset, and no response is valid from the third ctl_clk edge after the pin
falls.

13.2 Each reset alone
---------------------

The effect of each reset asserted alone is given in the following table.

===========  ==============================================================  ==============================================
Reset        Clears                                                          Keeps
===========  ==============================================================  ==============================================
core_rst_n   all core logic of the top: the header decode with its credits   the register file, the configuration and the
             (back to 32), every broadcast, credit and collector stage, the  AXI4-Lite handshakes
             arbiter, output FIFO, skid buffer and output registers
             (egr_valid low) and the event counters. The slices get rst two
             cycles later. Both pointer sets of the ingress FIFO clear, and
             s_axis_tready is low.
link_rst_n   both pointer sets of the ingress FIFO, so the beats queued in   every other unit, the register file and the
             it are lost, and s_axis_tready is low                           counters
ctl_rst_n    the register file, whose registers return to their reset        every core and link unit, and the counters,
             values and reach the core one cycle later. The AXI4-Lite ready  which keep running
             outputs are low during the reset, and no response is valid
             from the third ctl_clk edge after the pin falls.
===========  ==============================================================  ==============================================

Both pointer sets of the ingress FIFO stay clear until both of its sides
have left reset, so a reset of either side empties the whole FIFO and no
stale entry is read. Under a link reset alone the header decode finishes
a record that it has already begun to send, which takes up to three more
cycles. Its remaining beats come from the FIFO entries, which the read
side keeps until the record's last beat has been sent and clears
afterwards. A record that the decode has not begun to send is not sent
and not counted. A slice therefore never receives part of a record. A
configuration returned to its reset values by ctl_rst_n is taken up by the
rules of section 10, the carrier map at the next record boundary and the
settings at the next RB. The SRAM contents are not cleared by any reset,
and a slot is not read before a record has been written to it.

13.3 Minimum length
-------------------

Every reset pin must be held asserted for at least 40 ns, which is 15.6
link_clk, 34.4 core_clk and 17.2 ctl_clk cycles. Every synchronizer
takes the pin on its second edge, and each part of the design is cleared
within the number of edges of its own clock given in the following
table, counted from that edge.

==================================================  ================  ========
Part                                                Edges             Time
==================================================  ================  ========
slice flops (two top registers, the slice's entry   4 core_clk        4.7 ns
register, then the flop)
header decode, stages, egress, event counters       1 core_clk        1.2 ns
ingress FIFO read side, after a core reset          up to 2 core_clk  2.3 ns
ingress FIFO read side, after a link reset during   up to 4 core_clk  4.7 ns
a record
ingress FIFO write side and its pointer             1 link_clk        2.6 ns
synchronizer
register file and its AXI4-Lite handshakes          1 ctl_clk         2.3 ns
==================================================  ================  ========

The top needs the pin for about two link_clk and three core_clk cycles
(8.6 ns). A link reset must hold the read side of the ingress FIFO until
the header decode has sent the rest of a record it has begun, up to three
core_clk cycles, and each side of the FIFO must have cleared before the
other side's copy of the reset, a two-flop synchronizer on that side's
clock, is released. The minimum length of 40 ns leaves a margin of more
than four times. After the pin is released, each domain stays in reset
for two more edges of its clock, and the slices for five more core_clk
edges.


14 Test
=======

The design uses full scan with muxed scan flops. Clock gating uses ICGx1
cells behind a wrapper, and every gate's test enable is driven by
test_mode. In test mode the reset synchronizers pass the reset pin
straight to the flops, so the resets are controlled from the pins.

The scan ports are scan_en, test_mode, scan_in and scan_out. The top has
10 chains and each slice has 4. A chain never mixes clock domains, every
domain has at least one chain, and the chains are divided among the
domains in proportion to their flops. No chain ends on a synchronizer's
first stage. The RTL declares the scan ports and ties scan_out low, and
the chains are stitched in the layout flow. The top concatenates each
slice's four chains with one of its own core_clk chains: chain N runs from
scan_in[N] through the top's flops of its band and then through the four
chains of the slice beside that band, to scan_out[N]. Chains 8 and 9 hold
the ctl_clk and link_clk flops. Shift runs at 100 MHz on all three clock
pins. In release 1.1 the 66 new registers stand in chain 2 (section 19.2).


15 Floorplan
============

15.1 Slice
----------

The slice is a 1.5:1 landscape rectangle, with every port on its spine
edge (south in its own frame). The core follows from the synthesized
netlist at a start utilization of 53% (cells and macros over the core
area). The cells take 6,275 um^2 and the four macros of 16.72 x 21.60 um
take 1,445 um^2:

.. math::

   (6{,}275 + 1{,}445) / 0.53 = 14{,}566\ \mu m^2 = 147.798 \times 98.550\ \mu m

With a 1.08 um ring around the core, the die is 149.958 x 100.710 um
(15,102 um^2). This outline is the slice's die area goal. The two
banks of site A stand in the north-west corner and those of site B in the
north-east corner, against the core edges with their pins facing the
centre. The cross-covariance array sits between them, the matrix store and
LDL engine in the middle, and the formatter and port registers along the
spine edge. The slice routes on M1 to M6 and brings its supplies out on
M6.

15.2 Top
--------

The top is a 5:2 rectangle of 650.160 x 260.010 um (169,048 um^2, the
top's die area goal). Its slices sit in two rows of four, the north row
in R0 and the south row mirrored (MX), so that every slice faces the
spine. Column c (0 to 3, west to east) holds u_slice<c> in the north row
and u_slice<c+4> in the south row. The width is four slices and five
channels of 10 um, rounded up to the slices' placement grid, and the
height follows from the aspect ratio:

.. math::

   650.16 \ge 4 \times 149.958 + 5 \times 10, \qquad 260.01 = 2 \times 100.71 + 43.47 + 2 \times 7.56

Channels between slices and between a slice and the die edge are at most
12 um wide (10.07 um between columns and at the east and west edges, 7.56
um at the north and south edges). The spine, 43.47 um high, holds the
top's logic in data-flow order, the ingress FIFO at the west end and the
egress registers at the east end, with the broadcast, credit and collector
stages of each column at the middle of that column. The register file sits
at the centre of the spine, below the central north channel that brings
the AXI4-Lite and clock pins down on M7.

The pin sides are given in the following table.

==========================================  ===========
Pins                                        Edge
==========================================  ===========
s_axis_*, link_clk, link_rst_n              west
egr_*                                       east
s_axil_*, core_clk, ctl_clk, core_rst_n,    north, centre
ctl_rst_n
scan_*, test_mode                           south
==========================================  ===========

The top routes signals on M1 to M7 and carries power on an M8 and M9 mesh,
joined to the slices' M6 straps.


16 Timing Budgets
=================

16.1 Ports of the top
---------------------

Setup is checked at SS (0.63 V, 100 C) and hold at SS and FF. The setup
uncertainty is 3% of each period and the hold uncertainty 8 ps. The time
left inside the top for each port group is given in the following table.

==================  =========  ===========  ==============  ===========  ==============
Ports               Clock      Period (ps)  Outside (ps)    Setup unc.   Inside (ps)
==================  =========  ===========  ==============  ===========  ==============
egr_*               core_clk   1,162.6      756             35           371.6
s_axis_*            link_clk   2,560.0      1,024           77           1,459.0
s_axil_*            ctl_clk    2,325.1      1,046           70           1,209.1
==================  =========  ===========  ==============  ===========  ==============

Every port budget counts from the mean clock arrival at the registers of
its port group, as sign-off times it after the clock tree is built. That
mean arrival is the reference to which the chip's clock tree balances the
registers on the other side of each interface: the equalizer cluster's
registers on the egress, the MAC's on the ingress and the AXI master's on
the register file. The chip's tree must therefore account for the
insertion delay from each clock pin of the top to its port registers,
given for SS and FF in the Farmington-IRC Chip Integration notes, section
3. Counted from the core_clk pin instead, the egress leaves 808.9 ps after
the clock edge at SS in the final layout, which the same notes give as
well.

The eight-way selection of the egress is done ahead in the collector and
the arbiter, so no logic stands between the output registers and the
pins. Their fanout from egr_ready (about 150 enables) runs through a
buffer tree of about 200 ps at SS.

16.2 Slice ports
----------------

Every slice port is on core_clk. The slice registers every input on
arrival and drives every output from a register, and the top's broadcast,
credit and collector stages are registers at the spine under the slice's
column. A path across the slice boundary therefore runs from a register
in the spine to a register just inside the slice, or the reverse, over at
most a 12 um channel and half of the 43 um spine (about 35 um of wire).
The cycle is divided as in the following table.

====================================  ===========
Part of the cycle                     Time (ps)
====================================  ===========
period                                1,162.6
setup uncertainty                     35
outside the slice (40%)               465
inside the slice                      662.6
====================================  ===========

The 465 ps outside the slice hold the clock-to-output of the top's
register, the wire and the collector's merge of two slices' beats. They
are the input and output delays of every slice port except core_clk.


17 Power
========

The static IR drop limit of 3% per rail is divided between the levels,
because their drops add: 1% inside the slice, measured from its M6 pins,
and 2% in the top, from the bumps to the slices' pins. Each SRAM is
counted at 3 mW at full activity, which is an estimate because the macro
has no characterized power. This gives 12 mW per slice and 96 mW for the
32 macros.


18 Latency
==========

The latency of an RB is counted in core_clk cycles from the last ingress
beat of the later of its two records to the core_clk edge at which the
egress transfers the first, and the last, beat of its result, with
egr_ready high, no other traffic and NUM_CMUL = 1. The rebanked buffer must not be slower than the original
banking. The figures are given in the following table, as ranges over all
eight slices.

===========================================  ============  ===========  ==========
Banking                                      First beat    Last beat    Source
===========================================  ============  ===========  ==========
original, one 256x64 macro per site          281 to 288    288 to 295   derived
rebanked, two 128x64 macros per site         277 to 284    284 to 291   measured
===========================================  ============  ===========  ==========

The rebanked figures were measured in the testbench's latency run, seeds
1 to 4, each with its own phase of link_clk against core_clk, and each of
32 pairs sent one at a time, four to every slice, with site A last in two
of them and site B last in the other two. Seeds 1 and 2 gave 277 to 283
and 284 to 290 cycles, and seeds 3 and 4 gave 277 to 284 and 284 to 291.
The testbench's checks of the measured range were written at commit
9a5917b.

The original figures are derived from the measured ones, not simulated.
A single 256x64 macro is 64 bits wide, so it needs two write cycles for
each 128-bit broadcast beat. The slice path is therefore one cycle longer
when a record's last beat comes alone, and four cycles longer when the
record's four beats come back to back, as they do from the header decode.
The rebanked buffer writes a beat into both banks in one cycle, and a word
read takes one cycle from the address register to the read data register
in both bankings, so the rebanked figures do not exceed the original's.

The parts of the first-beat latency of a slice in column c, derived from
the RTL, are given in the following table. h is the number of cycles that
the record waits in the header decode for an earlier record, 0 in an idle
design, and k = 3 is the index of the record's last broadcast beat.

=====================================================  ================
Part                                                   Cycles
=====================================================  ================
ingress crossing, to the header decode                 3
header decode and broadcast, to the slice port         h + 1 + c + k
slice port, last beat to the first pair word           9 to 10
pair stream                                            8
joint load, to the last entry into the engine          about 61
LDL engine, last entry to done                         180
formatter, done to res_pending                         1
res_pending to egr_valid                               17 - 3c
=====================================================  ================

The last part is the 4 - c collector stages that bring res_pending to the
arbiter, the round trip of 10 - 2c cycles (section 11), and one cycle each
for the output FIFO, the skid buffer and the output registers.

The ingress crossing is counted from the core_clk edge before the
link_clk edge that takes the last beat. Its three cycles are the two flops
of the write pointer synchronizer and the cycle in which the header decode
sends beat 0 to the first broadcast stage, so in simulation the phase of
link_clk does not change the count. The slice port part takes ten cycles
when the two records of the pair leave the header decode back to back,
four cycles apart. The later record's last beat then reaches the aligner
in the cycle in which the examine stage acts on the earlier record, and
its queue append waits one cycle. With h = 0 the parts add up to
283 - 2c to 284 - 2c cycles. The four runs measured 283 - 2c in 122 of
their 128 pairs and 284 - 2c in the other six, whose records left the
header decode back to back. The front end's figure is the only one given
approximately.

Each column further east is two cycles faster, because its records pass
c more broadcast stages while its result takes 3c fewer cycles on the way
out. The append wait adds one cycle, and together they give the spread of
seven cycles.


19 Release 1.1
==============

19.1 Change
-----------

Release 1.1 adds the counters EGRESS_STALL and INGRESS_HOLD of section 10
and reads 0x00010001 from VERSION (Farmington-IRC Interface
Specification, section 6). The slices, the top's ports, pins and outline,
and the place of every 1.0 cell are kept, so the change reaches the routed
1.0 top as an ECO. The RTL and testbench changes are a patch that is
applied to a copy of the 1.0 files, and the 1.0 databases are rebuilt
from the unchanged files.

19.2 Netlist difference
-----------------------

The patched RTL is synthesized with the 1.0 settings and compared with
the routed 1.0 netlist register by register, with registers, ports and
the slices' pins paired by name. The difference is given in the following
table. The ECO stage stops on any difference outside the register file
and the event counters, and on any difference between the routed netlist
and the 1.0 RTL.

=================================  ===============  ===========================================
Difference                         Registers        Where
=================================  ===============  ===========================================
next state changed                 33               u_regfile: s_axil_rdata[31:0], s_axil_rresp[1]
added                              66               u_event_counters: two counters of 32 bits
                                                    and their two event registers
removed                            0                none
outputs and slice inputs changed   0                none
=================================  ===============  ===========================================

The patch copies the synthesized fan-in of each changed and added
register back to registers, ports, slice pins and the named kit cells of
the reset synchronizers. It holds 1,136 cells: 66 scan flops, 14 input
buffers that take the read address, arvalid and egr_ready from their ports
without loading the 1.0 buffer trees, and 1,056 logic cells, which give
the new read-data selection and the counters. The 1,034 cells of the 1.0
read-data selection and VERSION constant read nothing afterwards and are
removed.

The new registers are scan flops on core_clk. They hang on the leaf
buffers below one clock buffer of the level above the leaves, at most six
on a leaf, so that the counters' carry chains see the clock tree shared
down to that buffer. They are stitched into chain 2, ahead of
u_event_counters.count_results[169], which makes chain 2 11,789 flops
long.

19.3 Targets
------------

The ECO has targets of its own on the figures that sign-off gives for
its frozen table against the 1.0 layout. They are set from the netlist
difference and listed in the following table. The nets that the patch
connects to are its 1,136 output nets, the 1,238 nets of the 1.0 netlist
that it reads and the 33 data inputs that it takes over, 2,407 in all.

==============  =========  ===========================================================
Figure          Limit      Reason
==============  =========  ===========================================================
cells_removed   1,034      the swept cells of the 1.0 read-data selection and VERSION
cells_moved     0          no 1.0 cell may move
cells_added     1,420      the 1,136 cells of the patch, with at most a quarter more
                           for the buffers of repair
nets_rerouted   4,800      twice the 2,407 nets that the patch connects to, for the
                           neighbours that the router moves
==============  =========  ===========================================================

The frozen table keeps the ports, pins, pin order, outline and the place
of every 1.0 cell, with the swept cells as its only exceptions. Both 1.0
configurations are signed off in the same run as the ECO's.


20 Release 2.0
==============

20.1 Change
-----------

Release 2.0 is a derivative that serves all 16 carriers of section 3, two
in every slice. It is built with NUM_CMUL = 2, and its interfaces, port
names, pin sides, clocks, modes and targets are those of release 1.1. The
changes against release 1.1 are listed in the following table. They are a
patch that is applied to a copy of the release 1.1 sources (the 1.0 files
with the 1.1 patch), so that releases 1.0 and 1.1 are rebuilt from
unchanged files.

=================  ===================================================================
Unit               Change
=================  ===================================================================
irc_slice          NUM_CMUL defaults to 2
register file      VERSION reads 0x00020000, and CARRIER_MAP1 resets to 0xFEDCBA98, so
                   that carrier c + 8 is served by slice c as carrier c is
testbench          16 carriers mapped, the interval limit of two carriers, the latency
                   table of section 20.6, VERSION and the reset map, and the runs of
                   two carriers per slice
=================  ===================================================================

The levels are signed off as irc_slice-dual and irc_top-dual. At reset,
carriers c and c + 8 are both served by slice c, for c = 0 to 7.

20.2 Throughput
---------------

With two carriers a slice has 225.05 / 2 = 112.5 cycles per RB, and the
limit of 104 cycles keeps 8% of it as spare. At NUM_CMUL = 2 the LDL engine
starts an RB every 91 cycles and takes 105 cycles from start to done
(section 7.2), 13 cycles within the limit. The figure rb_interval_cycles
is measured by the derivative's workload run, which offers all 16
carriers at the ingress's full rate, and must not exceed 104.

The header decode sends one record every four cycles, so the broadcast
bus can carry one record per site of one slice every 4 x 16 = 64 cycles
when all 16 carriers are offered at the full rate. The engine and not the
bus then sets the interval.

The schedule of NUM_CMUL = 2 gives every matrix entry to one multiplier,
which applies all of the entry's updates in the order of section 7.1, so
the results are bit-exact to those of NUM_CMUL = 1 and to the reference
model, which has no NUM_CMUL of its own. The LDL engine's unit test runs
at NUM_CMUL = 2 against the model's vectors (make unit-ldl_engine): 160
results with no error, 108 cycles from the last entry to done and an
interval of 91.00 cycles.

20.3 Inter-site skew
--------------------

The two records of one pair (one carrier, RB and group) may reach the
ingress up to 4 us apart, 3,441 cycles, counted between the ingress
arrivals of the two records themselves. A difference of carrier order
between the sites counts against this bound. With site A sending carriers
0 to 15 in each RB and site B 15 to 0, for example, carrier 0's records
are 15 record times further apart than the two sites' streams, and
carrier 15's 15 record times closer, so the bound is reached by carrier
0's pair while the streams are less than 4 us apart. The age limit of section 9.3 keeps 79 cycles beyond the
bound for the credit loop, and a record whose partner arrives later than
that is dropped by age and counted. The bound holds for every release.

20.4 Credits and slots at two carriers
--------------------------------------

A credit of the header decode is out from the cycle in which its record is
sent on the broadcast bus until the slice's cred_free for that slot has
passed the credit stages back to the decode. The loop is counted from the
decode's go in cycle t, for a slice in column c (0 to 3). The north and
south slices of a column share its broadcast and credit stages, so the row
does not change any count.

A record whose partner is already queued takes its slot at t + 2 + c and
writes its last beat at t + 5 + c, where it is appended to its carrier
queue. When the examine stage is idle, it selects the carrier at t + 6 + c
and forms the pair at t + 9 + c (section 9.2), and the pair reader takes
it at t + 10 + c if the joint load is idle. The last word is read eight
cycles later, both slots are freed at the end of t + 19 + c, cred_free
leaves the slice at t + 21 + c and reaches the decode at t + 22 + 2c,
after c + 1 credit stages. The credit can be sent again at t + 23 + 2c, so
the loop is 23 cycles in column 0 and 29 cycles in column 3. The decode
adds one credit per slice and site in every cycle in which cred_free is
high and takes one with every go, and it sends a record only while the
count is not zero. The slot itself is held from t + 2 + c to t + 19 + c,
so slot use never exceeds credit use.

The pair reader waits for the joint load and not directly for the engine.
The joint load accepts a pair only when idle and is busy for 72 cycles
from the pair's take: eight cycles to store the words, one cycle of
ld_ready and 60 steps to send the joint matrix. At the mission rate the
engine's two contexts free in time in every case below, so the joint load
never waits more than its single cycle for ld_ready, although II = 91
serves both carriers. When both carriers of a slice pair within a few
cycles, the second pair waits 65 to 68 cycles in the pair list and its
records' loop grows to 91 cycles in column 0 and 97 cycles in column 3.
The first pair's loop grows by up to 4 cycles when the other carrier's
record is written during its read.

The leading site's credit is out for the pair difference plus the lagging
record's loop. A slice receives two records per site in every RB time of
225.05 cycles, so the credit that a leading record needs is the one taken
16 RB times (3,600.8 cycles) earlier for the same carrier. The decode
never stalls while the pair difference plus the loop stays below 3,600.8
cycles. The figures at the 4 us bound (3,441 cycles) are given in the
following table, for column 3, the worst column, except in case (b), whose
bound falls in column 0. Peak use is the largest number of credits or
slots out at once, the record just sent included.

=================================  ==========  ===========  ===========  ==========  ================
Case                               Lagging     Leading      Peak slots,  Margin to   First stall at
                                   loop        credit out   credits      a stall     pair difference
=================================  ==========  ===========  ===========  ==========  ================
(a) same order at both sites,      29          3,470        31 and 1     130         none before the
carriers 112.5 cycles apart                                                          age limit
(b) opposite orders (A 0 to 15,    23          3,464        30 and 1     137         none before the
B 15 to 0)                                                                           age limit
(c) both carriers back to back,    29 to 33,   3,538        32 and 2     62          3,504 to 3,508
either order                       97
=================================  ==========  ===========  ===========  ==========  ================

Peak use is given for the leading and the lagging site. In case (b) the
bound is reached only by carrier 0, and the pair of carrier 8 in the same
slice is 225 cycles closer. Case (c) uses all 32 credits of the leading
site from a pair difference of about 3,300 cycles, yet the oldest credit
comes back 62 cycles before the next record of that slice and site needs
it. These figures assume records at the mission spacing. Thirty-two
records of one slice and site must span at least the pair difference plus
the loop, 3,538 cycles in case (c) against 3,600.8 at the mission rate, so
a site that sends a slice's records 1.7% faster than that over 4 us stalls
the ingress. The loops, the margins and the last column were derived from
the RTL and checked by a scratch testbench outside the repository, which
swept the pair difference from 3,400 to 3,700 cycles. The project's own
runs check the bound itself (section 20.7).

The margin of case (c) is set by the joint load's single record store,
which keeps the second pair's slots for up to 68 cycles. A second record
store in irc_joint_load.sv (two banks of the word registers and of the
values latched with word 0, filled under one pointer and read under
another, with pair_ready driven from a free bank) would take the second
pair 10 cycles after the first, at a cost of about 1,100 flops. A
scratch copy with pair_ready held high, which gives the same credit timing
at these rates, showed a margin of about 125 cycles in case (c). Release 2.0 keeps the single store,
because no record is lost and no stall occurs at or within the bound.
Returning a slot's credit when its pair is formed is not safe with 32
slots, because pairs held by egress back-pressure would leave credits
without slots.

The testbench's run credit_peak measures the peak credit use of every
slice and site at the bound in all three cases and fails on any drop or
stall. The figures that it prints are given in section 20.7.

20.5 Age limit and hold at two carriers
---------------------------------------

The age limit ends its work when the partner is queued, and the credit
loop does not enter it. A head is found expired at an age of 3,521 cycles
at the earliest, and it is dropped only if its partner is not queued when
the examine stage selects the carrier a cycle later. The head was stamped
2 + c cycles after its decode cycle and the partner is queued 6 + c cycles
after its own (7 + c when its append waits), so AGE_LIMIT = 3,520 covers a
difference of 3,517 cycles between the two decode cycles, 76 cycles above
the bound. The sweep can add up to 31 more cycles, which are not counted.
A scratch testbench outside the repository, which swept the pair
difference from 3,400 to 3,700 cycles, saw no age drop up to 3,517
cycles. Without a stall the decode delays either record by at most the
three cycles of a record in progress (none was seen), so the limit holds
with at least 73 cycles to spare. In case (c) the credits of a slice in
column c run out at a pair difference of 3,510 - 2c cycles (3,504 in
column 3), before the age limit. The record that the decode then waits
for has its partner queued, so the stall ends when the earlier pair of
its carrier is read, not by an age drop. A pair still forms up to a
difference of about 3,548 cycles (3,517 plus the sweep), so one stall per
RB time lasts at most 38 + 2c cycles, 44 cycles in column 3. Beyond about
3,548 cycles each leading record is dropped by age, its credit comes back
before it is needed, and the ingress does not stall. What the other
slices see is given in the Farmington-IRC Interface Specification,
section 7.5.

The hold of section 9.3 is never raised at the bound. Beyond it, in case
(c), the decode stalls on the leading site while the slice holds the other
carrier's pair in its pair list, so cred_paired is high and bcast_hold
freezes the arrival clocks, from the second cycle of the stall to its
last, although the stall comes from skew. The freeze cannot outlast the
stall, because that pair frees a slot at each site when it is read,
within one joint-load time of 72 cycles. A stall on a site whose slots
are all unmatched raises no hold. With one slice past the bound, no such
stall occurs. When a slice whose partner site is silent shares the
ingress with slices inside the window above, the holds of the latter stop
the former's age drops while its credits are out, and the decode then
stalls on it without hold, for up to 126 cycles in a scratch run; those
cycles are not counted in INGRESS_HOLD, and the credit timing gives them
no bound (Farmington-IRC Interface Specification, section 7.5).

20.6 Latency
------------

The latency at NUM_CMUL = 2 is counted as in section 18. Its parts are
those of section 18 except the LDL engine, whose last entry to done takes
108 cycles in place of 180, since the schedule of NUM_CMUL = 2 is done 105
cycles after its start in place of 177. With h = 0 the parts add up to
211 - 2c to 212 - 2c cycles for a slice in column c. The figures are given
in the following table, as ranges over all eight slices.

===========================================  ============  ===========  ==========
Release                                      First beat    Last beat    Source
===========================================  ============  ===========  ==========
1.0 and 1.1, NUM_CMUL = 1                    277 to 284    284 to 291   measured
2.0, NUM_CMUL = 2                            205 to 212    212 to 219   measured
===========================================  ============  ===========  ==========

The release 2.0 figures were measured by the derivative's latency run,
seeds 1 to 4, with 32 pairs sent one at a time, four to every slice. Seeds
1, 2 and 4 gave 205 to 211 and 212 to 218 cycles, and seed 3 gave 205 to
212 and 212 to 219. The testbench checks the whole range.

20.7 Testbench figures
----------------------

The derivative's testbench adds one run to those of release 1.1,
two_carriers, which sends both carriers of every slice at the mission
rate, one record per site and slice every 112.5 cycles. It runs the
three cases of section 20.4 at the bound, then the case of review finding
D2 with one carrier of every slice pushed past the bound, then each site
silent in turn. The credit and stall figures are read from the slices'
ports by a wrapper around the same runs (tests/dual/irc_tb_credits.sv),
since the sign-off bench reads only the top's ports. The wrapper's credit
count equals the header decode's own counter in every cycle outside reset
of every run, which a scratch copy of the testbench compared over 6.4
million cycles. The figures of make dual-bench-credits at commit 9746b68
are given in the following table.

==========================================  ==================================  ================
Case                                        Measured                            Required
==========================================  ==================================  ================
workload, 16 carriers at the full rate      91.00 cycles per RB and slice       at most 104
same order at the bound                     peak credits 31 and 1, no stall     no drop or stall
opposite orders, pairs 3,012 to 3,439       peak credits 30 and 1, no stall     no drop or stall
cycles apart
both carriers back to back, pairs up to     peak credits 32 and 2, no stall     no drop or stall
3,434 cycles apart
one carrier of every slice pushed 430       DROP_AGE 40 and DROP_ORDER 38 per   exactly the
cycles past the bound (3,667 to 3,866)      slice, every other result correct   pushed records
site B silent, then site A, for 24 RBs      18 age and 30 order drops per       the stranded
                                            slice, ingress wait at most 2       records only
                                            cycles
==========================================  ==================================  ================

In the back-to-back case the widest pair difference is 3,434 cycles,
seven short of the bound, because a record of site B that is planned
closer to the bound waits at the ingress behind site A's and arrives past
it. Test-only variants of the run, outside the repository, gave no stall up to a pair difference
of 3,503 cycles, 240 stall cycles at 3,518 cycles and 3,578 at about
3,526 cycles, where one of 1,920 results was lost; all three lie beyond
the bound.

In the pushed case every slice drops the 40 site A records whose partner
comes late or not at all by age, and the 38 late site B partners by the
order rule, because a later site A record of their carrier is already
queued.

The run past_bound answers review finding D4. It is not one of the
sign-off bench's runs: a wrapper (tests/dual/irc_tb_past_bound.sv, make
dual-bench-past-bound) reads the hold at all eight slices' bcast_hold
ports, the stalls at the decode and INGRESS_HOLD over the register port.
Every slice sends both carriers back to back (case (c)), the slices that
are not pushed at a pair difference of 3,432 cycles. Each slice in turn
is pushed to 3,504, 3,512, 3,520, 3,536, 3,600 and 5,000 cycles and then
returned within the bound, first in steps that each start from empty
buffers (24 RBs a step), then in one stream (6 RBs a step, 24 RBs back
within the bound). Its figures, with seed 13, are given in the following
table.

========================================  ==================  ==================  ===========================
Figure                                    Steps               One stream          Required
========================================  ==================  ==================  ===========================
longest hold at the ports                 24 cycles           67 cycles           at most 37 + 2c
longest stall at the decode               25 cycles           654 cycles          at most 38 + 2c
INGRESS_HOLD against the ports            1,573 = 1,573       9,186 = 9,186       equal at every read
hold cycles against the stalls            sum of stall - 1    short of it         sum of stall - 1
drops of slices not pushed                0                   0                   0
pairs past 3,548 cycles that formed       0                   96                  0
results after the return                  all correct         all correct         all correct
verdict                                   pass                fail                \-
========================================  ==================  ==================  ===========================

The steps meet the figures of the interface description (Farmington-IRC
Interface Specification, section 7.5). The stream does not: there the
slice's own holds keep its records past the age limit, and its credits
come back up to 654 cycles late (same section). The run stays in as a
failing run, listed as open.

20.8 Size and floorplan
-----------------------

Synthesis of the derivative's slice with the settings of release 1.x gave
41,143 cells with the four macros and the clock gates, 10,849 of them
registers, 1,747 more cells than the release 1.x slice (39,396). The top's
own cells are 28,439. The sign-off limits of the derivative allow 82,400
cells per slice and 56,900 of the top's own.

The slice keeps the floorplan of section 15.1. Its cells take
6,544 um^2 and its four macros 1,445 um^2, so at 53% start utilization
and 1.5:1

.. math::

   (6{,}544 + 1{,}445) / 0.53 = 15{,}074\ \mu m^2 = 150.498 \times 100.170\ \mu m

after rounding to the row height and the site width. With the 1.08 um
ring the slice's die is 152.658 x 102.330 um (15,621 um^2), 2.7 x 1.6 um
larger than release 1.x's. The macros stand in the same corners. The
placer puts the second complex multiplier beside the first, on the far
side of the matrix store from the aligner: the register centroids of the
matrix store, the first and the second multiplier lie at (86, 28),
(129, 31) and (109, 79) um in the placed slice of run R12.

.. image:: images/irc_slice-dual-multipliers.png
   :width: 640

The routed derivative slice of run R15, with the registers of the first
multiplier (u_engine.g_cmul[0], 237) in green and those of the second
(g_cmul[1], 237) in yellow; the site A banks stand on the west edge and
the site B banks on the east edge, and the spine edge with all pins is at
the bottom. Their median positions are (129.8, 28.1) and (111.0, 79.4) um
(make doc-images).

The top keeps the plan of section 15.2 and grows with the slice. Its die
is 660.960 x 264.330 um (174,712 um^2):

.. math::

   660.96 \ge 4 \times 152.658 + 5 \times 10, \qquad 264.33 = 2 \times 102.33 + 43.47 + 2 \times 8.10

Its channels are 9.77 to 10.21 um between columns and at the east and
west edges, and 8.10 um at the north and south edges. The pin sides are
those of section 15.2.

20.9 Sign-off and RTL freeze
----------------------------

The derivative's RTL is frozen at commit de1d794: the RTL hunks of its
patch have not changed since. Its outlines, 152.658 x 102.330 um for the
slice and 660.960 x 264.330 um for the top, are the die area goals of the
locked limits of irc_slice-dual and irc_top-dual (15,622 and 174,712
um^2). Both configurations include the locked limits of their own names,
with the targets of release 1.x, the throughput goal of 104 cycles per RB
and the cell ceilings of review finding D1. make signoff builds and signs off the three configurations of
release 1.x and the two of the derivative in one run, one sign-off run at
a time.

The first full pass (run R14) gave SIGNOFF PASS at irc_slice-dual and
irc_top-dual in the same make signoff as the three release 1.x
configurations. Flat timing of the two levels misses by 25.6 ps in func at
SS, on the path from the last flop of a slice's scan chain 3 to the top's
scan_out[7], because the chain ends on the slice's far side from its
scan_out pin. The closure of the derivative ends every slice chain next to
its pins (run R15): the derivative's slice stitches each chain through a
sector around its scan ports, outwards and back, while release 1.x keeps
its bands and its layouts. Flat timing then passes in both modes at SS and
FF, with +40.6 ps on the worst path out of a slice.



21 Release 2.1
==============

21.1 Change
-----------

Release 2.1 changes the rule by which the header decode holds the arrival
clocks, so that the hold of section 9.3 is raised for its one cause, a
slice whose engine cannot take its pairs, and no longer for a credit stall
that comes from skew past the bound. Its interfaces, port names, pins,
outlines, clocks, modes and targets are those of release 2.0, and it is
built as a functional ECO on the routed release 2.0 databases of both
levels. The changes against release 2.0 are listed in the following table.
They are a patch that is applied to a copy of the release 2.0 sources.

=================  ===================================================================
Unit               Change
=================  ===================================================================
irc_joint_load     new output ld_waiting, high in every cycle of state WAIT in which
                   ld_ready is low
irc_slice          the congestion mark (one register) and the next state of the
                   cred_paired output register
register file      VERSION reads 0x00020001
testbench          VERSION, and the runs of section 21.9
=================  ===================================================================

The header decode, the broadcast and credit stages and the aligner are
unchanged. The levels are signed off as irc_slice-dual-eco and
irc_top-dual-eco.

21.2 Congestion mark
--------------------

A slice holds an unread pair while a pair is listed in its aligner or its
pair stream is reading one (the cred_paired condition of release 2.0).
The joint load takes a pair when idle, stores its eight words in eight
cycles and then waits in state WAIT until the engine raises ld_ready. In
normal operation that wait is a single cycle. The slice is marked
congested from the first cycle in which the wait goes beyond it, and stays
marked until the joint load is idle and no pair is unread:

.. math::

   m_{t+1} = w_t \lor (m_t \land (u_t \lor b_t)), \qquad
   \mathrm{cred\_paired}_{t+1} = (w_t \lor (m_t \land (u_t \lor b_t))) \land u_t

where m is the mark, w is ld_waiting, u the unread-pair condition and b
the joint load's busy state (pair_ready low). In the first cycle of WAIT
with ld_ready low, w is high, so the mark and cred_paired rise at the end
of it, in the first cycle of the excess wait. While the slice is marked,
cred_paired equals release 2.0's output in every cycle, so its fall keeps
the timing of section 9.4: it falls in the first cycle in which cred_free
can return the last pair's credits, never earlier. An unmarked slice
drives cred_paired low. The header decode registers its hold from its
stall and the stalled slice's cred_paired in every cycle, so a hold also
starts within a stall, c + 1 cycles after the slice's cred_paired rises.
The mark adds one register and a few gates to the slice, and the top
changes only its VERSION constant.

ld_ready is low in WAIT only while the engine's context at the load
pointer is not free. The engine's load flag cannot be set then, since the
last entry of the previous load reaches the engine in the first idle
cycle of the joint load, at least nine cycles before its next WAIT. A
context is freed when the formatter takes its result, so the margin at
the mission rate follows from the engine's schedule of section 20.2: a
period of 91 cycles, and done 105 cycles after the start. The joint load
is busy for 72 cycles from a pair's take (section 20.4), so two loads are
at least 72 cycles apart, and the context is full 71 cycles after the
take. The engine starts a
full context at once when it is idle, else at the end of the running
RB's first period or when that RB is done, whichever comes first, which
for loads 72 cycles apart is a wait of at most 19 cycles. The context is
therefore free again at most 71 + 19 + 105 + 2 = 197 cycles after the
take. The two contexts alternate, so its next load is the same carrier's
one RB time later, which reaches WAIT 225.05 + 9 = 234 cycles after the
take, 37 cycles after the context is free. In case (c) of section 20.4,
where the two pairs of an RB time are taken 72 cycles apart, context 1
waits exactly those 19 cycles and has the 37 cycles of margin. The
formatter must have sent the other context's result before the hand-over.
The collector grants it after at most seven results of the other slices,
about 66 cycles with the round trip, within the 91 cycles between the two
results plus those 37. With egr_ready high and records at the mission
spacing the slice is therefore never marked, however far apart its sites
are. These margins hold for the engine of release 2.0 and 2.1, which
starts an RB every 91 cycles. An engine at the limit of 104 cycles of
section 20.2 would leave 11 cycles, and the figures of this section would
have to be derived again for it.

The slice is marked when its engine falls behind: under egress
back-pressure, which stops the formatter, and while the offered rate
exceeds one RB per 91 cycles, as in the workload run, which offers all 16
carriers at the ingress's full rate. A load that is delayed by more than
37 cycles (context 1 in case (c)) or 56 cycles (context 0) against the
same context's next load also marks the slice, from the first cycle of
the excess, and the mark then lasts until the joint load is idle with no
pair waiting. This happens when a silent site resumes, when the ingress
drains a backlog, and when other slices' stalls delay one load but not
the next. One other slice past the bound delays a load by at most 41 +
2c_p cycles (c_p its column), an excess of at most 10 cycles. Several
slices past the bound can delay it by more (section 21.6). In run two_carriers, where a
silent site resumes, each slice was marked for 65 or 66 cycles in all and
never held an unread pair while marked, so cred_paired stayed low. In the
past-bound runs no slice was marked (section 21.9).

21.3 Egress back-pressure
-------------------------

A pair can start later than its schedule of section 20.4 for two reasons:
a record that reaches the slice late, which is the subject of sections
21.4 to 21.6, and the joint load. The pair reader takes a pair whenever
the joint load is idle, and the joint load delays a pair only by its wait
in WAIT, since storing and sending take fixed times. Such a wait marks the
slice from its first excess cycle, and the mark holds until the joint load
is idle with no unread pair, after which every pair starts on its normal
schedule. Every pair that the engine's backlog delays is therefore unread
while the slice is marked, and a credit stall that it causes finds
cred_paired high. The decode holds from the stall's second cycle to its
last, or from c + 1 cycles after cred_paired rises if the mark rises
within the stall, as in release 2.0.

While the egress is stopped the arrival clocks of every slice stop with
the decode. The lag that the ingress builds up is made of held cycles, and
during the drain it only falls, so a pair whose records straddle the stop
is no further apart in arrival-clock cycles than at the ingress. The
bound is counted at the ingress (section 20.3). A source that sends one
site's waiting records before the other's when the ingress takes them
again widens those pairs, and the widening counts against the bound.

The drain can also delay a pair's later record against the record that
needs its slot. While the ingress works off its lag it decodes a record
every 4 to 4.4 cycles against 7.03 at the mission rate, so the lateness
of the records falls by up to 3.03 cycles a record. Between the later
record of a pair D cycles apart and the record that needs the earlier
record's slot lie (3,600.8 - D) / 7.03 records, so the credit of case (c)
can come back up to 0.431 (3,600.8 - D) cycles later against that record
than at the mission rate, against its margin of 3,600.8 - D - 91 - 2c.
The decode can therefore stall on an in-bound slice that is no longer
marked, without hold, for at most

.. math::

   0.569\,(D - 3{,}600.8) + 91 + 2c \le 1 + 2c \ \text{cycles}

at the end of a drain, and the pair's own records are closer in
arrival-clock cycles by the same fall of the lag, so no age is at risk.
Release 2.0 held such a stall when the slice held an unread pair.

Under egress back-pressure of any length and its drain, with every slice
within the bound and no record that leaves by age, no record is therefore
dropped. The ingress is held through every stall of the stop but its
first cycle, and in the drain through every stall but those of at most 1
+ 2c cycles. The run stop_bound checks this with stops of 20,000 and
60,000 cycles (section 21.9). A record that leaves by age during the stop
or shortly after it changes this, as section 21.5 gives.

21.4 One slice past the bound
-----------------------------

A slice past the bound in case (c) stalls the decode once per RB time, on
the second carrier's site A record, as in section 20.5. That record needs
the credit that its carrier took one RB time earlier, which comes back
when the earlier pair is read, D + 91 + 2c cycles after the earlier site A
record, or, if that pair does not form, when the earlier record is dropped
by age. The earlier record is found expired at an age of 3,521 to 3,552
cycles, so its pair forms for a difference D of up to about 3,548 cycles
between the two decode cycles (section 20.5), and its age drop returns the
credit 3,531 + 2c to 3,562 + 2c cycles after its decode cycle. The stall
therefore lasts at most 3,548 + 91 + 2c - 3,600.8 = 38 + 2c cycles, 44 in
column 3, and none once the pair no longer forms. The slice's joint load
is busy with the first carrier's pair and does not wait for the engine, so
the slice is not marked and the stall raises no hold. The arrival clocks
run through it, so no hold of the slice's own keeps a record beyond the
age limit. This holds whether the difference is steady or moves through
the window and beyond while the slice's records are out, and pairs
planned beyond about 3,548 cycles never form.

The stall delays a record behind it by at most 38 + 2c_p cycles plus the
three cycles of a record in progress. For a slice within the bound in
case (c) at D = 3,441 the leading credit is out D + 91 + 2c cycles, 68.8 -
2c cycles short of the 3,600.8 at which it is needed. A partner delayed by
41 + 2c_p cycles leaves 27.8 - 2c - 2c_p cycles, so even for both slices
in column 3 (the case of review finding D6) the credit is back 15.8 cycles
before it is needed and the in-bound slice does not stall. Its pair forms
at a difference of at most 3,488 cycles, 29 cycles inside the 3,517 up to
which a pair always forms. The allowance of 9 + 2c stall cycles on
in-bound slices of the column that the plan made for this case is not
needed, and the testbench checks that no in-bound slice stalls.

A stall costs the ingress at most its own length, since the FIFO and the
link's wait carry the records that arrive during it. At the mission rate
a record takes two link_clk beats, 4.40 core_clk cycles, so the 32 records
of an RB time take 141 of its 225.05 cycles and leave 84 to spare. One
slice's stall of at most 44 cycles per RB time stays below that, so the
lag does not build from one RB time to the next.

21.5 Records that leave by age
------------------------------

A record whose partner never comes returns its credit by its age drop,
3,531 + 2c to 3,562 + 2c cycles after its decode cycle counted without
hold. This is the case for a silent site, for a partner past about 3,548
cycles, for a record stranded by a carrier-map change or by the default
map that a control reset restores, and for a record whose partner was in
the ingress FIFO when a link reset emptied it. The record that needs the
slot is sent 3,600.8 cycles after it at the mission rate. With no hold in
the record's life the credit is back at least 38.8 - 2c cycles early, so
the slice does not stall. Another slice past the bound can have delayed
the record itself by up to 41 + 2c_p cycles, which its age counts in full,
while the record that needs the slot comes on time, so the slice may stall
without hold for at most 3 + 2c + 2c_p cycles, 15 cycles at most. In
release 2.0 these stalls reached 126 cycles, because the other slice's
holds stopped the age check.

Holds of egress back-pressure still stop every arrival clock (review
finding D5). Let R be such a record and N the record that needs its slot,
32 records of the same slice and site and 3,600.8 cycles later at the
source. R's credit is back once the arrival clock has run E = 3,531 + 2c
to 3,562 + 2c cycles from R's decode, and the decode stalls on R's slice,
which holds no pair, so without hold, until then. The arrival clock runs
in every cycle but the held ones, and the decode needs four of those for
each of the 511 records between R and N, so the stall lasts at most

.. math::

   S \le 3{,}562 + 2c - 4 \times 511 = 1{,}518 + 2c \ \text{cycles}

for any stop. If the ingress has paid back the lag of the hold before N,
N is decoded no earlier than 3,600.8 cycles after R, so S is at most H +
2c - 38, where H counts the hold cycles between the two decodes, and no
stall follows for H up to 38 - 2c.

A slice whose records leave only by age cannot return its credits faster
than 32 in 3,531 + 2c to 3,562 + 2c unheld cycles, against the 3,600.8 in
which the sources send 32 of its records at the mission rate. After a
hold the ingress can therefore pay back the lag only by 39 - 2c to 70 - 2c
cycles per 16 RB times, and until it has, the decode stalls on that slice
in every RB time, without hold, for about the time that the ingress would
have used to catch up. The run stop_age measured stalls of 97 to 108
cycles per RB time after a stop of 3,000 cycles, and the lag of the
ingress stayed near 2,800 cycles to the end of each part (section 21.9).
In that regime the two records of a pair pass the same stalls, so the
pairs keep their differences. The sources must hold the lag. Release 2.0
behaves the same.

During the stall the records behind it wait while the leading records of
other slices' pairs age. A pair of another slice whose records were
decoded D arrival-clock cycles apart before the stall is lost if D plus
the stall exceeds 3,517 cycles. This needs S above 76 cycles for a pair at
the bound, that is H above 114 - 2c, and then pairs closer to the bound
than S - 76 cycles can be dropped. When the stop is short and early in
R's life, so that the ingress has caught up before N, D is the pair's
difference at the ingress, and pairs down to about 3,517 - S apart are at
risk, about 2,800 cycles for a hold of 700 cycles. A pair whose later
record meets the first stall of such a regime while its earlier record
did not is the one at risk. Release
2.1 states this behaviour, as release 2.0 had it, and does not change it.
Egress back-pressure within the life of a record that leaves by age
(after a silent site, a partner past the bound, a map change, a control
reset or a link reset in mid-traffic) is therefore the one case of a
single slice outside the bound in which records within the bound can be
lost. Removing it needs an arrival clock that follows the ingress and
catches up after a hold, or a flush or eviction of unpaired records,
both of which change the aligner and are not part of release 2.1. The run
stop_age measures the stalls for stops of stated length (section 21.9).

21.6 Several slices past the bound
----------------------------------

Each slice past the bound in case (c) stalls the decode once per RB time
for at most 38 + 2c cycles while its loads keep their schedule. The lag
of the ingress does not build while the stalls of one RB time add up to
84 cycles or less, which holds for any two slices except in columns 2 and
3 or both in column 3 (c1 + c2 of 5 or more). Two such slices, or three
or more, can exceed the spare. The ingress then falls behind,
s_axis_tready stays low for longer and the sources wait. A lag that grows
during a record's life moves its partner later in arrival-clock cycles,
and this limits the lag: once a past-bound slice's pairs are more than
about 3,548 cycles apart its site A records leave by age and it stops
stalling. A slice stalls from a difference of 3,510 - 2c cycles (section
20.5), so the lag grows by at most about 44 + 2c cycles within one
record's life.

With more than one slice past the bound the stalls of the others also
delay a slice's own records. A record behind two stalls at their limits
is late by up to 79 + 2(c1 + c2) cycles. For a slice within the bound in
case (c) at D = 3,441 this forms the pair up to about 3,535 cycles apart,
where it may fail to form, and otherwise returns its credit up to 28
cycles late, so that the in-bound slice stalls without hold (release 2.0
held such a stall, since the slice held an unread pair). Records behind
all three stalls wait up to about 120 cycles, so pairs within about 45
cycles of the bound can be lost, and the lag growth adds to that. A
past-bound slice whose load is delayed by the others' stalls by more than
its margin of 37 or 56 cycles is marked (section 21.2), so its own stall
is then held from c + 1 cycles after the mark and lengthened by the
excess, to at most 38 + 2c + (d - 37) cycles for a delay d. Its records
then age less during the hold, as in release 2.0. The run two_past
measures the stalls, holds and losses with two, three and four slices
past the bound (section 21.9). The specified operation keeps every slice
within the bound, and the figures of sections 21.4 and 21.5 hold for one
slice outside it at a time.

21.7 Resets and map changes
---------------------------

The mark is a slice register on rst and clears with the slice, two
core_clk cycles after the top's core reset, together with the slice's
buffers and pairs, while the header decode returns to 32 credits per
slice and site (section 13.2). A link reset empties the ingress FIFO, a
control reset restores the default carrier map, and a map write takes
effect at the next record boundary in the header decode. None of them
touches the slices, so the mark and the engines are unaffected, and the
records that lose their partner leave by age under the rules of section
21.5. The decode does not send during its own reset, and the timing of
sections 13.1 to 13.3, the minimum lengths included, is unchanged.

21.8 Comparison with release 2.0
--------------------------------

The behaviour of both releases is compared in the following table, for
a slice in column c, with H the hold cycles in the life of a record that
leaves by age.

=========================================  ================================  ==========================================
Case                                       Release 2.0                       Release 2.1
=========================================  ================================  ==========================================
egress stopped for any time, every slice   held, no drop                     held through the stop and the drain, no
within the bound, no record leaving by                                       drop
age
all 16 carriers at the full ingress rate   held while the engines are        the same: every slice is marked while its
                                           behind                            engine is behind
one slice past the bound, steady or        holds up to 67 and stalls         one stall per RB time of at most 38 + 2c
moving difference, others within, H = 0    without hold up to 654 cycles     cycles without hold, no in-bound stall
several slices past the bound at once      held whenever the stalled slice   at most 38 + 2c each per RB time, held and
                                           held an unread pair; stalls and   longer when the others' stalls mark the
                                           losses not stated                 slice; the lag grows by at most about
                                                                             44 + 2c cycles; in-bound slices can stall
                                                                             without hold, and pairs within about 45
                                                                             cycles of the bound can be lost
a slice whose records leave by age         stalls up to 126 cycles           none, or at most 3 + 2c + 2c_p cycles
(silent site, partner past the bound, map                                    with another slice past the bound
change, control or link reset), H = 0
the same, H > 0                            stalls without hold of at most    the same: at most 1,518 + 2c cycles a
                                           H + 2c - 38 cycles                stall, and H + 2c - 38 once the lag is
                                                                             paid; stalls each RB time until it is;
                                                                             in-bound pairs at risk above H = 114 - 2c
core reset                                 clears the slices                 clears the slices and their marks
=========================================  ================================  ==========================================

21.9 Testbench figures
----------------------

Release 2.1 runs every run of release 2.0 unchanged: the twelve sign-off
runs and the credit wrapper pass on the 2.1 sources (make dual-eco-bench,
make dual-eco-bench-credits). Its own runs stand in the 2.1 testbench and
run in a wrapper of their own around the credit checks
(tests/dual-eco/irc_tb_hold_rule.sv, make dual-eco-bench-hold-rule),
which reads bcast_hold at every slice, every stall at the decode with its
slice, site and carrier, and INGRESS_HOLD over the register port, and
checks INGRESS_HOLD against the hold at the ports at every read. Every
run checks every result, that no record within the bound is dropped, and
that records and results keep flowing. The runs are listed in the
following table.

=============  ====  ==================================================================
Run            Seed  Stimulus
=============  ====  ==================================================================
past_bound_21  13    the steps and the stream of run past_bound (section 20.7), with the
                     other slice of the pushed slice's column at 3,441 cycles in case (c)
silent_window  14    slice 3 with site B silent while slices 2 and 5 step through 3,504
                     to 3,548 cycles in case (c)
two_past       15    two slices past the bound at 3,520 and 3,536 cycles, in two columns
                     (slices 3 and 6) and in one (3 and 7), then three (2, 3, 7) and four
                     (2, 3, 6, 7)
remap_mid      16    carriers 8 to 15 move on by one slice while records flow, so that
                     every slice holds stranded records
stop_age       17    egress stops of 200, 200, 1,000 and 3,000 cycles during the life of
                     records that leave by age: (a) slice 3 with site B silent, (b) slice
                     3's partner at 3,600 cycles, (c) records stranded by a map write
stop_bound     18    every slice at the bound, in case (c) and in case (a), with the
                     egress stopped for 20,000 and for 60,000 cycles and then drained
=============  ====  ==================================================================

The limits of the wrapper are those of sections 21.3 to 21.6. The
figures of make dual-eco-bench-hold-rule are given in the following
table, c being the column of the stalled slice.

==============  ======================================  ========================================  ======
Run             Figure                                  Measured                                  Limit
==============  ======================================  ========================================  ======
past_bound_21   hold cycles, INGRESS_HOLD               0, 0                                      0
past_bound_21   longest stall of the pushed slice       25 cycles (19 below its column's limit)   38 + 2c
past_bound_21   stalls of the column partner at 3,441   none                                      none
past_bound_21   pairs planned beyond 3,548 that formed  0                                         0
past_bound_21   records within the bound dropped        0, 28,013 results correct                 0
silent_window   stalls of the silent slice              none, no hold                             3 + 2c + 6
silent_window   longest stall of a pushed slice         41 cycles (two slices past the bound)     \-
two_past        holds; in-bound drops                   0; 0 in all four parts                    0
two_past        longest stall, two / three / four       25 / 45 / 42 cycles                       \-
                slices past the bound
two_past        window pairs lost, two to four slices   57, 59, 72, 129                           \-
remap_mid       stalls, holds, in-bound drops           0, 0, 0; the 244 stranded records drop    0
stop_age        longest stall without hold, parts       104, 68, 108 cycles, after holds of       1,518
                (a), (b), (c)                           2,809 to 2,812 cycles                     + 2c
stop_age        ingress lag to the end of each part     2,814 to 2,831 cycles                     \-
stop_age        records within the bound dropped        0                                         0
stop_bound      drops; stalls without hold in the stop  0; 0                                      0
stop_bound      stalls without hold in the drain        4 and 2 cycles (slices 6 and 7), case     1 + 2c
                                                        (c) only
stop_bound      longest hold, 20,000 / 60,000 cycles    19,676 / 59,676 cycles                    \-
==============  ======================================  ========================================  ======

Each check was seen to fail on a bad input (make
dual-eco-bench-hold-rule-selftest, also run in continuous integration):
the mark forced high, which is the hold of release 2.0, fails the steps
on their hold, the stream on a pair formed beyond 3,548 cycles and
silent_window on stalls of 58 cycles on the silent slice; the mark forced
low fails stop_bound on a stall without hold in the stop; each stall
limit cut one cycle below its tightest stall, and INGRESS_HOLD expected
one higher, fail on their own checks. Four checks were not seen to fail:
the stall limits of the column partner and of stranded records in
remap_mid, which met no stall to cut, the check that no stall falls
outside the pushed slice and its partner, and the expected drop counts of
silent and stranded records.

In run two_carriers of the 2.0 bench each slice was marked for 65 or 66
cycles in all and held no unread pair while marked, and in the past-bound
runs no slice was marked, which a scratch monitor of the mark outside the
repository counted on the 2.1 RTL.

21.10 Netlist difference and ECO targets
----------------------------------------

The 2.1 levels are built as ECOs on the routed 2.0 databases, the slice
first and then the top on the slice's new views, by the rules of release
1.1 (section 19.2). The difference of each level's 2.1 synthesis against
its routed 2.0 netlist is given in the following table, and the ECO's
targets were set from it before any sign-off run: every 2.0 cell keeps its
place, repair may add a quarter of the patch, and the router may move as
many nets again as the patch connects to.

=================================  ===========================  ===========================
Item                               irc_slice-dual-eco           irc_top-dual-eco
=================================  ===========================  ===========================
registers that differ              cred_paired, and congested   u_regfile.s_axil_rdata[0]
                                   added
patch cells                        15 (the mark and 14 gates)   97 (13 of them input
                                                                buffers)
2.0 cells swept                    1                            22
goals: removed, moved, added,      1, 0, 19, 72                 22, 0, 122, 308
nets rerouted
=================================  ===========================  ===========================

The new register of the slice joins a core_clk clock leaf and a scan chain
of the slice, so the slice's chains grow by one flop. The slice's LEF is
equal to release 2.0's, and the frozen tables keep the ports, pins, pin
order, outline and placement of both 2.0 DEFs, with the swept cells as
their only exceptions.


22 Release 2.2
==============

22.1 Change
-----------

Release 2.2 lets a record's age follow the stream that its carrier sends
once egress back-pressure has held the ingress within the record's life,
so that such a hold no longer returns the credit of a record that leaves
by age late against the records that need its slot (review finding D5).
A record that arrives outside a drain and that no hold touches ages as in
release 2.1. Its interfaces, port names, pins, outlines, clocks, modes
and targets are those of release 2.1, and it is built as a functional ECO
on the routed release 2.1 databases of both levels. The changes against
release 2.1 are listed in the following table. They are a patch that is
applied to a copy of the release 2.1 sources.

=================  ===================================================================
Unit               Change
=================  ===================================================================
irc_aligner        a stream register set per carrier and site, a held flag per slot,
                   a drain state, and the age rule of section 22.3 in a five-cycle
                   age check
register file      VERSION reads 0x00020002
testbench          VERSION, and the runs of section 22.9
=================  ===================================================================

The header decode, the broadcast and credit stages, the congestion mark
of release 2.1 and every other slice unit are unchanged. The arrival
clock and the slot stamps of section 9.3 are kept, and the arrival clock
still stops while bcast_hold is high. The levels are signed off as
irc_slice-dual-age and irc_top-dual-age.

22.2 Streams
------------

Every record carries its carrier, its RB and its group, so its position
seq (section 9.2) is its source time in RB times of 225.05 cycles. The
records of one carrier and site are sent in position order, one per RB
time, and pass the slice's broadcast input in that order, since the
header decode keeps the order of the ingress. The aligner therefore
follows a stream for every carrier and site (32 streams). A stream is
advanced by the first beat of every record of its carrier and site on the
slice's own broadcast input (bcast_valid and bcast_first), whether or not
the record finds a free slot. That is the cycle in which the record takes
its slot, and the stream's position and stamp are written in it together.
The new state is listed in the following table.

=================  ======  ==============================================================
Register           Bits    Content
=================  ======  ==============================================================
stream valid       32      the stream has a position; cleared by the slice's reset and after
                           a standstill of more than 3,584 unheld cycles
stream position    32x11   seq of the stream's last record
stream stamp       32x12   arrival clock at the stream's last record
stream rate        32x6    IDLE, HELD or DRAIN, and the count of calm intervals in DRAIN,
                           below
slot held          64      a hold has fallen within the life of the record in the slot, or
                           the record arrived while the slice was draining
=================  ======  ==============================================================

The stream registers are enable flops on the slice's clock, not behind
clock gates as the slot headers are, because a new gate in the routed
slice would sit outside its balanced clock tree. Every cycle with bcast_hold high sets the
rate of every stream to HELD and the held flag of every taken slot. A
record of a stream whose rate is HELD sets it to DRAIN, and a record of a
stream in DRAIN sets it to IDLE once each of its last 16 records came at
least 200 unheld cycles after the one before, which no single stall can
give. The slice is draining while any valid
stream is HELD or DRAIN, and a record that takes its slot then is marked
held. The record of a stream that is not valid seeds it, with the rate
HELD while the slice is draining and IDLE otherwise, and the stream is
never compared with a position from before. The last record of a stream
is the record itself when it arrives, so a record's age in its stream
starts at its own arrival. The rate is updated one cycle after the
record, and the slice's drain state one cycle after the rates.

22.3 Age rule
-------------

For a queued record of carrier k at site s with position p, the age check
reads the stream of k at s (position q, stamp t) and the stream of k at
the other site (position q', stamp t'), and forms

.. math::

   d = (q - p) \;\mathrm{mod}\; 1{,}911, \qquad w = \mathrm{now} - t, \qquad
   w' = \mathrm{now} - t', \qquad u = \mathrm{now} - \mathrm{stamp}

where now is the arrival clock and stamp is the record's own, so u is its
age of release 2.1 and w the unheld cycles since its stream's last
record. The record ages in its stream's time when it is held or when its
stream ran its life fast while the slice drains: t - stamp < 3,336 unheld
cycles at d = 15, against 3,375.75 at the mission rate.
The partner is due when the other stream is valid and either stands at p
- 1 with 0 <= w' - w <= 320, or stands at p with w' <= 8 (the partner is
being written). The record is expired when any of the following holds.

==========================================  ==============================================
Condition                                   Meaning
==========================================  ==============================================
u > 3,520                                   the age of release 2.1, for every record
d = 15, partner not due, stream time        after a hold nothing waits for the record
d = 15, partner due, stream time, w' > 320  the partner's stream has stood for 320 unheld
                                            cycles, so its next record is overdue
stream time, d from 16 to 1,910, or the     the stream has passed the record's life,
stream not valid                            restarted elsewhere, or stood for a full age
                                            limit
==========================================  ==============================================

A record that no hold or drain has touched therefore leaves exactly as in
release 2.1, and so does every record whose stream stands still before
the end of its life (d < 15). Only the
head of a carrier's queue is dropped by age, as before, and a head whose
carrier has a head at the other site is paired or dropped by the order
rule.

The sweep of section 9.3 is kept: one slot per site per cycle, so every
slot is checked once in 32 cycles, now over five cycles: the slot is
read, its position is formed, its carrier's streams are read, then
compared with it, and the rule is applied in the next cycle. A second sweep checks one stream per site per
cycle and clears valid once w exceeds 3,584, the age limit plus two passes
of the slot sweep, so every record of a stream has been found expired
before its stream is taken again. Positions wrap at 1,911 as in the order
rule of section 9.2, and every difference of positions is taken modulo
1,911.

22.4 Timing of an age drop
--------------------------

A condition that first holds in cycle X is found at most 33 cycles later,
in cycle E, since the streams are read two cycles before the rule is
applied. The head is selected at E + 1 and dropped at E + 4, and its
credit is counted at the end of E + 4, leaves the slice on cred_free at E
+ 6, reaches the header decode at E + 7 + c and can be used at E + 8 + c,
for a slice in column c. A stream's stamp is taken 2 + c cycles after its
record's decode cycle, and w reaches 1 in the next cycle. A drop whose
condition is w > F can therefore use its credit at most

.. math::

   2 + c + (F + 1) + 33 + 8 + c = F + 44 + 2c

cycles after the decode cycle of the stream's record at p + 15, and a
drop that waits for no fraction at most 43 + 2c cycles after it. The
record that needs the slot is the stream's record at p + 16, decoded one
interval I after p + 15. The decode needs four unheld cycles for each
record between the two, so I is at least 124 unheld cycles while 32
records per RB time reach the ingress (4n for n records). The decode
stalls on the record without hold for

.. math::

   S = F + 44 + 2c - I

cycles where that is positive. At the mission rate a record that no hold
or drain touched leaves by the age of release 2.1, and its credit is back
38.8 - 2c cycles early, as in release 2.1. A record in stream
time whose partner is not due waits for no fraction, so S = 43 + 2c - I,
which is not positive while at least 13 records per RB time pass the
decode. A record in stream time whose partner is due but does not come
waits until the partner's stream has stood for 320 unheld cycles, that
is F = 320 - (w' - w), so S = 364 + 2c - (w' - w) - I. This happens once
per carrier when a partner site that is near the bound falls silent, and
for every record of a partner 3,517 to 3,600 cycles late.

22.5 Spare of a pair at the bound
---------------------------------

A record that no hold or drain has touched leaves by the age of release
2.1, so its pair forms for every difference
D between the two decode cycles up to 3,517 cycles, and a pair at the
bound keeps the 73 spare cycles of section 20.5, and 29 with one slice
past the bound (section 21.4). This holds whatever the carriers' places
within their RB times.

A record in stream time whose partner is due keeps its pair while the
partner's record reaches the slice within 320 unheld cycles after the
partner site's previous record of the carrier. The partner's stream
reaches p - 1 with that record, 225.05 cycles of source time before the
partner, and before the stream of k at s reaches p + 15 when the pair is
within the bound, so w' - w is not negative. For a record still unpaired
at p + 15, D is at least 3,375.75 - m, so w' - w is at most 225.05 + 32
= 257 cycles, within the limit of 320. The Farmington-IRC Interface
Specification, section 7.7, lets a carrier's place move by at most 32
cycles between two of its records up to 16 RB times apart, so at the
mission rate the interval between the partner site's two records is at
most 225.05 + 32 cycles and leaves 320 - 257.05 - 3 = 59 cycles for
stalls of the decode between them, the three being those of a record in
progress (91 cycles at fixed places). A drain shortens the interval. The
partner counts as due from the first beat of its record (stream at p)
until it is queued four or five cycles later, so no head is dropped in
that window. A partner whose first beat comes in the last four cycles
before the head is dropped is not seen, and then leaves by age. At fixed
places partners up to 3,600 cycles late are due.

With one slice past the bound (section 21.4) its stalls of up to 41 + 2c
cycles fall into that interval and leave at least 12 cycles at the largest
carrier move. A record that no hold or drain has touched keeps the 29
cycles of release 2.1.

A site that starts, or resumes after standing for 3,584 cycles, with its
first records 3,376 cycles or more behind the other site has no valid
stream when the other site's records reach p + 15. If those records are
in stream time, they are dropped at once, so the first pairs of such a
site can be lost when a hold or a drain falls within their life. At the
mission rate with no hold they age as in release 2.1.

22.6 Records that leave by age
------------------------------

The figures for a record whose partner will not come follow from section
22.4 and are listed in the following table. H is the time for which
egress back-pressure holds the ingress at any point in the record's life,
c is the column of the slice, n the records per RB time, and the stall
is the longest stall without hold on the record that needs the slot, at
the worst phase of the slot sweep.

=============================  =====================  ==================================================
Cause                          H = 0                  H > 0, stop of any length
=============================  =====================  ==================================================
silent partner site            none                   none while n >= 13, else at most 43 + 2c - 4n;
                                                      once per carrier, when the site falls silent
                                                      within 320 cycles of the bound, at most
                                                      364 + 2c - 4n
partner past the bound, D      as release 2.1         the same as a silent site
above 3,600 cycles             (section 21.4)
partner past the bound, D      as release 2.1: at     at most 364 + 2c - 4n cycles per RB time during
from 3,517 to 3,600 cycles     most 38 + 2c per RB    the drain, less the partner's lead, unless the
                               time                   pair forms first
link reset in mid-traffic,     none                   the same as a silent site
partners lost in the FIFO
records stranded by a map      as release 2.1         as release 2.1 (section 21.5): up to 1,518 + 2c
change or by a control reset                          cycles
=============================  =====================  ==================================================

During a hold no stream moves and no stamp ages. When the hold comes, the
held flag of every taken slot is set at once, so a record that has
reached p + 15 and whose partner is not due is dropped within the hold or
in the first cycles after it, and its credit is back before the drain
reaches the record that needs it. The drain figures hold for any stop
length H, because the rule reads positions and unheld cycles since the
stream's last record, and neither grows during the stop. Release 2.1 gave
stalls of up to 1,518 + 2c cycles here.

A record stranded by a map change stands in a stream that no longer
moves, and so does its carrier's stream at the other site, since the
header decode drops the carrier's records at both sites. Its stream
never reaches the end of its life, so it leaves by the age of release
2.1, whose unheld cycles lag the source time during a drain, and release
2.2 does not change this case. No rule within the slice's ports
tells a carrier that a map write has removed from one whose records are
late: a rule that drops both streams' records after a standstill was
found to drop records within the bound after a short link reset and
behind decode stalls (review findings H1 and J3). The plan's fallback, a
mark from the header decode on a map write that flushes the old carrier's
records in its old slice, would close it, and is left for a later
release. A link reset empties the ingress FIFO, and a record whose
partner was lost in it has a partner stream that has moved past p, so its
partner is not due.

After a stop the drain is limited by the LDL engines, not by the
ingress. Each engine serves two carriers at a period of 91 cycles, 182 of
every 225.05 cycles, so the engines work off their backlog, and the
ingress repays its lag, by at most 43 cycles per RB time, while the
ingress alone could spare 97 cycles (84 when the link limits it). The
slices stay marked congested while their engines are behind, so the drain
holds the ingress in the stalls on those slices. The lag is repaid at
that rate less the stalls of the table. For a silent site, a lost partner
and a partner more than 3,600 cycles late that is the whole 43 cycles per
RB time, so a stop of 3,000 cycles is repaid in about 70 RB times (16,000
cycles). Release 2.1 repaid 39 - 2c to 70 - 2c cycles per 16 RB times in
these cases.

A stall delays the records behind it. A pair of another slice whose
partner it delays keeps its spare of section 22.5 less the stall. Behind
the stalls of a lost partner or a partner more than 3,600 cycles late
there are no stalls while n >= 13, so no record within the bound is
dropped after back-pressure of any length while such a slice is outside
the bound. The one stall of a site falling silent near the bound, and
the stalls of a partner 3,517 to 3,600 cycles late, can exceed the spare
of a pair in stream time whose partner stream they delay, so pairs of
other slices can be lost behind them. The runs of section 22.9 measured
those stalls and counted the pairs lost.

22.7 Resets and several slices past the bound
---------------------------------------------

The stream, held and drain registers are slice registers on rst. A core
reset clears every stream and slot, so the first record of each stream
after it seeds the stream. A link reset of any length and a control reset
do not reach the slices. While the link is in reset no record arrives and
every stream stands still, and the records leave at the age of release
2.1. A stream that stands
still for 3,584 unheld cycles is no longer valid and is seeded by its next
record, so a link reset of 0.4 ms, after which the sources resume about
382 RB times behind the old position, loses no pair of the new traffic
(review finding G3). After a short link reset the sources resume close to
the old position and the streams go on from there. Every source stopped
and restarted is the same case. A carrier unmapped from a slice stands
still in that slice's streams (review finding G4), its records leave at
the age of release 2.1, and a carrier mapped again after 3,584 unheld
cycles or more seeds a new stream.

With several slices past the bound the stalls of section 21.6 delay a
slice's records and its streams alike, since a stream moves only with its
own records, and records that no hold or drain has touched age as in
release 2.1, so the figures of section 21.6 hold.

22.8 Comparison with release 2.1
--------------------------------

The behaviour of both releases is compared in the following table for a
slice in column c.

=========================================  ================================  ===========================================
Case                                       Release 2.1                       Release 2.2
=========================================  ================================  ===========================================
every slice within the bound, no record    held, no drop                     the same; a pair at the bound keeps 73
leaving by age, any back-pressure                                            spare cycles, and a pair in stream time
                                                                             keeps 59 cycles for stalls between its
                                                                             partner site's records at the largest
                                                                             carrier move
records that leave by age after a silent   stalls up to H + 2c - 38 and      no stall while 12 or more records per RB
site, a lost partner or a partner past     1,518 + 2c cycles; in-bound       time pass the decode, but for one stall per
the bound, egress stopped for H cycles     pairs of other slices lost; lag   carrier of a site that falls silent near
at any time in their life                  repaid at 39 - 2c to 70 - 2c      the bound; partners 3,517 to 3,600 cycles
                                           cycles per 16 RB times            late wait until their stream is overdue;
                                                                             lag repaid at the engines' 43 cycles per
                                                                             RB time less those stalls
records stranded by a map change or a      as the row above                  unchanged from release 2.1
control reset, H > 0
one slice past the bound, silent site,     section 21                        the same figures
map change, each reset, H = 0
several slices past the bound              section 21.6                      the same
=========================================  ================================  ===========================================

22.9 Testbench figures
----------------------

Release 2.2 runs every run of release 2.1 on the 2.2 sources: the twelve
sign-off runs, the credit wrapper and the hold-rule wrapper. The 2.2
testbench reads VERSION 0x00020002. The part of run drops in which a site
sends 48 records of one carrier back to back with its partner site silent
passes on 2.2 because such records age as in release 2.1 (no hold and no
drain), and run silent_burst checks the same burst with its own figures.
The runs of release 2.2 stand in the 2.2 testbench and run in a wrapper
of their own around the hold-rule and credit checks
(tests/dual-age/irc_tb_age.sv, make dual-age-bench-age). Every run checks
every result, that no record within the bound is dropped, and that
records and results keep flowing. The runs are listed in the following
table.

===============  ====  ================================================================
Run              Seed  Stimulus
===============  ====  ================================================================
stop_age_22      31-   egress stops of 200, 1,000, 3,000 and 20,000 cycles early, midway
                 35    and late in the life of records that leave by age, one part per
                       cause: a silent site (silent), a partner 3,600 cycles late (past),
                       records stranded by a map write (remap) or by a control reset
                       (ctl), partners lost in a link reset (link); pairs of other
                       slices at and near the bound
rotating_order   36    the 16 carriers of each site in a rotating order, each carrier's
                       place moving by 32 cycles over 16 RB times, every carrier at the
                       bound
silent_drain     37    a slice of each column with a silent site through a stop of
                       3,000 cycles and its drain
restart          38    link resets of 0.4 ms and of a few cycles in mid-traffic, a core
                       reset, and a carrier unmapped and mapped again, each followed by
                       traffic at the bound
all_stop         39    every source stopped for a long and a short time, then restarted
silent_burst     40    48 site A records of one carrier back to back with site B silent
===============  ====  ================================================================

The figures of make dual-age-bench-age on the 2.2 RTL (run R23) are
given in the following table, c being the column of the stalled slice and
n the records per RB time.

===================  ==============================================  ============================  ===================
Run                  Figure                                          Measured                      Limit
===================  ==============================================  ============================  ===================
stop_age_22 silent   stalls without hold in the drain                none                          none (n >= 13)
stop_age_22 silent   one stall per carrier as the site falls silent  up to 122 cycles              364 + 2c - 4n
stop_age_22 silent   lag repaid, cycles per RB time                  43.1 to 45.7                  43 less stalls
stop_age_22 past     longest stall in the drain                      140 cycles                    364 + 2c - 4n
stop_age_22 past     lag repaid                                      8.9 to 25.9 cycles per RB     repaid by the end
                                                                     time; not repaid in 7 of 12   of the part
                                                                     parts
stop_age_22 remap    longest stall in the drain                      105 cycles                    1,518 + 2c
stop_age_22 ctl      stalls at H = 0, carrier 11 replacing 15        44 to 73 cycles               none
stop_age_22 link     stalls of the slice that lost partners          none                          none
every run            records within the bound dropped                0 of 240,704 pairs            0
rotating_order       records within the bound dropped                0 of 1,024                    0
silent_drain         one stall per carrier, columns 0 to 3           105 to 121 cycles             364 + 2c - 4n
silent_drain         stalls without hold in the rest of the drain    none                          none
restart, all_stop    pairs of the new traffic lost; stalls           0; none                       0; none
silent_burst         records dropped by age, hold                    48, none                      48, none
===================  ==============================================  ============================  ===================

Two runs fail and stay as listed misses. In stop_age_22 past the decode
waits in every RB time of the drain for a partner 3,600 cycles late,
which counts as due, so the lag of the longer stops is not repaid by the
end of the part. Release 2.1 gives the same figures there. In
stop_age_22 ctl the control reset puts carrier 11 back in the place of
carrier 15, 113 cycles earlier in its RB time, so its records need the
stranded records' credits earlier than the age limit returns them, with
no hold at all. Release 2.1 stalls the same way, and neither release's
figures account for the place of a replacing carrier.

Each check was seen to fail on a bad input (make
dual-age-bench-age-selftest): each stall limit cut below its tightest
measured figure, the lag repayment limit raised, the once-per-carrier
limit cut, the window of an age drop cut, the congestion mark forced low,
an extra credit owed, and the expected drop and loss counts changed. The
runs silent and silent_drain on the release 2.1 design fail with unheld
stalls of up to 1,075 and 578 cycles, which is review finding D5 (make
dual-age-bench-age-on-2.1). The four checks of the release 2.1 hold-rule
bench that section 21.9 lists as never seen to fail were seen to fail on
patched copies of the 2.1 design, with the bench as released (make
hold-rule-probes): the column partner's stall limit and the check that
no stall falls outside the pushed slice and its partner with the decode
booking slice 4's credits to slice 0, the stranded records' stall limit
with an age limit 64 cycles longer, and the drop counts of silent and
stranded records with site A age drops counted as order drops. The first
two also fail the credit wrapper's own check on the same run.
