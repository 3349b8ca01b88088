==============================
Farmington-IRC Design Review
==============================

1 Scope
=======

The plan of Farmington-IRC was reviewed before design work began, from the
requirements and the plan alone. Each finding was worked through a
concrete case, checked against the plan and the kit, and the plan was
corrected before the RTL was written. A second review of the corrected
plan found five further cases, and a review of the release 2.0 plan three
more. The release 2.1 rule was reviewed twice from its specification
section alone (section 5), and the release 2.2 rule three times (section 6).
This document keeps the result.
Each finding names the testbench run or sign-off check that covers it.
The testbench runs are named by their plusargs (+test=NAME).


2 First Review
==============

The findings of the first review are listed in the following table.

====  ================================================  ========  ================================================  ================================================
No.   Failing case                                      Severity  Fix, or reason for none                           Covered by
====  ================================================  ========  ================================================  ================================================
R1    Egress ready registered at the pin: egr_ready     serious   The output registers load under egr_ready         +test=egress, with egr_ready random, toggling
      falls in cycle t, the output registers load at              straight from the pin (about 150 enables, about   every cycle, raised only after egr_valid and
      t+1 from the ready of t-1, and the beat on the              200 ps at SS). A two-entry skid buffer ahead of   following egr_valid (no beat lost, repeated or
      pins is lost. Waiting for each registered                   them covers the registered ready upstream.        reordered). Sign-off timing of the egr_* ports
      confirmation gives 430 M beats/s, below the 489                                                               at SS.
      M beats/s needed.
R2    One header queue per site pairs across carriers:  serious   One queue per carrier and site over the site's    +test=skew, with opposite carrier orders at the
      with opposite carrier orders at the two sites               free list of 32 slots. Records pair only          two sites and skews 140 ns apart per carrier, no
      the heads never match and every second record is            within a carrier.                                 drop expected.
      dropped.
R3    Skew overflow: with 4 us of skew one site fills   serious   Every record is stamped with its arrival cycle.   +test=skew at 4 us of skew, no drop expected.
      its 32 slots 60 cycles before its first partner             An unmatched head is dropped once its age passes  +test=drops at 4.5 us on one slice and with site
      arrives, so a drop-when-full rule loses good                3,520 cycles (4 us plus the credit loop), slot    B silent on another (drops counted, every result
      records. Without such a rule a silent site                  and credit returned, whether or not the buffer    of the other slices delivered).
      stalls the ingress for every carrier.                       is full. Paired records are never dropped. Every
                                                                  drop is counted.
R4    A reset of one side leaves the ingress FIFO       serious   Each side's reset is synchronized into the other  +test=resets: each reset alone and all together
      inconsistent: the write pointer jumps three Gray            side, both pointer sets stay clear until both     in mid-traffic, core and link reset at six
      bits at once and stale entries are replayed.                sides have left reset, and s_axis_tready is low   offsets across a pointer transfer, every pulse
      With core reset alone, s_axis_tready stays high             while either reset is asserted. The minimum       at the minimum length, and an AXI4-Lite access
      while the logic behind it is in reset.                      reset length is 40 ns.                            in the first cycle after each reset ends.
R5    A map change strands records that later pair      serious   The age limit removes stranded records within     +test=remap, which unmaps and remaps two
      wrongly with a new record of the same carrier,              4.09 us, and map changes take effect at a record  carriers while site A leads by 3 us, resumes at
      RB and group.                                               boundary in the header decode.                    the stranded slot positions, and moves a carrier
                                                                                                                    to another slice, checking that no result pairs
                                                                                                                    records of different slots.
R6    Event counters on ctl_clk miss core_clk pulses:   serious   The counters run on core_clk in the top, and the  +test=events, with drops on consecutive core_clk
      a one-cycle pulse at an odd core_clk edge falls             register file reads them over the synchronous     cycles and results of every slice at once,
      between two ctl_clk edges, so up to half the                core-to-ctl path.                                 checking exact counts and the counter clear.
      events are lost.
R7    Arbitration over the pipelined collector loses    serious   Grants are issued ahead from each column's round  +test=workload with all eight slices busy and
      throughput: if each grant waits for the previous            trip (10 - 2c cycles), only while the output      egr_ready high, egress occupancy checked against
      result's last beat, a result costs 15 cycles and            FIFO has room for every beat in flight (20        the load that the slices offer.
      the egress caps at 53.3%, below its 56.9% load.             beats).
