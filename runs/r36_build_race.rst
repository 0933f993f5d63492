.. ============================================================================
.. r36_build_race.rst  Two makes at once in one build folder
.. ============================================================================

==============================================
r36: shared build steps with two makes at once
==============================================

Two makes that hashed the same RTL in one build folder at once failed. CI starts some steps side by side, and
``make signoff`` may run while CI does, and their steps share the content stamps, the patched sources folders and
synthesis. No layout was run for this record.

1. Cause
========

Every content stamp (``build/flow/hash/*.sha256``, ``span.txt`` and the low-power revision's bind stamp) was written
to one fixed name, ``$@.new``, and then compared and moved in a second shell. When two makes write the same stamp, one
moves the other's file away before that one reaches its own move:

.. code-block:: text

   mv: cannot stat 'build/flow/hash/rtl/ulsc_axil.sv.sha256.new': No such file or directory
   make: *** [tests/cases/build_race_bad/stamps.mk:9: build/flow/hash/rtl/ulsc_axil.sv.sha256] Error 1

The sources folders of the metal, low-power and 480-user revisions, and the 480-user measurement's, are removed and
filled again by their recipe. Two makes that rebuild one of them at once apply its patch twice:

.. code-block:: text

   Reversed (or previously applied) patch detected!  Assume -R? [n]
   7 out of 7 hunks ignored -- saving rejects to file rtl/ulsc_oam.sv.rej
   make: *** [tests/cases/build_race_bad/sources.mk:10: build/ulsc_480/src/stamp] Error 1

Synthesis and the layout stages write their folders in place in the same way, and two makes on the same target would
run them together.

2. Fix
======

Each stamp is now written to a file from ``mktemp`` beside it and renamed into place, or removed when the content is
unchanged. The sources recipes and synthesis run as one shell under ``scripts/build_lock.sh``, which holds a lock in
build/locks/ for the target. The layout stages take the same lock through the command that runs them. A make that
waited for the lock ends the recipe when the target has become newer than all of its prerequisites, so the work is
done once. The other fixed ``.new`` names (the congestion check before detailed routing and the hand-off copies) take
the shell's process number.

3. Check
========

``make build-race-check`` copies the working tree into build/race/check/, makes the three sources folders with their
stamps there once alone, and then three times with two makes started together (each with ``-j 2``) on an empty build
folder. It passes when both makes exit 0 every time and the build folder equals the one made alone. Its bad case,
``make build-race-check-bad``, reads ``tests/cases/build_race_bad/stamps.mk`` (the old stamp rules) or
``sources.mk`` (the old 480-user sources rule, without the lock) after the Makefile, and expects a failure within 20
tries.

The table gives the tries to the first failure and the time, on a machine shared with other jobs.

============================ ============= ============== ===========
Rules                        Invocations   Tries to fail  Time
============================ ============= ============== ===========
old stamps                   10            1 in all 10    9 s each
old 480-user sources         10            1 in 9, 2 in 1 9 s each
current, 20 tries            1             none of 20     97 s
current, make target         1             none of 3      14 to 19 s
bad cases, make target       1             1 and 1        13 s
============================ ============= ============== ===========

In the 20 passing tries, 60 recipes waited for the lock and found their target current.

4. Not checked
==============

The lock on synthesis and on the layout stages was not run on a real synthesis or layout. Only a stand-in stage of
two seconds run by two makes at once was seen to run once, the second make printing that its target was current.
Commands that read a sources folder (the bind-file cases, the proofs, the simulator runs) take no lock, so an input
edited while two makes run can still give them different views of it. A make interrupted while it waits can remove
the target that the other make built, as make removes a target that changed during an interrupted recipe, and the
next make builds it again.
