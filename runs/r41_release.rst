.. ============================================================================
.. r41_release.rst  Release 1.5 from a clean clone
.. ============================================================================

=================================================
r41: release 1.5, make signoff from a clean clone
=================================================

Release 1.5 was built and judged from a fresh clone of commit 835844f, with an empty build folder, by ``make signoff
SIGNOFF_FLAGS=--release`` at eight threads. The script builds the seven revisions to GDS (the derivative with its decap
cells and filler), runs the sign-off command on the six released revisions with the release bars and on ``ulsc_480``
without them, and then every own check with its bad input, the equivalence table of the seven revisions, the
comparison of the six released routed DEFs with release 1.4, the views of the seven revisions with their check, and
the pin-order checks.

All 113 steps passed in 140 min 23 s. The six released revisions gave SIGNOFF PASS with the release bars, and
``ulsc_480`` SIGNOFF OPEN: every check passed but drc, whose only failure is the density rule TM2.c, open in
signoff/pending as a tool item (TopMetal2 belongs to the chip), with the chip-layers check and its bad case passing in
its place. Every run's record check passed against runs/signoff.csv (runs r13, r14, r15, r22, r26, r31 and r40).

.. code-block:: text

   SIGNOFF PASS ulsc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS ulsc_prod: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS ulsc_prod_m1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS ulsc_compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS ulsc_150: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS ulsc_lp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   OPEN  drc          3 of 4 items passed, 2445 s
         fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ... [open: tool: ...]
   SIGNOFF OPEN ulsc_480 (not signed off): 28 passed; open: drc; not applicable: lock, frozen, rebuilt, levels, faults
   chip_layers: TopVia2 (133/*): 0 shapes in 225 cells of ulsc
   chip_layers: TopMetal2 (134/*): 0 shapes in 225 cells of ulsc
   PASS ulsc          build/flow/final/ulsc.def sha256 d9a2c912be6336ef, reference d9a2c912be6336ef
   PASS ulsc_prod     build/prod/final/ulsc_prod.def sha256 734e086e7bc7a5dc, reference 734e086e7bc7a5dc
   PASS ulsc_prod_m1  build/metal/final/ulsc_prod_m1.def sha256 df2515e6d5d699bd, reference df2515e6d5d699bd
   PASS ulsc_compact  build/compact/final/ulsc_compact.def sha256 479671cf1886c86f, reference 479671cf1886c86f
   PASS ulsc_150      build/speed/final/ulsc_150.def sha256 14e3bbeb2e3c0865, reference 14e3bbeb2e3c0865
   PASS ulsc_lp       build/lp/final/ulsc_lp.def sha256 55bb07c8b8cb9bab, reference 55bb07c8b8cb9bab
   signoff: 113 passed, 0 failed

The six released routed DEFs equal signoff/released_v1.4.sha256.

Equivalence
===========

The table is build/release/equivalence.rst of this run, written by ``make equivalence-table`` from each revision's
equivalence folder. Every proof compared the routed netlist with its RTL (the patched RTL for ``ulsc_lp`` and
``ulsc_480``) and left no compare point undecided or unproven.

============ ============== ====== ========= ======== ==== =========== ====== ========= ======= =========== ========== ========== ======
revision     compare points proven undecided unproven open agreed_open broken one_sided skipped differences sat_result verdict    wall_s
============ ============== ====== ========= ======== ==== =========== ====== ========= ======= =========== ========== ========== ======
ulsc         3261           3261   0         0        0    0           0      0         0       0           UNSAT      EQUIVALENT 9.8
ulsc_prod    3261           3261   0         0        0    0           0      0         0       0           UNSAT      EQUIVALENT 9.6
ulsc_prod_m1 3261           3261   0         0        0    0           0      0         0       0           UNSAT      EQUIVALENT 9.9
ulsc_compact 3261           3261   0         0        0    0           0      0         0       0           UNSAT      EQUIVALENT 8.8
ulsc_150     3261           3261   0         0        0    0           0      0         0       0           UNSAT      EQUIVALENT 9.1
ulsc_lp      3327           3327   0         0        0    0           0      0         0       0           UNSAT      EQUIVALENT 8.9
ulsc_480     3315           3315   0         0        0    0           0      0         0       0           UNSAT      EQUIVALENT 9.3
============ ============== ====== ========= ======== ==== =========== ====== ========= ======= =========== ========== ========== ======

Not taken here: the derivative's release bars (it is not signed off), power at corners other than the typical one,
and a comparison of the views' GDS with the layouts'.
