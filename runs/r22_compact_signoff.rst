.. ============================================================================
.. r22_compact_signoff.rst  Whole sign-off of the compact revision
.. ============================================================================

==========================================
r22: sign-off of the compact revision
==========================================

``signoff run signoff/ulsc_compact.toml --record`` ran on the layout of run r21 at eight threads and gave SIGNOFF PASS
(29 passed; frozen, rebuilt, levels, faults and record not applicable). DRC was the longest check, at 862 s. It wrote
the ``ulsc_compact`` rows of runs/signoff.csv.

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS ulsc_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

1. Figures
==========

The main figures against the limits are given in the table below, from the report and the own checks on the same
layout.

======================================= ====================== ==========================================
Figure                                  Result                 Limit
======================================= ====================== ==========================================
setup slack, func, slow, 5% OCV         +0.148 ns              at least 0
hold slack, func, fast, 60 ps           +0.022 ns              at least 0
worst transition, core net, slow        0.718 ns               0.8 ns
pins over capacitance or fanout         0                      0
IR drop, VDD and VSS                    0.061%, 0.078%         3% per rail
die area                                2,393,100 um2          2,384,000 to 2,394,000 um2
DRC, LVS, router violations, antennas   0                      0
command latency, workload               16 cycles              at most 18
power, workload, typical corner         21.35 mW               none
register insertion, own check, slow     1.696 to 1.973 ns      at most 3.0 ns
register skew, own check, core_clk      0.277 ns               at most 0.6 ns
register skew, own check, axil_clk      0.069 ns               at most 0.6 ns
hold-buffer share, own check            3.71%                  at most 8%
======================================= ====================== ==========================================

The setup path is ``u_profile.g_slice[7].u_slice.partial_sum[5]`` to ``u_peak.level[15]``, the compare tree from the
far slice of channel S2 that limited every compact floorplan. The hold path is a scan input of
``u_profile.g_slice[2].u_slice.oam_entry[55]``, which the two endpoints below the ECO's margin belong to (run r21).

2. Own checks
=============

Each own check ran on the routed compact layout, and each bad case was refused:

.. code-block:: text

   make equivalence-compact             equivalence: exit 0 (equivalent)
   make compact-scan-check              scan_shift: 4096 bits compared, 0 wrong; 8 chains of 495 to 496
   make compact-hold-area-check         hold share 3.71 %, limit 8 %
   make compact-clock-tree-check        core_clk 3869 sinks, 1.696 to 1.973 ns, skew 0.277; 0 faults
   make compact-routed-outline-check    aspect core 1.3998:1, die 1.3910:1; start utilization 64.99%
   make compact-routed-floorplan-check  42 groups (grid rule 40 and 2 on axil_clk), reach 187.3 um
   make compact-outline-check-bad       the tall die, the stray port and the 60% start were refused
   make compact-check-floorplan-bad     the turned log bank and the west column without spares were refused

The equivalence proof holds ``scan_en`` at 0 and starts from reset, as for the other revisions. The frozen-cell checks
of the ECO revisions do not apply, because the compact is a new layout.

3. Not run
==========

Sign-off's ``rtl`` check compared 50 of 14,790 points on 20,000 random cycles rather than by proof, as it does for
every revision (the combiner's power outputs); the equivalence tool's proof covers them. DRC does not check density,
as for the other revisions.
