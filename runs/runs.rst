=========
Run table
=========

Each row is a run that decided something; its record is the file named in
the first column. Slacks are at SS for setup and the worst corner for hold,
in ps. Area is the placed standard-cell area of the level, in um2.

=================================  ===========  =============  =========  ======  =======  ========  ===  ======
Record                             Level        Stage reached  WNS        TNS     Hold     Overflow  DRC  Area
=================================  ===========  =============  =========  ======  =======  ========  ===  ======
r01_first_synthesis.rst            irc_slice    synthesis      -443 (1)   n/a     n/a      n/a       n/a  7,910
r02_slice_floorplan.rst            irc_slice    placement      +2.3       0       +4.5     0.0998    n/a  n/a
r02_slice_floorplan.rst            irc_top      placement      +44.2      0       +11.8    0.0989    n/a  n/a
r03_route_both_levels.rst          irc_slice    GDS            +20.5      0       +7.3     0         0    n/a
r03_route_both_levels.rst          irc_top      GDS            +10.2      0       -0.9     1 track   0    n/a
r04_first_signoff.rst              irc_slice    sign-off       +30.2      0       -0.29    0         0    7,681
r04_first_signoff.rst              irc_top      sign-off       +23.1      0       -202     1 track   0    6,594
r05_final_signoff.rst              irc_slice    sign-off       +54.3      0       +6.1     0         0    7,683
r05_final_signoff.rst              irc_top      sign-off       +8.5       0       +16.1    1 track   n/a  6,604
r06_joined_scan_signoff.rst        irc_slice    sign-off       +54.3      0       +6.1     0         0    7,683
r06_joined_scan_signoff.rst        irc_top      sign-off       +36.2      0       +9.4     5 tracks  0    6,608
r07_mutant_proofs.rst              both         proofs         n/a        n/a     n/a      n/a       n/a  n/a
r08_burn_down.rst                  irc_slice    sign-off       +54.3      0       +6.1     0         0    7,683
r09_release.rst                    irc_slice    release        +54.3      0       +6.1     0         0    7,683
r09_release.rst                    irc_top      release        +36.2      0       +9.4     5 tracks  0    6,608
r10_timer_correlation.rst          irc_top      timing         +36.2 (2)  n/a     n/a      n/a       n/a  6,608
r11_release_1_1.rst                irc_slice    sign-off       +54.3      0       +6.1     0         0    7,683
r11_release_1_1.rst                irc_top      sign-off       +36.2      0       +9.4     5 tracks  0    6,608
r11_release_1_1.rst                irc_top-eco  release        +29.4      0       +15.2    n/a       0    6,644
r12_derivative_synthesis.rst       irc_slice    synthesis      -432 (3)   n/a     n/a      n/a       n/a  7,920
r13_derivative_placement.rst       irc_slice    placement      +19.2      0       +5.2     n/a       n/a  n/a
r13_derivative_placement.rst       irc_top      placement      -154.3     -536    +14.8    n/a       n/a  n/a
r14_derivative_first_pass.rst      irc_slice    sign-off       +42.6      0       +3.4     0         0    7,954
r14_derivative_first_pass.rst      irc_top      sign-off       +4.9       0       +14.6    n/a       0    6,596
r15_scan_chain_ends.rst            irc_slice    sign-off       +35.6      0       +8.1     0         0    7,987
r15_scan_chain_ends.rst            irc_top      sign-off       +28.8      0       +2.4     n/a       0    6,958
r16_past_bound.rst                 irc_top      bench          n/a        n/a     n/a      n/a       n/a  n/a
r17_mutant_proofs.rst              both         proofs         n/a        n/a     n/a      n/a       n/a  n/a
r18_release_2_0.rst                irc_slice    release        +35.6      0       +8.1     0         0    7,987
r18_release_2_0.rst                irc_top      release        +28.8      0       +2.4     n/a       0    6,958
r19_hold_rule.rst                  irc_top      bench          n/a        n/a     n/a      n/a       n/a  n/a
r20_review_2_1.rst                 both         review         n/a        n/a     n/a      n/a       n/a  n/a
r21_eco_2_1.rst                    irc_slice    ECO sign-off   +35.6      0       +8.1     0         0    7,989
r21_eco_2_1.rst                    irc_top      ECO sign-off   +28.8      0       +2.8     n/a       0    6,964
r22_release_2_1.rst                irc_slice    release        +35.6      0       +8.1     0         0    7,989
r22_release_2_1.rst                irc_top      release        +28.8      0       +2.8     n/a       0    6,964
r23_age_2_2.rst                    irc_slice    ECO routed     -14.6 (4)  n/a     -38.4    n/a       n/a  n/a
r24_repair_2_2.rst                 irc_slice    ECO sign-off   +16.7      0       +4.0     0         0    9,340
r24_repair_2_2.rst                 irc_top      ECO sign-off   +19.1      0       +2.8     n/a       0    6,968
=================================  ===========  =============  =========  ======  =======  ========  ===  ======

(1) Ideal clocks and wires by fan-out, before any repair, at NUM_CMUL = 2;
the synthesis estimate with its repair met the clock.

(2) Sign-off's timer on the R09 layout; the layout tool read 3.6 ps there
and 36.0 ps with the output budgets taken as sign-off takes them.

(3) Release 2.0 (NUM_CMUL = 2) from R12 on, ideal clocks and wires by
fan-out before any repair; the synthesis estimate met the clock with 6 ps
to spare. R13's top misses only scan_out ports under ideal clocks.

(4) Release 2.2's slice ECO, the layout tool's estimate after routing;
no sign-off run.