R8    The throughput figure cannot be met at the        minor     The workload run offers records at the full       +test=workload, figure rb_interval_cycles,
      mission rate: results then leave every 112.5                ingress rate, so the slice is the bottleneck,     measured at 168 cycles (seed 1) at NUM_CMUL = 1
      cycles however fast the slice is.                           and the figure is the mean result interval of     against the limit of 208 cycles.
                                                                  one slice.
R9    A pivot at or below zero breaks the reciprocal,   serious   A pivot at or below 256 (2^-6) is replaced by     +test=workload (every twelfth RB) and
      whose normalization and seed table have no                  256, and the result's floor flag is set. The      +test=events, with cases of a first pivot of
      defined result. The joint covariance need not be            reference model matches bit for bit.              zero, at the floor, just above it and negative,
      positive definite, because the cross block comes                                                              and of indefinite joint matrices, compared with
      from 8-bit sketches.                                                                                          the reference model.
R10   The ctl_clk and core_clk trees are unbalanced     minor     The ctl_clk tree gets a root delay matched to     Sign-off hold on ctl-to-core paths at SS and FF,
      (about 300 ps against 100 ps of insertion), so              core_clk's insertion at the crossing registers.   and the project's skew script at SS and FF.
      every ctl-to-core bit would need about 200 ps of
      hold delay.
R11   NUM_CMUL chosen by cell count may change the      minor     The rule stands and was applied. The first        The first synthesis record of the slice, and the
      carriers per slice: if 2 synthesizes well above             synthesis of the whole slice gave 38,851, 41,206  cell counts in the specification, section 2.
      27,000 cells, 1 is chosen, which needs at least             and 44,672 cells for NUM_CMUL = 1, 2 and 3, so
      168 cycles per RB and serves one carrier.                   NUM_CMUL = 1 is built and a slice serves one
                                                                  carrier. The throughput limit is 208 cycles,
                                                                  twice the two-carrier figure of 104.
====  ================================================  ========  ================================================  ================================================


3 Second Review
===============

The findings of the second review are listed in the following table.

====  ================================================  ========  ================================================  ================================================
No.   Failing case                                      Outcome   Fix, or reason for none                           Covered by
====  ================================================  ========  ================================================  ================================================
S1    After a map change, or a reset with skewed        fixed     When the two heads of a carrier differ, the head  +test=remap (the sites resume at the stranded
      sites, the two queues of a carrier hold records             that is earlier in slot order is dropped at       positions) and +test=resets (resets in mid-
      of different slots, and their heads never match             once, with seq = group x 273 + rb modulo 1,911.   traffic with skewed sites).
      again.
S2    Egress hangs with a receiver that waits for       fixed     The output registers load when egr_ready is high  +test=egress, with egr_ready raised only after
      egr_valid before raising egr_ready, because the             or egr_valid is low.                              egr_valid and with egr_ready following
      output registers load only under egr_ready.                                                                   egr_valid.
S3    Egress back-pressure fills the slices with        fixed     The aligner's arrival clock stops in every slice  +test=backpressure: egr_ready held low for 2 us
      paired records, the ingress stalls, and good                while the header decode waits for a credit of a   with 3.9 us of skew, ingress held, no drop
      records that wait for their partners age out.               slice that holds paired records (bcast_hold).     expected.
S4    The 371.6 ps egress budget leaves out the         no        Every port budget counts from the mean clock      Sign-off timing of the egr_* ports at SS and FF,
      insertion delay of the output registers' clock.   change    arrival at the port registers, the reference to   counted from the mean arrival. The insertion
                                                                  which the chip's tree balances the equalizer      delays at the port registers, and the egress
                                                                  cluster's registers (specification, section       counted from the core_clk pin, are tabulated in
                                                                  16.1). An early clock branch to the egress        the integration notes, section 3, from the
                                                                  registers was built and timed (R03) and took      final run.
                                                                  280 ps by itself, so the registers stay on the
                                                                  balanced tree.
S5    A write of DIAG_LOAD or SKETCH_SCALE in the       fixed     A slice samples both settings once per RB, when   +test=config, with settings written in mid-
      middle of an RB gives a result that mixes old               its pair stream delivers word 0.                  traffic and every result matched to exactly one
      and new settings.                                                                                             setting.
====  ================================================  ========  ================================================  ================================================


4 Review of Release 2.0
=======================

