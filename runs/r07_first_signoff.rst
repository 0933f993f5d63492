.. ============================================================================
.. r07_first_signoff.rst  First whole sign-off run, on the r06 layout
.. ============================================================================

=====================================
r07: first whole sign-off, r06 layout
=====================================

The sign-off command ran every check in both modes at all three corners on a copy of the r06 layout (DEF, GDS, routed
and synthesized netlists copied to build/snap2, with a copy of the configuration that names them). It took 18 min 48 s
at six cores and 4.8 GB. The sources were those of the working tree while it ran.

1. Verdict by check
===================

Every check but two had nothing to fail except the pending rows written before any layout existed, and sign-off asks
for those rows to be removed. The two real misses were:

.. code-block:: text

   OPEN  electrical   13 of 19 items passed
         fail slew/func/slow_1p08V_125C: 9 pins over; worst load_slew14009/A 1.586 ns (at most 1.2),
              rebuffer374/A 1.43 ns (at most 1.2)
         fail slew/func/typ_1p20V_25C: 1 pins over; worst load_slew14009/A 1.386 ns (at most 1.2)
         fail slew/func/fast_1p32V_m40C: 1 pins over; worst load_slew14009/A 1.211 ns (at most 1.2)
   ERROR coverage     1 of 2 items passed
         error run: the RTL does not build alone: %Error-PINNOTFOUND: rtl/ulsc_profile.sv:217:8:
              Pin not found: 'dither_bits'

The coverage error is not a fault of the design: the RTL of the profile unit was being edited while the run read it.
Coverage on the committed RTL passes at 100% of lines and branches in the function checks of CI.

2. Figures
==========

================================= ============== =================================
Figure                            Value          Limit or note
================================= ============== =================================
setup slack, func slow            +0.161 ns      at least 0
hold slack, func fast             +0.127 ns      at least 0
setup slack, shift slow           +6.801 ns
clock latency, core_clk slow      1.756 ns       3.0 ns (specification)
clock skew (sign-off's figure)    0.437 ns       0.6 ns (specification)
port skew                         0.143 ns
clock slew at typical             132 ps         150 ps
router and DRC deck violations    0 and 0        none; density not checked
LVS                               pass
IR drop                           0.105%         3%
power, workload                   20.6 mW        clock 5.7 mW, macros 4.3 mW
placed cells                      38,712
utilization                       54.4%          after the tree and repairs
wire length                       3.21 m
================================= ============== =================================

3. What followed
================

The slew misses sit on one net that the router took round the corridor, and the flow's repair after routing did not see
them because its extraction is not sign-off's maximum RC. The flow's repair was then set to the slow corner at maximum
RC (run r08).
