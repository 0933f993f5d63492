.. ============================================================================
.. r24_release.rst  Release 1.2 from a clean clone
.. ============================================================================

=================================================
r24: release 1.2, make signoff from a clean clone
=================================================

Release 1.2 was built and judged from a fresh clone of commit 785ad20, with an empty HOME and an empty build folder,
by ``make signoff SIGNOFF_FLAGS=--release`` at eight threads. The script builds the four revisions to GDS (the base,
the production ECO, the metal ECO with its patched sources and their synthesis, and the compact layout with its ECO
stage), runs the sign-off command on each with the release bars, and then every own check with its bad input, the
comparison of the released routed DEFs with release 1.1, the views of the four revisions with their check, and the
pin-order checks.

All 53 steps passed in 33 min 48 s, and the four sign-off runs gave SIGNOFF PASS with the release bars. Their figures
equal the rows of runs/signoff.csv that runs r13, r14, r15 and r22 wrote, so the record check passed in each run.

.. code-block:: text

   SIGNOFF PASS ulsc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS ulsc_prod: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS ulsc_prod_m1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS ulsc_compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   === released-defs: pass (0 s)
   === released-defs-bad: pass (1 s)
   signoff: 53 passed, 0 failed

The table gives the four reports side by side, as ``scripts/release_figures.py`` prints them.

========================================= ================ ================ ================ ================
Figure                                    ulsc             ulsc_prod        ulsc_prod_m1     ulsc_compact
========================================= ================ ================ ================ ================
setup slack, slow corner (ns)             +0.260           +0.279           +0.279           +0.148
hold slack, fast corner (ns)              +0.050           +0.030           +0.030           +0.022
transition at the tightest pin, slow (ns) 1.056            0.743            0.743            0.718
clock insertion, core_clk (ns)            1.906            1.906            1.906            1.764
clock skew (ns)                           0.467            0.467            0.467            0.289
IR drop (%)                               0.091            0.091            0.091            0.078
placed cells                              38,886           38,976           38,976           40,938
cell area (um2)                           608,954          609,758          609,758          620,804
power (mW)                                21.43            21.43            21.44            21.35
cells added, resized, moved               -                90, 42, 12       0, 0, 0          -
nets rerouted                             -                310              18               -
verdict                                   PASS             PASS             PASS             PASS
========================================= ================ ================ ================ ================

The routed DEFs of ``ulsc``, ``ulsc_prod`` and ``ulsc_prod_m1`` in this run equal, by SHA-256, those of the clean
build of release 1.1 listed in signoff/released_v1.1.sha256, so the released layouts did not move.

The same command was repeated from a fresh clone of commit 719f027, which adds to 785ad20 the corrected specification
section 11, the design review rows of the compact, run records and two scripts that make does not run
(``scripts/cut_usage.py`` and ``scripts/unit_regions.py``). All 53 steps passed again in 32 min 10 s with the same
figures, and the four sign-off runs gave SIGNOFF PASS with the release bars. Commit 719f027 is release 1.2, tagged
``v1.2``.

Not run in this release run: with the release bars, sign-off leaves out the kit's extra DRC rules above 10,000 cells,
and it prints so. They ran and passed on the same layouts in runs r13, r14, r15 and r22. The lock check is not
applicable in a clone, which has no locked limits beside it, and it passes in the working tree.