The plan of the two-carrier derivative (specification, section 20) was
reviewed from the requirements and the plan alone. The findings are listed
in the following table.

====  ================================================  ========  ================================================  ================================================
No.   Failing case                                      Severity  Fix, or reason for none                           Covered by
====  ================================================  ========  ================================================  ================================================
D1    The plan gave the derivative's sizes (41,200 per  minor     The ceilings are stated as numbers: 82,400 per    The sign-off cells check of irc_slice-dual
      slice, 28,000 of the top's own) beside "ceilings            slice (twice 41,200) and 56,900 of the top's own  (41,139 cells against 82,400) and of irc_top-
      of twice" them. Read as the ceilings, the slice             (twice the release 1.1 count).                    dual (its own cells against 56,900), run R14.
      fails at its first synthesis (41,206) and the
      top at release 1.1's count (28,428).
D2    Site A sends carriers 0 to 15 in each RB and      serious   The 4 us bound is the largest difference between  +test=two_carriers: opposite carrier orders with
      site B 15 to 0, with B 4 us late. Carrier 0's               the ingress arrivals of the two records of one    pair differences up to 3,439 cycles, no drop and
      partner arrives 3,651.6 cycles after it, beyond             pair, carrier order included, for every release   every result correct; then one carrier of every
      the 3,520-cycle age limit, so carriers 0 to 4               (interface specification, section 7.1, and        slice pushed 430 cycles past the bound, exactly
      are dropped by age in every RB.                             specification, section 20.3).                     those records dropped and counted per slice.
D3    At two carriers a leading site at 4 us holds      serious   The peak slot and credit use is derived from the  +test=two_carriers at the bound with both
      30.6 records, and the credit loop holds each                RTL's credit timing (specification, section       carriers of every slice at the mission rate,
      credit 100 to 180 cycles more, so the 32 slots              20.4). At the bound the leading site uses 31, 30  same order, opposite order and back to back, no
      may have no spare. One more cycle of hold could             and 32 credits, and the oldest credit returns at  drop; the credit wrapper (make dual-bench-
      stall the decode and age out good records.                  least 62 cycles before it is needed, so no        credits) prints the peak credits per site and
                                                                  record is lost and the decode never stalls. No    fails on a stall. The thin margin beyond the
                                                                  RTL change.                                       bound is listed as open.
D4    Past the bound, both carriers of a slice back to  minor     Open. One slice past the bound with a steady      make dual-bench-past-bound (+test=past_bound):
      back at site A and their partners 3,504 to                  difference stalls once per RB time for at most    each slice in turn pushed to 3,504 to 5,000
      3,520 cycles later: the decode has no credit                38 + 2c cycles, held and counted in INGRESS_HOLD  cycles and returned. The steps pass: longest
      for that slice and holds the broadcast for all              less one cycle, and other slices lose no record   hold 24, stall 25 cycles, INGRESS_HOLD equal to
      eight slices until the oldest credit returns.               (interface specification, section 7.5). A         the ports, no drop of another slice. The one
                                                                  difference that moves through the window keeps    stream fails: holds of 67 and stalls without
                                                                  records past the age limit by the slice's own     hold of 654 cycles. Listed as open; no RTL
                                                                  holds, and the stalls are not bounded.            change in release 2.0.
====  ================================================  ========  ================================================  ================================================


5 Review of Release 2.1
=======================

Release 2.1 changes the rule of the hold (specification, section 21). The
plan's own review added findings D5 and D6 to D4 of section 4. The
specification section was then reviewed from the requirements and the
section alone, and its findings are E1 to E12. The rows are listed in the
following table.

====  ================================================  =========  ================================================  ================================================
No.   Failing case                                      Severity   Fix, or reason for none                           Covered by
====  ================================================  =========  ================================================  ================================================
D4    Past the bound, both carriers of a slice back to  minor      Fixed in 2.1: the slice marks itself congested    make dual-eco-bench-run-past_bound_21
      back at site A and their partners 3,504 to                   only while its joint load waits for the engine,   (+test=past_bound_21): steps and one stream from
      3,520 cycles later stall the decode, and the                 and cred_paired is high only while marked         3,504 to 5,000 cycles, no hold, stalls within
      stall raises a hold that keeps the slice's own               (specification, section 21.2). A stall from skew  38 + 2c, no in-bound stall or drop, no pair
      records past the age limit: holds of 67 and                  raises no hold, so records past about 3,548       beyond 3,548 cycles. Stays open in release 2.0.
      stalls without hold of 654 cycles.                           cycles leave by age on time (section 21.4).
