.. ============================================================================
.. r28_release.rst  Release 1.3 from a clean clone
.. ============================================================================

=================================================
r28: release 1.3, make signoff from a clean clone
=================================================

Release 1.3 was built and judged from a fresh clone of commit 237b1f3, with an empty HOME and an empty build folder,
by ``make signoff SIGNOFF_FLAGS=--release`` at eight threads. The script builds the five revisions to GDS (the base,
the production ECO, the metal ECO with its patched sources and their synthesis, the compact layout with its ECO stage,
and the speed grade from its own synthesis at 6.666 ns), runs the sign-off command on each with the release bars, and
then every own check with its bad input, the path classes of the speed grade on its global route and on sign-off's
extraction, the stall case against the two designs that drop a window one edge off, the exact application of the
patches, the comparison of the released routed DEFs with release 1.2, the views of the five revisions with their check,
and the pin-order checks.

All 69 steps passed in 42 min 49 s, and the five sign-off runs gave SIGNOFF PASS with the release bars. Their figures
equal the rows of runs/signoff.csv that runs r13, r14, r15, r22 and r26 wrote, so the record check passed in each run.

.. code-block:: text

   SIGNOFF PASS ulsc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS ulsc_prod: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS ulsc_prod_m1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS ulsc_compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS ulsc_150: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS ulsc          build/flow/final/ulsc.def sha256 d9a2c912be6336ef, reference d9a2c912be6336ef
   PASS ulsc_prod     build/prod/final/ulsc_prod.def sha256 734e086e7bc7a5dc, reference 734e086e7bc7a5dc
   PASS ulsc_prod_m1  build/metal/final/ulsc_prod_m1.def sha256 df2515e6d5d699bd, reference df2515e6d5d699bd
   PASS ulsc_compact  build/compact/final/ulsc_compact.def sha256 479671cf1886c86f, reference 479671cf1886c86f
   signoff: 69 passed, 0 failed

The table gives the five reports side by side, as ``scripts/release_figures.py`` prints them. Clock insertion and
skew are sign-off's own figures, and the own check's by register and SRAM clock pin are in each revision's run.

========================================= ================ ================ ================ ================ ================
Figure                                    ulsc             ulsc_prod        ulsc_prod_m1     ulsc_compact     ulsc_150
========================================= ================ ================ ================ ================ ================
setup slack, slow corner (ns)             +0.260           +0.279           +0.279           +0.148           +0.137
hold slack, fast corner (ns)              +0.050           +0.030           +0.030           +0.022           +0.114
transition at the tightest pin, slow (ns) 1.056            0.743            0.743            0.718            0.637
clock insertion, core_clk (ns)            1.906            1.906            1.906            1.764            1.908
clock skew (ns)                           0.467            0.467            0.467            0.289            0.383
IR drop (%)                               0.091            0.091            0.091            0.078            0.108
placed cells                              38,886           38,976           38,976           40,938           41,852
cell area (um2)                           608,954          609,758          609,758          620,804          633,774
power (mW)                                21.43            21.43            21.44            21.35            24.60
cells added, resized, moved               -                90, 42, 12       0, 0, 0          -                -
nets rerouted                             -                310              18               -                -
verdict                                   PASS             PASS             PASS             PASS             PASS
========================================= ================ ================ ================ ================ ================

The routed DEF of the speed grade in this run equals, byte for byte, that of run r26 in the working tree, and the
routed DEFs of the four released revisions equal those of the clean build of release 1.2 listed in
signoff/released_v1.2.sha256. Commit 237b1f3 is release 1.3, tagged ``v1.3``.

Not run in this release run: with the release bars, sign-off leaves out the kit's extra DRC rules above 10,000 cells,
and it prints so. They ran and passed on the same layouts in runs r13, r14, r15, r22 and r26. The lock check is not
applicable in a clone, which has no locked limits beside it, and it passes in the working tree.
