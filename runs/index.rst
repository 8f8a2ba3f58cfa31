Run table
=========

Each row is one run that decided something. The own checks of run 6 are in
``004_own_checks``. Slack is the worst setup slack
(WNS) and its total (TNS) at SS with 5% derates and 20 ps uncertainty, from
the flow's own timing at the stage reached, with ideal clocks before the
clock tree. Hold, overflow and DRC are given once the run reaches the stage
that measures them. Area is standard-cell area without fill or taps. For
runs 41 to 50, the ECO of release 1.1, slack and hold are on OpenROAD's
extraction of the routed ECO, after the swap passes where they ran. The same holds for runs 60
to 80, the 1.75 GHz grade, where two figures stand for the tile and the top,
and hold is the functional one at FF.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - 1
     - ``xbar_tile``
     - placement
     - +20.4
     - 0
     - n/a
     - n/a
     - n/a
     - 17,581
     - 4,379
     - ``001_first_synthesis``
   * - 2
     - ``xbar``
     - placement
     - -123.5
     - -1,083
     - n/a
     - n/a
     - n/a
     - 25,916
     - 3,172
     - ``002_top_credit_return``
   * - 3
     - ``xbar``
     - placement
     - -22.1
     - -23.5
     - n/a
     - n/a
     - n/a
     - 26,083
     - 3,180
     - ``002_top_credit_return``
   * - 4
     - ``xbar``
     - placement
     - +3.4
     - 0
     - n/a
     - n/a
     - n/a
     - 25,660
     - 3,161
     - ``002_top_credit_return``
   * - 5
     - ``xbar_tile``
     - routed, sign-off without function
     - +8.9
     - 0
     - +3.7
     - 0
     - 0
     - 21,000
     - 4,766
     - ``003_tile_first_signoff``
   * - 6
     - ``xbar``
     - routed, first own checks
     - -192.3 (flat)
     - n/a
     - -13.0 (flat)
     - n/a
     - n/a
     - n/a
     - n/a
     - ``004_own_checks``
   * - 7
     - ``xbar_tile``
     - whole sign-off
     - +18.3
     - 0
     - +2.4
     - 0
     - 0
     - 20,658
     - 4,730
     - ``005_tile_whole_signoff``
   * - 8
     - ``xbar_tile``
     - routed, power, drop and slack
     - -1.2
     - -22.7
     - +8.9
     - 0
     - n/a
     - 21,012
     - 4,721
     - ``005_tile_whole_signoff``
   * - 9
     - ``xbar``
     - whole sign-off
     - -195.6
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - n/a
     - ``006_top_first_signoff``
   * - 10
     - ``xbar_tile``
     - whole sign-off, SIGNOFF PASS
     - +3.7
     - 0
     - +8.9
     - 0
     - 0
     - 21,012
     - 4,724
     - ``007_tile_signoff_pass``
   * - 11
     - ``xbar``
     - drop, grid and DRC with M7 every 5.4 um
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - 30,722
     - 3,889
     - ``008_top_second_signoff``
   * - 12
     - ``xbar``
     - whole sign-off (27 pass; electrical, record fail)
     - -167.3
     - -67,810
     - +8.5
     - 0
     - 0
     - 31,238
     - 3,912
     - ``008_top_second_signoff``
   * - 13
     - ``xbar``
     - power and drop under sustained unicast
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``008_top_second_signoff``
   * - 14
     - both
     - own checks on the current layouts
     - -161.2 (flat)
     - -68,637 (flat)
     - +7.9 (flat)
     - n/a
     - n/a
     - n/a
     - n/a
     - ``009_own_checks_final``
   * - 15
     - ``xbar``
     - routed, ingress leaves raised (rejected)
     - -188.5
     - -85,134
     - +7.4
     - 0
     - n/a
     - 31,056
     - 3,845
     - ``008_top_second_signoff``
   * - 16
     - ``xbar``
     - whole sign-off, SIGNOFF OPEN (slack)
     - -167.1
     - -67,670
     - +8.5
     - 0
     - 0
     - 31,241
     - 3,914
     - ``010_top_signoff_open``
   * - 17
     - ``xbar``
     - whole sign-off repeated, record compared: SIGNOFF OPEN (slack)
     - -167.1
     - -67,670
     - +8.5
     - 0
     - 0
     - 31,241
     - 3,914
     - ``010_top_signoff_open``
   * - 18
     - ``xbar``
     - clock tree: the rebuilt distribution, one tree below the top multiplexer
     - -
     - -
     - -
     - n/a
     - n/a
     - -
     - -
     - ``011_clock_rebuild``
   * - 19
     - ``xbar``
     - routing: row-bus launch registers between the middle memory columns, rejected
     - -
     - -
     - -
     - 0
     - 14,453 router
     - -
     - -
     - ``011_clock_rebuild``
   * - 20
     - ``xbar``
     - routing: first routed top on the rebuilt tree
     - -154.2
     - -27,605
     - +3.0
     - 0
     - 0
     - 31,311
     - 3,947
     - ``011_clock_rebuild``
   * - 21
     - ``xbar_tile``
     - clock tree trials: ICGx8DC gates, fast buffers, 30 ps skew bound
     - +10.1 (sign-off)
     - 0
     - +5.6
     - 0
     - 0
     - 20,441
     - 4,807
     - ``012_tile_signoff_seven_chains``
   * - 22
     - ``xbar_tile``
     - whole sign-off with ``--record``: SIGNOFF PASS
     - +20.3
     - 0
     - +3.3
     - 0
     - 0
     - 19,810
     - 4,758
     - ``012_tile_signoff_seven_chains``
   * - 23
     - ``xbar``
     - routing: barred cells in the routed repair, ports out of the shift repair, small hold buffers
     - -32.3
     - -186
     - +3.1
     - 0
     - 0
     - 28,775
     - 3,710
     - ``011_clock_rebuild``
   * - 24
     - ``xbar``
     - routing at the higher repair price
     - -21.0
     - -93
     - +3.1
     - 0
     - 0
     - 28,531
     - 3,700
     - ``011_clock_rebuild``
   * - 25
     - ``xbar``
     - repeater upsizing on the route stage; whole sign-off: slack and IR drop fail
     - -3.8 (sign-off)
     - -65
     - -0.9 (shift)
     - 0
     - 0
     - 30,171
     - 3,803
     - ``011_clock_rebuild``
   * - 26
     - ``xbar``
     - routing, functional hold margin -0.1 ps; sign-off slack only
     - +0.6 (sign-off)
     - 0
     - -3.5 (shift)
     - 0
     - 0
     - 28,376
     - 3,665
     - ``011_clock_rebuild``
   * - 27
     - ``xbar``
     - as 26, setup margin 5 ps, ingress credits in the shift repair
     - -1.5 (sign-off)
     - -2
     - -3.4 (shift)
     - 0
     - 0
     - 28,393
     - 3,663
     - ``011_clock_rebuild``
   * - 28
     - ``xbar``
     - as 27, shift hold margin 3 ps
     - -1.8 (sign-off)
     - -2
     - +1.3
     - 0
     - 0
     - 28,538
     - 3,675
     - ``011_clock_rebuild``
   * - 29
     - ``xbar``
     - low-threshold port registers; whole sign-off with ``--record``: SIGNOFF OPEN (hold)
     - +4.7 (sign-off)
     - 0
     - -1.4 (FF, 8 ends)
     - 0
     - 0
     - 27,843
     - 3,625
     - ``011_clock_rebuild``
   * - 30 to 32
     - ``xbar``
     - a last hold step in the route stage, taken back
     - -11.9 to -24.7
     - -956 to -1,044
     - +3.2
     - 0
     - 0
     - 28,027
     - 3,651 to 3,661
     - ``011_clock_rebuild``
   * - 33
     - ``xbar``
     - OpenROAD extraction after the final stage, ECO of hold and setup swaps; sign-off ``--only timing``: slack passes
     - +3.1 (ECO)
     - 0
     - +0.9 (ECO)
     - 0
     - 0
     - 28,673
     - 3,711
     - ``013_routed_eco``
   * - 34
     - ``xbar``
     - ECO with its clock pass; whole sign-off: 28 passed, ``levels`` and ``record`` failed (tile GDS rewritten, figures moved); own clock figures and flat timing pass
     - +2.1 (sign-off)
     - 0
     - +1.7 (FF)
     - 0
     - 0
     - 28,689
     - 3,740
     - ``013_routed_eco``
   * - 35
     - both
     - whole sign-off of run 34's layouts with ``--record``: SIGNOFF PASS ``xbar_tile`` (27 checks) and ``xbar`` (29 checks). The lock folder stood beside the checkout, and under ``--record`` the record check writes the figures without judging them, so one check fewer passes than in run 36
     - +2.1 (sign-off)
     - 0
     - +1.7 (FF)
     - 0
     - 0
     - 28,689
     - 3,740
     - ``014_clean_signoff``
   * - 36
     - both
     - ``make signoff`` on a clean checkout of ``c20b617``: SIGNOFF PASS at both levels; own checks pass once rerun with ``a9194ea``
     - +2.1 (sign-off)
     - 0
     - +1.7 (FF)
     - 0
     - 0
     - 28,689
     - 3,740
     - ``014_clean_signoff``
   * - 37
     - ``xbar`` (release 1.1 ECO)
     - ECO patch placed (no released cell moved); incremental route: 17,885 violations left
     - n/a
     - n/a
     - n/a
     - n/a
     - 17,885
     - 1,158 added, 187 removed
     - n/a
     - ``015_drops_eco_first``
   * - 38
     - ``xbar`` (release 1.1 ECO)
     - same, padding 6: 15,072 violations left
     - n/a
     - n/a
     - n/a
     - n/a
     - 15,072
     - 1,158 added, 187 removed
     - n/a
     - ``015_drops_eco_first``
   * - 39
     - ``xbar`` (release 1.1 ECO)
     - same, padding 24: 13,562 to 15,991 violations left
     - n/a
     - n/a
     - n/a
     - n/a
     - 15,991
     - 1,158 added, 187 removed
     - n/a
     - ``015_drops_eco_first``
   * - 40
     - ``xbar`` (release 1.1 ECO)
     - same, every net routed again: 72,273 violations, stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - 72,273
     - 1,158 added, 187 removed
     - n/a
     - ``015_drops_eco_first``
   * - 41
     - ``xbar`` (release 1.1 ECO)
     - read value patched as an OR; route without timing: 13,966 violations left
     - n/a
     - n/a
     - n/a
     - n/a
     - 13,966
     - 944 added, 0 removed
     - n/a
     - ``016_drops_eco_closed``
   * - 42
     - ``xbar`` (release 1.1 ECO)
     - route read with timing: no violation; counters' carry misses
     - -1,171
     - n/a
     - -11.6
     - 0
     - 0
     - 970 added, 16 removed
     - n/a
     - ``016_drops_eco_closed``
   * - 43
     - ``xbar`` (release 1.1 ECO)
     - no padding: 3,499 violations left
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,499
     - 970 added, 16 removed
     - n/a
     - ``016_drops_eco_closed``
   * - 44
     - ``xbar`` (release 1.1 ECO)
     - counters in free rows, repair of the new logic
     - -68
     - n/a
     - -5.0
     - 0
     - 0
     - 1,194 added, 16 removed
     - n/a
     - ``016_drops_eco_closed``
   * - 45
     - ``xbar`` (release 1.1 ECO)
     - synthesis-only bound on the counters' loop; released reset nets loaded
     - -46
     - n/a
     - n/a
     - 0
     - 0
     - 1,311 added, 16 removed
     - n/a
     - ``016_drops_eco_closed``
   * - 46
     - ``xbar`` (release 1.1 ECO)
     - isolation buffers; swaps; sign-off failed on names and 3.5 ps of hold
     - +3.1
     - n/a
     - +3.3
     - 0
     - 0
     - 1,311 added, 16 removed
     - n/a
     - ``016_drops_eco_closed``
   * - 47
     - ``xbar`` (release 1.1 ECO)
     - names escaped, scan delay cells, AHB flops on the AHB leaf; own clock check failed
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - 1,478 added, 16 removed
     - n/a
     - ``016_drops_eco_closed``
   * - 48
     - ``xbar`` (release 1.1 ECO)
     - AHB flops beside their leaf; barred cells in the repair, stopped
     - +2.7
     - n/a
     - +3.0
     - 0
     - 0
     - 1,478 added, 16 removed
     - n/a
     - ``016_drops_eco_closed``
   * - 49
     - ``xbar`` (release 1.1 ECO)
     - barred cells kept out, clock copies beside their models; signed off,
       then a reading found the scan delay cells loading released nets
     - +2.5
     - n/a
     - +3.2
     - 0
     - 0
     - 1,478 added, 16 removed
     - n/a
     - ``016_drops_eco_closed``
   * - 50
     - ``xbar`` (release 1.1 ECO)
     - scan delay cells beside the released flops; signed off
     - +3.1
     - n/a
     - +3.1
     - 0
     - 0
     - 1,478 added, 16 removed
     - n/a
     - ``016_drops_eco_closed``
   * - 51
     - ``xbar_tile``, ``xbar``, ``xbar_drops``
     - clean ``make signoff`` of ``7142826``; all three signed off, the
       same layouts as runs 36 and 50
     - as runs 36 and 50
     - n/a
     - as runs 36 and 50
     - 0
     - 0
     - as runs 36 and 50
     - n/a
     - ``017_clean_signoff_release_1_1``
   * - 52
     - ``xbar`` (release 1.1 ECO)
     - placement; the drop counts' ingress stage at the mean of its inputs
       stands at x 108 to 185 um
     - -9.9
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``017_clean_signoff_release_1_1``
   * - 53
     - ``xbar`` (release 1.1 ECO)
     - the stage in its ingress unit on one shared leaf; hold missed on its
       scan inputs
     - +3.0
     - n/a
     - -15.4
     - 0
     - 0
     - n/a
     - n/a
     - ``017_clean_signoff_release_1_1``
   * - 54
     - ``xbar`` (release 1.1 ECO)
     - a copied leaf for each ingress unit; ingress port hold down to 0.1 ps
       before swaps
     - +3.1
     - n/a
     - +0.6
     - 0
     - 0
     - n/a
     - n/a
     - ``017_clean_signoff_release_1_1``
   * - 55
     - ``xbar`` (release 1.1 ECO)
     - a ``BUFx4f`` leaf for each ingress unit; signed off, own clock
       figures and flat timing fail (tiles 13.5 ps from the top's mean)
     - +2.9
     - n/a
     - +1.8
     - 0
     - 0
     - 1,546 added, 16 removed
     - n/a
     - ``017_clean_signoff_release_1_1``
   * - 56
     - ``xbar`` (release 1.1 ECO)
     - run 55 with released clock nets dont-touch in the route; the top's
       clock as late as in run 55
     - +2.7
     - n/a
     - +1.4
     - 0
     - 0
     - n/a
     - n/a
     - ``017_clean_signoff_release_1_1``
   * - 57
     - ``xbar`` (release 1.1 ECO)
     - new cells kept out of a box around the clock root, 7 threads; own
       checks pass (tile 3 at -8.2 ps); not signed off
     - +3.1
     - n/a
     - +2.7
     - 0
     - 0
     - n/a
     - n/a
     - ``017_clean_signoff_release_1_1``
   * - 58
     - ``xbar`` (release 1.1 ECO)
     - the box and the ingress stage in the ingress, 7 threads; own clock
       figures and flat hold fail (tile 3 at -10.6 ps)
     - +3.2
     - n/a
     - +1.8
     - 0
     - 0
     - n/a
     - n/a
     - ``017_clean_signoff_release_1_1``
   * - 59
     - ``xbar_tile``, ``xbar``, ``xbar_drops``
     - clean ``make signoff`` of ``472a262``; all three signed off, the
       same layouts as runs 36 and 50
     - as runs 36 and 50
     - n/a
     - as runs 36 and 50
     - 0
     - 0
     - as runs 36 and 50
     - n/a
     - ``017_clean_signoff_release_1_1``
   * - 60
     - ``xbar_tile_1750``, ``xbar_1750``
     - first grade build at 571 ps, LVT trees; top ECO stopped on hold at FF
     - -0.7 / -7.2
     - -0.7 / n/a
     - -5.7 / -1.6
     - 0
     - 0
     - 21,977 / 29,497
     - 4,898 / 3,877
     - ``018_speed_grade_1750``
   * - 61
     - ``xbar_tile_1750``
     - SLVT tree and swap ECO; sign-off slack passes, drop 0.52% fails, two testbench runs fail
     - +5.9
     - 0
     - +1.6
     - 0
     - 0
     - 20,534
     - 4,775
     - ``018_speed_grade_1750``
   * - 62
     - ``xbar_1750``
     - SLVT trees and SDFHx1 SLVT port registers; ECO -22.7 ps on ``in_credit``
     - -22.7
     - n/a
     - -0.1
     - 0
     - 0
     - 28,747
     - 3,764
     - ``018_speed_grade_1750``
   * - 63
     - ``xbar_1750``
     - SLVT credit registers; 32% SLVT cells
     - -1.4
     - n/a
     - +1.4
     - 0
     - 0
     - 29,226
     - 3,833
     - ``018_speed_grade_1750``
   * - 64
     - ``xbar_1750``
     - repairs off SLVT, 3.8% SLVT; sign-off slack passes, own clock figures fail
     - +2.2
     - 0
     - +2.6
     - 0
     - 0
     - 29,150
     - 3,883
     - ``018_speed_grade_1750``
   * - 65
     - ``xbar_tile_1750``
     - M5 straps at 2.16 um, drop 0.38%
     - +5.3
     - 0
     - +3.1
     - 0
     - 0
     - 21,165
     - 4,825
     - ``018_speed_grade_1750``
   * - 66
     - ``xbar_1750``
     - every clock buffer SLVT, root stages aimed ahead by the routing allowance; tiles +11 to +18 ps at FF
     - +3.0
     - 0
     - +1.9
     - 0
     - 0
     - 29,525
     - 3,810
     - ``018_speed_grade_1750``
   * - 67
     - ``xbar_tile_1750``, ``xbar_1750``
     - LVT tile tree; ECO stopped at -4.8 ps setup, -1.7 ps hold; not taken
     - -4.8
     - n/a
     - -1.7
     - 0
     - n/a
     - n/a
     - n/a
     - ``018_speed_grade_1750``
   * - 68
     - ``xbar_1750``
     - run 66 with two slower twins for the trunk: shift latency 39.2 ps
     - +3.0
     - 0
     - +1.6
     - 0
     - 0
     - 29,525
     - 3,810
     - ``018_speed_grade_1750``
   * - 69
     - ``xbar_1750``
     - buffer at each tile pin; tiles up to 23.6 ps behind at FF; not taken
     - +3.1
     - 0
     - -0.7
     - 0
     - n/a
     - n/a
     - n/a
     - ``018_speed_grade_1750``
   * - 70
     - all five levels
     - clean ``make signoff`` of ``fea0cca``, 148 min: releases 1.0 and 1.1
       signed off as runs 36 and 50, the grade OPEN at both levels with run
       68's layouts; the grade's own checks fail (flat timing, clock figures)
     - as runs 36, 50 and 68
     - n/a
     - as runs 36, 50 and 68
     - 0
     - 0
     - as runs 36, 50 and 68
     - n/a
     - ``018_speed_grade_1750``
   * - 71
     - ``xbar_1750``
     - tiles' H on 0.16 um wires; extraction sees 7 ps of the 21 that the estimate gave, two root stages; tiles +22 to +26 ps at FF; not taken
     - +3.8
     - 0
     - -0.6
     - 0
     - n/a
     - 29,097
     - 3,799
     - ``019_grade_clock_h_and_crossings``
   * - 72
     - ``xbar_1750``
     - root nets alone on 0.16 um wires (6 threads); three root stages, tiles spread 13.2 ps at SS; not taken
     - +3.2
     - 0
     - -4.2
     - 0
     - n/a
     - n/a
     - n/a
     - ``019_grade_clock_h_and_crossings``
   * - 73
     - ``xbar_1750``
     - tiles' H spaced 0.096 um; pairs 0 and 1 within 10 ps at both corners, bottom pairs detoured to +19.3 ps at FF; not taken
     - +3.4
     - 0
     - +0.9
     - 0
     - n/a
     - 29,520
     - 3,812
     - ``019_grade_clock_h_and_crossings``
   * - 74
     - ``xbar_1750``
     - run 73 with four root stages given (6 threads); the same routes and clock figures; not taken
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - n/a
     - ``019_grade_clock_h_and_crossings``
   * - 75
     - ``xbar_1750``
     - root nets alone spaced, with the crossing ECO; tiles spread 17.8 ps at FF; not taken
     - +3.4
     - 0
     - +0.6
     - 0
     - n/a
     - 29,494
     - 3,808
     - ``019_grade_clock_h_and_crossings``
   * - 76
     - ``xbar_1750``
     - tiles' H spaced 0.064 um, with the crossing ECO (6 threads); tiles +9.1 to +20.5 ps at FF; not taken
     - +3.6
     - 0
     - +1.2
     - 0
     - n/a
     - 29,513
     - 3,812
     - ``019_grade_clock_h_and_crossings``
   * - 77
     - ``xbar_1750``
     - run 68's clock structure, the ECO timing the phase crossings and swapping the four phase gates as one; crossings 1,252.0 ps
     - +3.0
     - 0
     - +1.6
     - 0
     - 0
     - 29,525
     - 3,810
     - ``019_grade_clock_h_and_crossings``
   * - 78
     - all five levels
     - clean ``make signoff`` of ``120c384``, 175 min: releases 1.0 and 1.1 signed off as runs 36 and 50, the grade OPEN at both levels with run 77's layouts; the grade's own checks fail (flat timing, clock figures)
     - as runs 36, 50 and 77
     - n/a
     - as runs 36, 50 and 77
     - 0
     - 0
     - as runs 36, 50 and 77
     - n/a
     - ``019_grade_clock_h_and_crossings``
   * - 79
     - ``xbar_1750``
     - top's root-to-half nets on M4 and M5, allowance 12.5 and 5.7 ps (4 threads); five root stages, the ECO 0.2 ps short of hold, no final layout; not taken
     - +3.0
     - 0
     - -0.2
     - 0
     - n/a
     - n/a
     - n/a
     - ``019_grade_clock_h_and_crossings``
   * - 80
     - ``xbar_1750``
     - the same layers with four root stages (4 threads); top 3.9 ps later at both corners, tiles +4.0 to +14.2 ps at FF; not taken
     - +3.1
     - 0
     - -0.3
     - 0
     - n/a
     - 29,543
     - 3,815
     - ``019_grade_clock_h_and_crossings``
