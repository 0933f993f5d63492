.. ============================================================================
.. r17_release.rst  Release 1.1 from a clean clone
.. ============================================================================

===============================================
r17: release 1.1, make signoff from a clean clone
===============================================

Release 1.1 was built and judged from a fresh clone of commit e6597a7, with an empty HOME and an empty build folder,
by ``make signoff SIGNOFF_FLAGS=--release`` at eight threads. The script builds the three revisions to GDS (the base,
the production ECO and the metal ECO with its patched sources and their synthesis), runs the sign-off command on each
with the release bars, and then every own check with its bad input, the views of the three revisions with their
check, and the pin-order check.

All 42 steps passed in 27 min 22 s, and the three sign-off runs gave SIGNOFF PASS with the release bars. Their
figures equal the rows of runs/signoff.csv that runs r13 to r15 wrote, so the record check passed in each run.

.. code-block:: text

   SIGNOFF PASS ulsc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS ulsc_prod: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS ulsc_prod_m1: 30 passed; not applicable: lock, rebuilt, levels, faults
   signoff: 42 passed, 0 failed

============== ========== ============ ============ ==================
Revision       Verdict    Setup ns     Hold ns      Sign-off time s
============== ========== ============ ============ ==================
ulsc           PASS       +0.260       +0.050       376
ulsc_prod      PASS       +0.279       +0.030       440
ulsc_prod_m1   PASS       +0.279       +0.030       445
============== ========== ============ ============ ==================

Not run in this release run: with the release bars, sign-off leaves out the kit's extra DRC rules above 10,000 cells,
and it prints so. They ran and passed on the same layouts in runs r13, r14 and r15. The lock check is not applicable in
a clone, which has no locked limits beside it, and it passes in the working tree. The commit is tagged ``v1.1``.