D5    A slice's site B is silent; egress stops twice    serious    No change: stated as a bound (specification,      +test=stop_age: stops of stated length in the
      for 200 cycles early in a site A record's life,              section 21.5). The stall is at most H + 2c - 38   life of records that leave by age (silent site,
      so every arrival clock stops for 400 cycles and              and never above 1,518 + 2c cycles. Release 2.0    partner past the bound, map change), each stall
      the record ages out 400 cycles late while the                has the same exposure. A fix needs an arrival     checked against the bound with H measured at the
      record that needs its slot arrives on time: the              clock that catches up after a hold, or eviction   ports, every result checked.
      decode stalls about 360 cycles without hold.                 of an unpaired record, both changes of the
                                                                   aligner.
D6    A column-3 slice past the bound stalls 44         minor      No change needed: the credit of the in-bound      +test=past_bound_21 with the other slice of the
      cycles; the other slice of its column at exactly             slice comes back 15.8 cycles before it is needed  pushed slice's column at 3,441 cycles in case
      4 us receives its site B record 44 cycles late,              (specification, section 21.4); the review's       (c), checking that it never stalls.
      and its credit was said to return 15 cycles                  count put the lateness on the wrong side of the
      after the slot's next user needs it.                         margin.
E1    After a link reset, control reset or silent       serious    No change in 2.1, as D5. The section now names    +test=stop_age (D5). A link or control reset
      site, an egress stop of 900 cycles gives a stall             the link and control resets among the causes,     followed by a stop is not run; it strands
      without hold of about 800 cycles, and pairs of               gives the cap of 1,518 + 2c and states that       records as a map change does.
      other slices within the bound from about 2,700               pairs within the bound can be lost in this case,
      cycles apart are dropped.                                    in 2.0 as in 2.1 (section 21.5).
E2    The section did not say whether a hold starts     serious    The decode registers its hold from stall and      +test=stop_age part (b): a slice past the bound
      when cred_paired rises during a stall. A stall               cred_paired in every cycle, so a hold starts      stalls while the egress stops; the wrapper checks
      from skew that meets an egress stop could run                within a stall c + 1 cycles after the mark. The   INGRESS_HOLD against the ports.
      unheld for the whole stop.                                   section states it (21.2, 21.3). No RTL change.
E3    The largest difference that pairs was read as     minor      Text corrected: a record is found expired at an   +test=past_bound_21 at 3,536 and 3,600 cycles:
      3,562 + 2c, which would give stalls of 52 + 2c.              age of 3,521 to 3,552 cycles, so pairs form up    longest stall per column against 38 + 2c.
                                                                   to about 3,548 cycles; 3,531 + 2c to 3,562 + 2c
                                                                   is when an age drop's credit is back at the
                                                                   decode (section 21.4).
E4    The section named runs in a subsection that was   minor      Section 21.9 gives every run, its stimulus, its   Section 21.9.
      not written.                                                 limits and its figures.
E5    At the end of a drain the mark cleared while the  minor      Rule changed: the mark clears only once the       +test=stop_bound: stops of 20,000 and 60,000
      joint load still sent the last delayed load; a               joint load is idle and no pair is unread, so      cycles with every slice within the bound, no
      pair forming then waited up to 61 cycles, and an             every later pair starts on its normal schedule    drop, no stall without hold beyond the first
      in-bound slice at the bound kept 1.8 cycles.                 (section 21.2). The revised section was reviewed  cycle of each held stall.
                                                                   again.
E6    A slice within the bound whose load is delayed    minor      The section states it: such a slice is marked     +test=past_bound_21 and +test=two_carriers
      47 cycles by another slice's stall, while the                for at most 10 cycles of excess plus the rest of  count the cycles in which a slice is marked;
      next load of that context is not, is marked for              the load, and only a stall on it with an unread   every hold is checked against INGRESS_HOLD.
      about 10 cycles.                                             pair is then held (section 21.2).
E7    The engine's period of 91 cycles, the start       minor      Section 21.2 cites the schedule of section 20.2   +test=workload (all 16 carriers at the full
      wait and the full-rate case were not backed by               and derives the start wait of at most 19 cycles   rate); +test=two_carriers at the mission rate.
      stated figures.                                              and the margin of 37 cycles.
