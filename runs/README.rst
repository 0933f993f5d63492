.. ============================================================================
.. README.rst  Table of layout runs of the ULSC
.. ============================================================================

=========
ULSC runs
=========

1. Runs
=======

Each row is one run of the flow that decided something. Timing is at the slow corner (slow_1p08V_125C) with 5% derates
and 0.25 ns setup uncertainty, with ideal clocks before the clock tree. A dash means that the stage did not produce the
figure. Overflow before global routing is the placer's estimate, not a router's figure.

====== ============================= ============ ======== ======== ======== ========== ======= ============ ============
Run    Source                        Stage        WNS ns   TNS ns   Hold ns  Overflow   DRC     Cells        Cell um2
====== ============================= ============ ======== ======== ======== ========== ======= ============ ============
r01    tree before dedc6cf, span 32  placement    +0.189   0        -0.391   -          -       44,512       627,182
r02    dedc6cf, span 32              placement    +0.594   0        -0.254   -          -       42,819       616,578
r03    span sweep on d6b1005's RTL   placement    +0.696   0        -0.444   -          -       36,032       530,333
r04    ac67e7c, span 32              placement    +0.723   0        -0.373   23% est.   -       42,629       614,265
r05    1054009 RTL, 0a2b237 flow     placement    +0.533   0        -0.448   -          -       34,863       530,313
r06    1054009 RTL, 7e5bba1 flow     GDS          +0.161   0        +0.127   13         0       38,712       592,541
r08    0e76059 RTL, 8032cd0 flow     sign-off     +0.223   0        +0.126   0          0       38,894       605,825
r09    r08 layout, limits at freeze  release      +0.223   0        +0.126   0          0       38,894       605,825
r10    r08 with slices 4-7 anchored  global route -7.931   -443.9   -0.154   455        -       40,876       630,323
r11    production ECO on r08         sign-off     +0.484   0        +0.090   0          0       38,980       606,559
r12    v1.0 clean clone, production  release      +0.484   0        +0.090   0          0       38,980       606,559
r13    base with 58 spare groups     sign-off     +0.260   0        +0.050   0          0       38,886       608,954
r14    production ECO on r13         sign-off     +0.279   0        +0.030   0          0       38,976       609,758
r15    metal ECO on r14              sign-off     +0.279   0        +0.030   0          0       38,976       609,758
r16    released bench, r15 netlist   simulation   -        -        -        -          -       -            -
r17    v1.1 clean clone, metal       release      +0.279   0        +0.030   0          0       38,976       609,758
r18    compact F1, no corridor       global route -2.06    -        -        14         -       -            -
r19    compact F2, 46 um corridor    detail route -0.229   -        -        3          0       -            -
r20    compact F5, lane and row gap  global route -0.044   -0.044   +0.100   0          -       40,838       618,638
r21    compact F5 routed, ECO stage  GDS          +0.077   0        +0.015   0          0       40,938       620,804
r22    r21 layout                    sign-off     +0.148   0        +0.022   0          0       40,938       620,804
r23    r13 and r22 compared          comparison   -        -        -        -          -       -            -
r24    719f027 clean clone, compact  release      +0.148   0        +0.022   0          0       40,938       620,804
r25    r13 layout timed at 6.666 ns  global route -0.362   -15.46   -        0          -       -            -
r26    speed grade, 9179663          sign-off     +0.137   0        +0.114   12         0       41,852       633,774
r27    r14 and r26 compared          comparison   -        -        -        -          -       -            -
r28    237b1f3 clean clone, speed    release      +0.137   0        +0.114   -          0       41,852       633,774
r29    r14 layout, power census      power        -        -        -        -          -       38,976       -
r30    low-power layouts A0 to A7    GDS          +0.234   0        +0.125   0          0       42,226       617,286
r31    low-power, 09c2c08            sign-off     +0.295   0        +0.124   0          0       42,226       617,286
r32    r14 and r31 compared          comparison   -        -        -        -          -       -            -
r33    6be9881 clean clone, six      release      +0.295   0        +0.124   -          0       42,226       617,286
r34    frozen RTL, 512-deep banks    global route -0.204   -21.97   -        108        -       40,301       619,743
r35    480-user trial T4, 1cc3599a   global route +0.484   0        +0.100   2          -       39,639       614,800
r35    480-user trial T5, 1b1d99f6   global route +0.790   0        +0.100   0          -       39,661       615,063
r36    two makes, shared build steps sources      -        -        -        -          -       -            -
r37    480-user A1, floor 30 ps      sign-off     +0.622   0        +0.121   0          1       40,882       624,487
r37    480-user A2, routing ECO      sign-off     +0.622   0        +0.121   0          13 (a)  40,882       624,487
r38    r14 and ulsc_480 compared     comparison   -        -        -        -          -       -            -
r39    compare points, seven revs    equivalence  -        -        -        -          -       -            -
r40    480-user A3, decaps and fill  sign-off     +0.513   0        +0.121   0          1 (b)   40,846       624,190
r41    835844f clean clone, seven    release      -        -        -        -          -       -            -
r42    2681a42 RTL, ulsc             sign-off     +0.165   0        +0.124   0          0       39,753       613,463
r43    r42 layout, production ECO    sign-off     +0.161   0        +0.069   0          0       39,837       614,225
r44    r43 layout, metal ECO         sign-off     +0.161   0        +0.069   0          0       39,837       614,225
r45    2681a42 RTL, compact          sign-off     +0.358   0        +0.035   0          0       40,593       623,148
r46    2681a42 RTL, 150 MHz          sign-off     +0.162   0        +0.124   0          0       41,863       636,127
r47    2681a42 RTL, low-power patch  sign-off     +0.522   0        +0.027   0          0       40,271       602,421
r48    2681a42 RTL, 480-user patch   sign-off     +0.442   0        +0.035   0          1 (c)   39,630       615,437
====== ============================= ============ ======== ======== ======== ========== ======= ============ ============

