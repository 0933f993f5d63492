.. ============================================================================
.. r09_release_base.rst  Base revision at the release bars
.. ============================================================================

============================================
r09: base revision at the frozen limits
============================================

The limits were completed at RTL freeze with a goal on the die area (2,975,000 to 2,985,000 um2) and ``axil_clk`` at
15.036 ns, exactly two core periods, which the constraints already used. The r08 layout was rebuilt by make from the
committed flow (identical timing report) and the sign-off command ran on it with the release bars
(``signoff run signoff/ulsc.toml --release``), in 7 min 56 s at eight threads.

1. Sign-off
===========

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed, 466 s
   PASS  lvs          11 of 11 items passed, 472 s
   PASS  goals        5 of 5 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS ulsc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars found nothing, so no change followed. The die is 2,036.64 x 1,462.86 um, 2,979,319 um2, inside the
goal. Every figure lies within the record's 2% of run r08 (setup +0.223 ns at the slow corner, hold +0.126 ns at the
fast corner, clock skew 0.366 ns, IR drop 0.092%, 21.0 mW on the workload).

2. Uses
=======

The SPEF that this run extracted is the one on which the neighbours' port budgets, the paths of the r08 record and the
SRAM hold figures of the specification were timed.