E8    Resets and the full-rate case were missing from   minor      Rows added to section 21.8; section 21.7 states   +test=resets (each reset alone and together in
      the comparison.                                              the resets and keeps the lengths of section 13.   mid-traffic, unchanged from 2.0); +test=remap_mid.
E9    The spare of the ingress was counted with 41 +    minor      One count: a stall costs the ingress its own      +test=two_past: two, three and four slices past
      2c in one place and 38 + 2c in another.                      length, 38 + 2c (section 21.6).                   the bound.
E10   Section 21.3 named only the joint load as a       editorial  Both causes are named.                            \-
      cause of a late pair.
E11   A source that sends one site's waiting records    minor      The bound is counted at the ingress, so such a    Integration notes, release 2.1.
      first after a stop widens pairs.                             source's widening counts against it; stated in
                                                                   section 21.3 and for integrators.
E12   Wording.                                          editorial  Corrected.                                        \-
F1    A carrier-map write strands a record of slice X;  serious    No change in 2.1, as D5. Section 21.3 now limits  +test=stop_age part (c), records stranded by a
      an egress stop 50 cycles later holds 400 cycles              the no-drop statement to a stop with no record    map change before stops of stated length.
      of its life; X stalls about 330 cycles without               leaving by age, and section 21.5 gives the case
      hold on the record that needs the slot, and a                and its loss range. A flush of stranded records
      pair of slice Z within the bound (3,300 cycles               on a map write would change the aligner.
      apart) ages past the limit.
F2    The bound of 941 + 2c cycles counted the ingress  serious    Section 21.5 derives the stall from the arrival   +test=stop_age: stops of 200, 1,000 and 3,000
      payback wrongly (the link clears 134 cycles of               clock: at most H + 2c - 38 cycles, and at most    cycles, each stall checked against both bounds.
      lag per RB time, the engines about 53), and                  1,518 + 2c for any stop, since the decode needs
      after long stops the stall does not fall again.              four unheld cycles for each of the 512 records
                                                                   between the two records. The loss range is
                                                                   restated.
F3    With other slices past the bound, a past-bound    serious    Stated in sections 21.2 and 21.6 for several      +test=two_past: hold and stall figures with two,
      slice's load can be delayed beyond its margin;               slices past the bound: the stall is held from c   three and four slices past the bound.
      the slice is marked, and its own stall is held               + 1 cycles after the mark and lasts at most 38 +
      and lengthened.                                              2c + (d - 37) cycles. With one slice past the
                                                                   bound it does not occur, since no other stall
                                                                   delays its loads.
F4    Two slices past the bound delay an in-bound       serious    Stated in section 21.6 and the comparison table:  +test=two_past (figures); +test=past_bound_21
      slice's partner by up to 91 cycles, so the in-               in-bound slices can stall without hold and pairs  (no in-bound stall with one slice past the
      bound slice stalls without hold, which release               within about 45 cycles of the bound can be lost   bound).
      2.0 held, and pairs near the bound can be lost.              with several slices past the bound. The check
                                                                   that no in-bound slice stalls applies to one
                                                                   slice past the bound.
F5    The margins rest on the engine period of 91       minor      Section 21.2 names the period and that an engine  +test=resets unchanged from 2.0.
      cycles, the order in which sources resume both               at the limit of 104 cycles would need a new
      sites after a stop is not stated, and the                    derivation; the interface specification states
      decode's behaviour while the slices leave reset              the source order; section 21.7 keeps the reset
      is not stated.                                               timing of section 13.
F6    Wording: the top's change and the cycles in       editorial  Corrected.                                        \-
      which the arrival clocks run.
====  ================================================  =========  ================================================  ================================================

6 Review of Release 2.2
=======================

Release 2.2 changes the age of records in the aligner (specification,
section 22). The plan's first form of the rule failed its own review in
G1 to G4. The specification section was then reviewed from the
requirements and the section alone three times: its findings are H1 to
H11, J1 to J12 and K1 to K7. H12, H13 and J13 were found by the testbench
on drafts of the RTL. The rows of release 2.1 that the change closes or
leaves open (D5, E1, F1 and F2) are given again with their state in 2.2.
The rows are listed in the following table.

