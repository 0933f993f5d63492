.. ============================================================================
.. r16_bench_differential.rst  Released bench against the metal netlist
.. ============================================================================

==================================================
r16: released bench on the metal revision's netlist
==================================================

The released bench (tb/ulsc_tb.sv with the cases of tests/cases) expects the TPC rule and the IDENT of ``ulsc`` and
``ulsc_prod``. Run on the routed netlist of ``ulsc_prod_m1`` (run r15), it must fail, and every failing line must be
an IDENT read or an item whose expected value differs between the two revisions. ``make bench-diff`` runs the ten
bench runs on the netlist in the simulator with the kit's cell models (``tools/bench_netlist.sh``), and
``scripts/bench_diff.py`` reads their logs against the released cases and the metal revision's cases, which the model
gives at revision 2 from the same stimulus.

1. Cut-off
==========

The bench stops a run at its 20th error (``ERROR_LIMIT`` in tb/ulsc_tb.sv). The line that brings the count to 20 is
printed and the run ends, so nothing after it is compared. Two runs reached the cut-off, workload at edge 19,741 and
random at edge 7,231. Of the items where the revisions differ, 15 of 34 commands and all 19 final reads of workload,
and 15 of 33 commands, 11 final reads and 3 OAM reads of random, lie after their cut-off and were not compared on the
netlist. They are compared by the patched bench, which passes on the same netlist in sign-off's gate simulation (run
r15).

2. Result
=========

All ten runs failed, and the check accounted for each of their 72 failing lines. A line counts only where the
released expected value is what the log says was expected, the netlist gave exactly the metal revision's value, and
the two revisions differ there. Every differing item that a run compared before its cut-off failed as well.

.. code-block:: text

   run            verdict           failing accounted missed unseen  classes
   workload       stopped at 20          20        20      0      0  IDENT 1, command TPC 19
   malformed      ended, 2 errors         2         2      0      0  IDENT 2
   stall          ended, 2 errors         2         2      0      0  IDENT 2
   oam_inflight   ended, 3 errors         3         3      0      0  IDENT 3
   first_path     ended, 2 errors         2         2      0      0  IDENT 2
   reset_core     ended, 10 errors       10        10      0      0  IDENT 2, command TPC 4, state TPC_TOTAL 4
   reset_axil     ended, 2 errors         2         2      0      0  IDENT 2
   reset_both     ended, 10 errors       10        10      0      0  IDENT 2, command TPC 4, state TPC_TOTAL 4
   reset_phases   ended, 1 errors         1         1      0      0  IDENT 1
   random         stopped at 20          20        20      0      0  IDENT 2, command TPC 18

   Accounted failing lines: IDENT 19, command TPC 45, state TPC_TOTAL 8
   bench_diff: PASS, 10 runs failed on IDENT and on items where the revisions differ, and on no other line

Some of the lines of run reset_core show the three classes. A command word loses bit 5 (TPC down), and the state's
TPC_TOTAL reads 0 where 1.0 counted two steps up, since the metal revision sent up and then down.

.. code-block:: text

   BENCH FAIL reset_core edge 320 (status polling): IDENT read 554c0218, expected 554C01 and a span of 24 to 32
   BENCH FAIL reset_core edge 3933 (stream reset_b): command 29 of case reset_b: expected b935, seen b915
   BENCH FAIL reset_core edge 4782 (final): final line 27 of case reset_b: read of 1dc8 gave 00000000, expected
   02000000 under mask ffffffff
   BENCH FAIL reset_core edge 5376 (final): final line 78 of case reset_b: read of 0004 gave 554c0218, expected
   554c0118 under mask ffffffff

The check's bad inputs were refused (``make bench-diff-bad``): a log with one stray failing line on a register read, a
design with the IDENT change alone (whose commands do not fail where the revisions differ), and the released design,
on which the released bench passes. The run took 13 s.

3. Not covered
==============

The items after each cut-off are not compared here, as section 1 gives. The case reset_a of the three reset runs is
cut short by a reset, so its differing items are not required to fail. The new case no_path_tpc exists at the metal
revision only, so the released bench never runs it.
