.. ============================================================================
.. r39_equivalence_counts.rst  Compare points proven for each revision
.. ============================================================================

==========================================================
r39: compare points proven for each of the seven revisions
==========================================================

The equivalence proof was run on the routed netlist of each of the seven revisions against its own RTL: the base,
production, compact and speed grade against the frozen RTL, the metal revision and the low-power revision against
their patched sources, and the 480-user derivative against its patched RTL with the 512-deep macros' slow views. The
netlists, synthesis stages and patched sources were copies of the build folder's current layouts (the 480-user
netlist has SHA-256 ea0ba5807f051469), not the output of a release run. Each job ran at four threads, one or two at
a time.

.. code-block:: text

   make equivalence-routed equivalence-prod equivalence-metal equivalence-compact equivalence-speed equivalence-lp
   make ulsc_480-equivalence ulsc_480-equivalence-bad ulsc_480-equivalence-summary-bad
   make equivalence-table equivalence-table-bad

1. Cause
========

Sign-off's ``rtl`` check compares about 50 points of each revision (the combiner's power outputs) on 20,000 random
cycles rather than by proof, and runs r22, r26 and r31 state that the equivalence proof covers them. Until now the
equivalence job printed only its exit status, so no record gave the number of points that the proof decided, and the
480-user derivative had no equivalence job at all.

The job now prints one summary line from the tool's report: the golden's collected compare points, the points proven
(compared with an UNSAT result under an EQUIVALENT verdict), and the points left undecided, unproven, open, agreed
open, broken, one-sided or skipped, with the differences found. A zero exit of the tool with a missing or unreadable
report, or with any of those counts above zero, now fails the job.

2. Results
==========

Every revision's proof decided all of its compare points. The table is the one that ``make equivalence-table``
writes for the release record.

============ ============== ====== ========= ======== ==== =========== ====== ========= ======= =========== ========== ========== ======
revision     compare points proven undecided unproven open agreed_open broken one_sided skipped differences sat_result verdict    wall_s
============ ============== ====== ========= ======== ==== =========== ====== ========= ======= =========== ========== ========== ======
ulsc         3261           3261   0         0        0    0           0      0         0       0           UNSAT      EQUIVALENT 10.1
ulsc_prod    3261           3261   0         0        0    0           0      0         0       0           UNSAT      EQUIVALENT 11.2
ulsc_prod_m1 3261           3261   0         0        0    0           0      0         0       0           UNSAT      EQUIVALENT 12.7
ulsc_compact 3261           3261   0         0        0    0           0      0         0       0           UNSAT      EQUIVALENT 12.1
ulsc_150     3261           3261   0         0        0    0           0      0         0       0           UNSAT      EQUIVALENT 13.1
ulsc_lp      3327           3327   0         0        0    0           0      0         0       0           UNSAT      EQUIVALENT 10.7
ulsc_480     3315           3315   0         0        0    0           0      0         0       0           UNSAT      EQUIVALENT 12.5
============ ============== ====== ========= ======== ==== =========== ====== ========= ======= =========== ========== ========== ======

Each make target took 11 to 15 s in all, and each proof used about 600 MB. The compare points are the top outputs,
the golden's sequential inputs and the macro pins, as the report counts them in the table below. Registers are free
(not paired one to one), so a register is proven through what it drives at a port or a macro pin and is no compare
point of its own.

============ =========== ================= ========== ===============================
Revision     Top outputs Sequential inputs Macro pins Loading cells let off (assumed)
============ =========== ================= ========== ===============================
ulsc         59          228               2,974      58
ulsc_prod    59          228               2,974      58
ulsc_prod_m1 59          228               2,974      58
ulsc_compact 59          228               2,974      42
ulsc_150     59          228               2,974      59
ulsc_lp      59          294               2,974      58
ulsc_480     67          252               2,996      76
============ =========== ================= ========== ===============================

3. The guides' undecided points
===============================

Every report's ``hints`` text reads like this one of the low-power revision, under an EQUIVALENT verdict:

.. code-block:: text

   data only. With them: ladder: budget-exhausted: 468 compare points are not decided: _2709_[0]@1, ...

The ladder is the first, guided comparison of the synthesis stages, whose contents the tool believes in nothing. It
left 72 (speed grade) to 1,718 (metal revision) points undecided in its share of the budget. The proof that follows
compares every point, and its certificate is accepted by the tool's own checker (the report's claim). Two runs of the
low-power job show that the verdict does not rest on the ladder:

============================== ========== ===================== ================= ======
Low-power job                  Exit       Verdict               Points compared   Wall
============================== ========== ===================== ================= ======
as released (stages as guides) 0          EQUIVALENT            3,327 of 3,327    10.4 s
without the guides             0          EQUIVALENT            3,327 of 3,327    8.8 s
wall budget of 3 s             2          INCONCLUSIVE          0 of 3,327        3.2 s
============================== ========== ===================== ================= ======

The summary fails the third run with ``undecided 3327, unproven 3327``. The ladder's count is printed on a line of its
own, beside the summary.

4. Bad cases
============

Two bad inputs are derived from the derivative's own files. A netlist with the first two-input NAND on a bit of the
register interface's request address turned into a NOR (``_29788_``) is found different, exit 1, in 27.5 s. The
derivative's report with one compare point taken out of the comparison, its verdict and exit code unchanged, fails
the summary with status 6 and ``FAIL undecided 1, unproven 1``. The table's bad case lists that report and a missing
folder, and fails.

.. code-block:: text

   equivalence: FAIL undecided 3315, unproven 3315, differences 1, verdict NOT-EQUIVALENT, end fail
   equivalence: FAIL undecided 1, unproven 1

A first choice of gate, a NAND on both bits of the command transmitter's read pointer (``_26081_``), was not found
different. The proof ended undecided (exit 2) after 2,193 s, when its search for a relation used up its share of the
hour, although its diagnosis named that gate. A NOR in place of the NAND before the D pin of the combiner's
``power[5]`` register (``_45478_``), one of the points that sign-off's ``rtl`` check samples, ended the same way after
646 s of a 900 s budget. Both jobs failed, so such a netlist can't pass, but a real difference deep in the pipeline
can cost the whole budget and end as no answer rather than as a difference. The proof thus covers the combiner's
power outputs in the sense that a pass shows every port and macro pin equal, and not by a difference found for each
fault.

5. Not run
==========

No release run was made here, so the table has not yet been taken from a release log. ``scripts/signoff.sh`` now runs
the base's routed equivalence, the derivative's job and bad cases, and the table, but it does not build the
derivative's layout, so those steps need ``make ulsc_480`` first.