====  ================================================  =========  ================================================  ================================================
No.   Failing case                                      Severity   Fix, or reason for none                           Covered by
====  ================================================  =========  ================================================  ================================================
D5    A slice's site B is silent; egress stops twice    serious    Fixed in 2.2 for a silent site, a lost partner    +test=stop_age_22 (causes silent, past, link):
      for 200 cycles early in a site A record's life,              and a partner past the bound: a record that a     stops of 200, 1,000, 3,000 and 20,000 cycles
      so every arrival clock stops for 400 cycles and              hold or a drain has touched ages in the stream    early, midway and late in the life of records
      the record ages out 400 cycles late while the                of its carrier and site, and one whose partner    that leave by age, with pairs of other slices at
      record that needs its slot arrives on time: the              is not due leaves as soon as its stream ends its  and near the bound; +test=silent_drain.
      decode stalls about 360 cycles without hold.                 life (specification, sections 22.3 and 22.6).
                                                                   Stays open in 2.0 and 2.1 as stated behaviour,
                                                                   and in 2.2 for records stranded by a map change
                                                                   (F1).
E1    After a link reset, control reset or silent       serious    Fixed in 2.2 for a link reset and a silent site   +test=stop_age_22 causes link and ctl;
      site, egress back-pressure within a stranded                 as D5. A control reset strands records as a map   +test=restart.
      record's life delays its age drop and can lose               change does and stays as in 2.1 (F1).
      in-bound pairs of other slices.
F1    A carrier-map write strands a record of slice X;  serious    Open in 2.2. A stranded record's stream never     +test=stop_age_22 causes remap and ctl: stalls
      an egress stop 50 cycles later holds 400 cycles              reaches the end of its life, so it keeps the age  measured, kept as release 2.1's.
      of its life; X stalls about 330 cycles without               of release 2.1 (section 22.6). No rule within
      hold on the record that needs the slot, and a                the slice's ports tells an unmapped carrier from
      pair of slice Z within the bound ages past the               a late one without risking records within the
      limit.                                                       bound (H1, J3). The fix is the plan's fallback,
                                                                   a mark from the header decode on a map write
                                                                   that flushes the old carrier's records, left for
                                                                   a later release.
F2    The bound of 941 + 2c cycles counted the ingress  serious    Fixed in 2.2 for the causes of D5: the stalls     +test=stop_age_22: every stall and the lag
      payback wrongly, and after long stops the stall              are derived from the timing of an age drop        repayment checked against the section's figures.
      does not fall again.                                         (section 22.4), and the lag is repaid at the
                                                                   engines' 43 cycles per RB time less those stalls
                                                                   (section 22.6).
G1    With one stream per site the age starts at the    serious    A stream per carrier and site, advanced by the    +test=rotating_order: the 16 carriers of each
      first carrier's record of a position, up to 132              record's own first beat, so the age starts at     site in a rotating order, every carrier at the
      cycles before carrier 15's own record, and a                 its own arrival. A record that no hold or drain   bound, no drop.
      pair at the bound is dropped 59 cycles before                touched keeps the age of release 2.1 and its 73
      its partner.                                                 spare cycles whatever the carriers' places
                                                                   (sections 22.2, 22.5; interface specification,
                                                                   section 7.7).
G2    Site B of a column-3 slice is silent and the      serious    A record in stream time whose partner is not due  +test=silent_drain: a silent site through a stop
      egress stops for 3,000 cycles; a fraction                    waits for no fraction, so its credit is back 42   and its drain.
      counted in cycles makes the decode stall about               + 2c cycles after its stream's record at p + 15,
      52 cycles without hold in every RB time of the               while the next record of the stream needs at
      drain.                                                       least 124 unheld cycles (section 22.4). One
                                                                   stall per carrier remains when the site falls
                                                                   silent near the bound (J13).
G3    link_rst_n is held 0.4 ms while the core keeps    serious    Each stream has a valid flag, cleared at the      +test=restart: link resets of 0.4 ms and of a
      its state; the sources resume 382 RB times                   slice's reset and after a standstill of 3,584     few cycles in mid-traffic, a core reset, each
      behind, every new record reads as old and is                 unheld cycles, and is seeded by its next record;  followed by traffic at the bound.
      dropped, and nearly every pair is lost for                   a stream is only compared with its own last
      86,000 cycles.                                               position, and a record whose stream stands keeps
                                                                   the age of release 2.1 (section 22.7).
G4    A slice serving carriers 1 and 9 has carrier 1    serious    A record whose stream stands before the end of    +test=restart part remap: a carrier unmapped and
      replaced by 5; carrier 1's records never age by              its life keeps the age of release 2.1, so         mapped again with the other carrier at the
      stream, carrier 5 finds no slot and carrier 9                stranded records leave at the age limit as in     bound.
      loses an in-bound pair per RB time.                          release 2.1.