The run r03 row gives the span chosen (24). Records: r01_trial_placement.rst, r02_shared_bist_nets.rst,
r03_span_sweep.rst, r04_metal5_grid.rst, r05_narrow_oam.rst, r06_first_route.rst, r07_first_signoff.rst (whole sign-off
of the r06 layout), r08_signoff_pass.rst, r09_release_base.rst, r10_slice_anchor.rst, r11_production_eco.rst,
r12_release.rst, r13_spares_base.rst (with the first spare layout, whose sign-off was stopped at DRC),
r14_production_spares.rst, r15_metal_eco.rst, r16_bench_differential.rst, r17_release.rst, r18_compact_west_column.rst,
r19_compact_corridor.rst, r20_compact_anchor_lane.rst, r21_compact_eco.rst, r22_compact_signoff.rst,
r23_compact_comparison.rst, r24_release.rst, r25_speed_measure.rst, r26_speed_signoff.rst,
r27_speed_comparison.rst, r28_release.rst, r29_power_census.rst, r30_lp_layouts.rst, r31_lp_signoff.rst, r32_lp_comparison.rst, r33_release.rst, r34_480_measure.rst, r35_480_trial.rst, r36_build_race.rst, r37_480_signoff.rst, r38_480_comparison.rst, r39_equivalence_counts.rst, r40_480_fill.rst, r41_release.rst and r42_axil_reset.rst (runs r42 to r48). From r06 on, WNS and hold are sign-off's own figures at its slow corner
with maximum RC (hold at its fast corner), and DRC counts the router's checker. The r10 row gives the flow's figures at
global route. The hold slack of r11, r12, r14, r15, r17 and r20 to r22, r24, r26, r28 and r30 to r33 is taken with the production revision's
60 ps of hold uncertainty. The rows r18 to r21 give the flow's figures; for r18 and r19 only the figures in their
records were kept, and a dash stands for the rest. The r25 row times the base's globally routed layout at the speed grade's 6.666 ns, and the
r26 row is the speed grade at 6.666 ns, its overflow being the flow's Metal2 figure at global route within the share
kept for pin access. The r29 row is sign-off's power run of the production revision's layout (21.434 mW on the
workload), read by the power census before the low-power revision was planned. The r30 row gives the flow's figures of the
last of its eight layouts (A7), and r31 sign-off's on the same layout rebuilt with the write pin named. The r34 row times the frozen RTL with 512-deep banks on the
480-user derivative's first floorplan with single-cycle reads, by path class on a fresh global route, and the r35 rows
give the flow's figures of the derivative's fourth and fifth trial layouts at global route, whose source is the patch's hash. The
overflows of r34 and of T4 lie on gcell edges that keep free tracks, within the share of Metal2 kept for pin access but
for one track of r34 on Metal3, and T5 has none. The r36 row is a check of the build with two makes at once, without
a layout. (a) The r37 A2 row's 13 are the kit's density rules, open with their
figures in signoff/pending, and no other rule of the decks failed. The r39 row is a table of proofs, without a layout. (b) The r40 row's 1 is the density rule TM2.c, which
no block can meet and which stays open as a tool item; the filler spacing errors of its whole run were removed in
the GDS alone and its drc check was run again (r40_480_fill.rst, section 3). The r41 row is the release run of
release 1.5, whose figures per revision equal the rows of runs/signoff.csv as they stood at that release. The rows
r42 to r48 are the seven revisions laid out anew with the AXI4-Lite reset repair and signed off with --record; their
hold slack takes each revision's own hold uncertainty (40 ps in r42, 60 ps in the others). (c) The r48 row's 1 is
TM2.c, as in r40; no other rule failed.
