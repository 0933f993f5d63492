.. ============================================================================
.. r08_signoff_pass.rst  Fixed outline, slew closed, whole sign-off passes
.. ============================================================================

===============================================
r08: fixed outline and the first SIGNOFF PASS
===============================================

The RTL of commit 0e76059 (the frozen RTL: OAM read data reduced in each channel, dither register in each channel) was
laid out with the flow of commit 8032cd0: the outline fixed at 52% at 1.4:1 (core 2,016.48 x 1,440.18 um), tie cells
for groups of up to 8 neighbouring loads, extraction scaled by corner as sign-off scales it, and repair with rerouting
until no slew, load, fanout or slack miss is left. The whole sign-off ran on a copy of that layout (build/snap3) in
16 min 41 s at six cores and 4.4 GB, with --record.

1. Causes of the r07 slew misses
================================

One tie cell drove the reset pins of 3,516 registers, and placement buffered it into a tree of 629 cells across the die.
The flow's timer gives a constant net no slew, where sign-off read 1.43 ns at rebuffer374/A on the same SPEF, which
explains six of the nine pins. The other three were on a net routed round the corridor, which the flow had extracted at
nominal RC while sign-off's slow corner takes maximum RC.

2. Sign-off
===========

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed, 997 s
   PASS  lvs          11 of 11 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS ulsc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The table gives the main figures, before (r07, on the r06 layout) and after.

=================================== ============ ============
Figure                              r07          r08
=================================== ============ ============
setup slack, func slow              +0.161 ns    +0.223 ns
hold slack, func fast               +0.127 ns    +0.126 ns
setup slack, shift slow             +6.801 ns    +6.420 ns
pins over the slew limit (slow)     9            0
clock latency, core_clk             1.756 ns     1.824 ns
clock skew (sign-off's figure)      0.437 ns     0.366 ns
clock-pin slew at typical           132 ps       111 ps
DRC deck and router violations      0 and 0      0 and 0
IR drop                             0.105%       0.092%
power, workload                     20.6 mW      21.0 mW
placed cells                        38,712       38,894
cell area                           592,541 um2  605,825 um2
utilization                         54.4%        54.7%
=================================== ============ ============

3. Own checks
=============

The own checks ran on the same layout (make scan-check, hold-area-check, outline-check, clock-tree-check and xcheck,
each with its bad input, which each refused).

=============================== ================================================================== =========
Check                           Result                                                             Limit
=============================== ================================================================== =========
scan shift, routed netlist      8 chains, all scan flops on chains, none wrong                     pass
clock tree, core_clk            insertion 1.759 to 2.143 ns, skew 0.384 ns over 3,829 sinks and    3.0, 0.6
                                the 11 SRAM clock pins (slow corner, sign-off's SPEF)
clock tree, axil_clk            insertion 1.869 to 1.883 ns, skew 0.014 ns                         3.0, 0.6
hold cells                      3.51% of 605,825 um2 of standard cells                             8%
outline                         core 1.4002:1, die 1.3922:1, utilization 54.7%, every port on its  1%
                                edge
four-state X check              no control output unknown after both resets                        pass
=============================== ================================================================== =========

Without the SPEF the clock-tree check read 0.744 ns of skew from placement estimates, so it takes the sign-off run's
slow-corner SPEF by default. The free-site check gave S1 49.8%, S2 44.2%, S3 51.5%, the west column 71.1% and the
south band 90.6% free for the production revision; the corridor holds no cells, because its placement blockage covers
it.

4. Rebuilt from a clean checkout
================================

`make signoff` on a fresh clone of commit 79a9d46 rebuilt the layout from the RTL (38,894 cells, as above), ran the whole
sign-off, which gave `SIGNOFF PASS ulsc: 29 passed` with its figures within 2% of runs/signoff.csv, and then the own
checks and their bad inputs (`signoff: 10 passed, 0 failed`), in 18 min 27 s at eight threads. The lock check was not
applicable there, since the clone had no locked limits beside it.