H1    The first form's site-position row dropped        serious    Row removed; no rule compares positions across    +test=restart (short link reset);
      records within the bound when one carrier of a               carriers.                                         +test=stop_age_22.
      slice stopped before the other, and for a few
      cycles after a short link reset.
H2    The map-change stall in a drain was not charged   serious    No map-change rule remains in 2.2 (F1).           \-
      to other slices' pairs.
H3    The section admitted pairs lost near the bound    serious    The tables name the cases in which pairs can be   +test=stop_age_22 cause past.
      behind the stalls of a slice whose partner is                lost behind stalls (section 22.6) and the runs
      3,517 to 3,541 cycles late, while its tables                 count them.
      denied any loss.
H4    A stall could end a stream's DRAIN rate while     moderate   A record whose stream ran its life fast ages in   +test=silent_drain.
      the backlog remained, after which a silent                   stream time whatever the rate (section 22.3),
      partner's records stalled up to 64 cycles per RB             and DRAIN ends on an interval of 200 unheld
      time.                                                        cycles.
H5    A partner stream that had stood still for 1,000   moderate   Due needs w' - w <= 320 (section 22.3).           +test=stop_age_22 cause silent.
      cycles at p - 1 was taken as due.
H6    The partner counted as not due between its first  moderate   The partner is due while its stream stands at p   +test=rotating_order; +test=stop_age_22.
      beat and its append, so the waiting head could               and w' <= 8.
      be dropped in that window.
H7    Position and stamp of a stream might be written   serious    Both are written in the cycle of the record's     +test=rotating_order.
      in different cycles, which would drop every pair  if built   first beat, its slot take (section 22.2).
      above 3,376 cycles.                               so
H8    The drain figures assumed 32 records per RB       moderate   Figures given for n records per RB time (section  +test=silent_drain; +test=stop_age_22.
      time, and the due threshold of 60 failed below               22.4); the lower threshold was removed (J1).
      31.
H9    A move of 16 cycles of a carrier's place is not   moderate   A record that no hold or drain touched keeps the  +test=rotating_order.
      realistic for an inter-site MAC.                             age of release 2.1, so moves cost nothing at the
                                                                   mission rate; in stream time the interface
                                                                   allows 32 cycles (section 22.5).
H10   The site row needed every carrier of a site to    moderate   No rule compares positions across carriers.       \-
      share its position numbering.
H11   Arithmetic: an off-by-one between the timing of   minor      Derived once in section 22.4 with the two-cycle   \-
      a drop and the spare, rounding, and figures that             check.
      disagreed between sections.
H12   The first drafts of the RTL aged every record in  serious    Records that arrive outside a drain and that no   make dual-age-bench; +test=silent_burst.
      its stream; the release 2.0 sign-off run drops               hold touches keep the age of release 2.1, and a
      failed on its full-buffer part and run remap                 stream that runs fast counts only within 4,095
      lost a pair.                                                 unheld cycles of a hold (section 22.3). Found by
                                                                   make bench on the drafts.
H13   The lag after a stop was said to be repaid at     moderate   Section 22.6 states the engines' limit. Found by  +test=stop_age_22; +test=silent_drain.
      the ingress spare; the drain is limited by the               the 2.2 runs, on 2.1 and 2.2 alike.
      LDL engines to 43 cycles per RB time.
J1    A fixed lower limit of 24 cycles on the           serious    Lower limit removed: 0 <= w' - w <= 320.          +test=stop_age_22; +test=silent_drain.
      partner's lead fails in a drain with few records
      per RB time, and in-bound pairs are dropped.
J2    A mid-drain stall of 72 cycles ends DRAIN, after  serious    A record whose stream ran its life fast (t -      +test=stop_age_22 parts with stops of 20,000
      which new records are not held and the release               stamp < 3,336 unheld cycles within 4,095 of a     cycles.
      2.1 stall returns.                                           hold) ages in stream time whatever the rate.
J3    The stranded row counted cycles, so a short link  serious    Row removed; map changes stay as in release 2.1   +test=restart; +test=all_stop.
      reset that loses a record of a carrier at each               (F1).
      site, or decode stalls, drop in-bound records of
      moving carriers.
J4    The map-change figures were wrong: the new        serious    No map-change rule remains; the case is release   +test=stop_age_22 causes remap and ctl.
      carrier need not take the old one's place.                   2.1's (F1), whose stalls the runs measure.
J5    Held records had no age backstop, so a source     serious    u > 3,520 expires every record (section 22.3).    \-
      that repeats a position keeps their heads
      forever.
J6    The figures held only at 32 records per RB time.  moderate   Given for n records per RB time.                  \-
J7    The requirement on a site that starts late could  moderate   Dropped as a requirement; stated as a behaviour   \-
      not be met by a remote site.                                 for integrators (interface specification,
                                                                   section 7.7).
J8    A HELD stream that no longer moves keeps the      minor      Stated; a record taken then ages in stream time,  \-
      slice draining for up to 3,584 cycles.                       which is safe for a record whose partner is due.
J9    The place-move requirement's point of             minor      Defined at the ingress against the RB time grid   \-
      measurement was not defined.                                 (interface specification, section 7.7).
J10   Site flags, stamp wrap, reset values and clock-   minor      Site flags removed; the stream registers and      \-
      gate enables were not specified.                             their reset and enables are given in section
                                                                   22.2.
J11   The drop rate for a run of expired heads is not   minor      The examine stage takes one head per visit, as    \-
      stated.                                                      in release 2.1; not changed.
J12   Tables and text disagreed on several figures.     minor      Corrected.                                        \-
J13   The testbench found, on the fourth draft, that a  serious    A record in stream time with a due partner now    +test=stop_age_22 cause past;
      partner site that falls silent right after a                 waits until the partner's stream has stood 320    +test=silent_drain.
      record near the bound makes the next record's                unheld cycles. No in-bound pair was lost in the
      partner look due, and that in a drain one site's             runs after it; the silent-site case keeps one
      stream can run ahead of the other's, so that an              stall per carrier of at most 363 + 2c - 4n
      in-bound partner came 153 cycles after its                   cycles (section 22.6).
      stream's record at p + 15 and the pair was
      dropped (four pairs in the stops of 20,000
      cycles).
K1    In the engine-limited drain records come about    serious    Fixed in the final form: DRAIN ends only after    +test=stop_age_22 (stops of 3,000 and 20,000
      182 cycles apart, so one stall of 18 cycles                  16 intervals in a row of 200 unheld cycles or     cycles); +test=silent_drain.
      ended DRAIN, and once the hold age saturated a               more, and a stream that runs fast counts only
      record of a site falling silent later in the                 while the slice drains (section 22.2, 22.3).
      drain kept the age of release 2.1: a stall of
      657 cycles without hold.
K2    The drain figures use the engine's period of 91   serious    Stated: the figures hold for the 91-cycle engine  \-
      cycles; at the requirements' limit of 104 cycles             of releases 2.0 to 2.2 (section 22.6, interface
      the spare is 17 cycles per RB time and an                    specification 7.7); an engine at 104 cycles
      interval of 208 ends DRAIN at once.                          needs the DRAIN interval above 208 and the
                                                                   figures derived again.
K3    A record that no hold touched was dropped by the  moderate   Fixed in the final form: the row is removed, so   make dual-age-bench (twelve runs);
      row w > 144 when its partner was not due, 32                 such a record keeps release 2.1's age exactly,    +test=rotating_order; +test=silent_burst.
      cycles before release 2.1's age at the largest               and the fast test needs the slice to be
      move, and the fast test read the hold age                    draining.
      instead of a drain in the record's life.
K4    Pairs of other slices can be lost behind the      moderate   Stated in the interface specification, section    +test=stop_age_22; +test=silent_drain (pairs
      stalls of a site falling silent near the bound               7.7, and section 22.6.                            lost counted).
      and of a partner 3,517 to 3,600 cycles late,
      which the interface specification did not say.
K5    The interval between a partner site's records     minor      Corrected: 225.05 + 32 = 257 cycles, leaving 59   \-
      was bounded with the carrier move counted twice.             for stalls (section 22.5).
K6    The drain interval and the record counts          minor      I >= 4n and 13 records per RB time throughout.    \-
      disagreed between sections.
K7    The race between a partner queued in the last     minor      Stated: a partner whose first beat comes in the   \-
      cycles and the drop of its head was not stated.              last four cycles before the drop is not seen and
                                                                   leaves by age (section 22.5).
====  ================================================  =========  ================================================  ================================================

