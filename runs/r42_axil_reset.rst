.. ============================================================================
.. r42_axil_reset.rst  Seven revisions laid out and signed off with the AXI4-Lite reset repair
.. ============================================================================

=========================================================================
r42 to r48: the seven revisions with the AXI4-Lite reset repair
=========================================================================

The frozen RTL of commit 2681a42 repairs two faults of the AXI4-Lite side that run reset_axil of the locked bench
finds: an AXI4-Lite reset alone made the last core request again, and a write whose valids fell with the readys high
was made from the bus. Every revision carries the repair, so each was laid out anew from its sources and signed off
again: r42 ``ulsc``, r43 ``ulsc_prod`` (the production ECO on r42's routed database), r44 ``ulsc_prod_m1`` (the
metal-only ECO on r43's), r45 ``ulsc_compact``, r46 ``ulsc_150``, r47 ``ulsc_lp`` and r48 ``ulsc_480``. The layouts
were built at eight threads from commit 5438057, whose content the later commits of this work do not change for any
layout, and each whole sign-off ran with ``--record``, one at a time. The own checks of ``scripts/signoff.sh`` ran on
the same layouts.

.. code-block:: text

   make layout compact speed lp-sources lp ulsc_480-sources ulsc_480 THREADS=8
   make prod metal THREADS=8
   make signoff-run signoff-run-prod signoff-run-metal signoff-run-compact signoff-run-speed signoff-run-lp \
       signoff-run-480 THREADS=8 SIGNOFF_FLAGS=--record        (one at a time)
   the own checks and bad cases of scripts/signoff.sh, THREADS=4
   make port-spef port-timing port-budgets PORT_REVISION=...  (base, prod, compact, speed, lp, 480)
   make pin-orders

1. Function
===========

Run reset_axil failed on the RTL before the repair with both of its new cases: the idle AXI4-Lite reset after a window
left profile word 4b40 at 00000000 without the window's update, and the reset with the readys high wrote the entry at
0x17D8. With the OAM unit's repair alone only the second case failed, with the slave's alone only the first, and with
both the run passed. Sign-off's lock, design, bench, coverage and mutants then passed on the base (mutant 109 survives
as before). Every revision's sign-off ran the bench on its own sources and on its netlists, the derivative's with its
own copy of the two cases.

2. Sign-off
===========

.. code-block:: text

   SIGNOFF PASS ulsc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ulsc_prod: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS ulsc_prod_m1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS ulsc_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ulsc_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ulsc_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   OPEN  drc          3 of 4 items passed, 1846 s
         fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ... [open: tool: ...]
   SIGNOFF OPEN ulsc_480 (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

The table gives the main figures of the seven reports, written by ``scripts/release_figures.py``. Setup is at the slow
corner with maximum RC and 5% derates (``ulsc_150`` at 6.666 ns), hold at the fast corner with minimum RC, power at
the typical corner on the workload.

========================================= ================ ================ ================ ================ ================ ================ ================
Figure                                    ulsc             ulsc_prod        ulsc_prod_m1     ulsc_compact     ulsc_150         ulsc_lp          ulsc_480
========================================= ================ ================ ================ ================ ================ ================ ================
setup slack, slow corner (ns)             +0.165           +0.161           +0.161           +0.358           +0.162           +0.522           +0.442
hold slack, fast corner (ns)              +0.124           +0.069           +0.069           +0.035           +0.124           +0.027           +0.035
transition at the tightest pin, slow (ns) 0.430            0.733            0.733            0.729            0.626            0.740            0.718
clock insertion, core_clk (ns)            1.809            1.809            1.809            1.781            1.679            2.079            1.934
clock skew (ns)                           0.337            0.336            0.336            0.340            0.353            0.297            0.340
IR drop (%)                               0.096            0.096            0.096            0.069            0.114            0.067            0.157
placed cells                              39,753           39,837           39,837           40,593           41,863           40,271           39,630
cell area (um2)                           613,463          614,225          614,225          623,148          636,127          602,421          615,437
power (mW)                                21.59            21.59            21.59            21.62            24.56            11.66            21.57
cells added, resized, moved               -                84, 40, 19       0, 0, 0          -                -                -                -
nets rerouted                             -                376              18               -                -                -                -
verdict                                   PASS             PASS             PASS             PASS             PASS             PASS             OPEN
========================================= ================ ================ ================ ================ ================ ================ ================

``ulsc_480`` is judged by the kit's density rules too. Its densities on this layout are Activ 38.49%, GatPoly 26.10%,
Metal1 41.94%, Metal2 40.35%, Metal3 39.95%, Metal4 47.22%, Metal5 50.21%, TopMetal1 41.19% and TopMetal2 0.00%: every
rule passes but TM2.c, which stays open as a tool item (TopMetal2 belongs to the chip). Its GDS holds no TopMetal2 or
TopVia2 shape (own chip-layers check). The routing ECO that its layout of run r40 took (``flow/ulsc_480/reroute.tcl``,
one net routed afresh round a Metal1 spacing error) was left out: sign-off's drc and routing checks of this layout
without it found no marker but TM2.c (``--only drc,routing``, before the whole run), so the script stays in the tree
outside the build.

3. Own checks
=============

All 106 own steps of ``scripts/signoff.sh`` passed on these layouts, with their bad cases refused. Two of them, the
derivative's port-budget check and its bad case, first failed because they ran before the derivative's tables were
generated again from r48's SPEF; run again after that generation, both passed. The table gives the figures that the
README and the release notes quote.

============== ======================================= ========== ============================================
Revision       Clock tree, core_clk (own check)        Hold share Other
============== ======================================= ========== ============================================
ulsc           1.730 to 2.084 ns, skew 0.354 ns        3.49%      58 spare groups, farthest logic cell 192.0 um
ulsc_prod      1.730 to 2.083 ns, skew 0.353 ns        3.49%      124 of 39,764 instances changed (0.31%)
ulsc_prod_m1   1.730 to 2.083 ns, skew 0.353 ns        3.49%      8 spare cells from 2 groups, 18 nets touched
ulsc_compact   1.656 to 2.013 ns, skew 0.357 ns        3.33%
ulsc_150       1.501 to 1.951 ns, skew 0.451 ns        3.58%      bank lags -0.111 to +0.020 ns (bound 0.05 ns)
ulsc_lp        2.040 to 2.360 ns, skew 0.320 ns        2.02%      idle 2.937 mW (bar 3.0 mW); production 12.016 mW
ulsc_480       1.769 to 2.126 ns, skew 0.357 ns        2.63%      1,128 capture-mask registers
============== ======================================= ========== ============================================

The metal ECO needed two changes to map the metal revision's logic onto the new production layout: the TPC change
finds the NOR2 that reads ``below_target`` past a repair buffer, and synthesis now gives IDENT bit 8 a NAND2B with
the read term on its inverted input, so the term is tied low there and a spare inverter makes the inverted term for
bit 9's spare NAND2. The metal netlist proves equal to its patched RTL, and the released bench on it fails only on
IDENT and TPC lines, as the bench-difference check requires.

Every routed netlist proves equal to its RTL (the patched RTL for ``ulsc_prod_m1``, ``ulsc_lp`` and ``ulsc_480``),
with no compare point undecided (``make equivalence-table``):

============ ============== ====== ========= ======== ==== =========== ====== ========= ======= =========== ========== ========== ======
revision     compare points proven undecided unproven open agreed_open broken one_sided skipped differences sat_result verdict    wall_s
============ ============== ====== ========= ======== ==== =========== ====== ========= ======= =========== ========== ========== ======
ulsc         3261           3261   0         0        0    0           0      0         0       0           UNSAT      EQUIVALENT 12.2
ulsc_prod    3261           3261   0         0        0    0           0      0         0       0           UNSAT      EQUIVALENT 12.1
ulsc_prod_m1 3261           3261   0         0        0    0           0      0         0       0           UNSAT      EQUIVALENT 11.1
ulsc_compact 3261           3261   0         0        0    0           0      0         0       0           UNSAT      EQUIVALENT 8.0
ulsc_150     3261           3261   0         0        0    0           0      0         0       0           UNSAT      EQUIVALENT 11.5
ulsc_lp      3327           3327   0         0        0    0           0      0         0       0           UNSAT      EQUIVALENT 9.3
ulsc_480     3315           3315   0         0        0    0           0      0         0       0           UNSAT      EQUIVALENT 8.0
============ ============== ====== ========= ======== ==== =========== ====== ========= ======= =========== ========== ========== ======

The six released revisions' routed DEFs are recorded in signoff/layouts.sha256 from these builds, and
``make released-defs-check`` holds later builds to them.

The derivative's cell area after placement is 565,427 um2 (``make ulsc_480-judge U480_STAGE=placed``), inside the
band of about 558,500 to 568,000 um2 of specification section 14.12, so its outline stands.

4. Pins and ports
=================

Port placement follows the netlist, so the new synthesis moved pins within their edges in every layout: the base's
tables (which ``ulsc_prod``, ``ulsc_prod_m1``, ``ulsc_150`` and ``ulsc_lp`` share), the compact's and the derivative's
differ from those of release 1.5 in order and position, though no pin changed its edge or layer. The pin orders and
port budgets of the integration notes were generated again from these layouts and their sign-off SPEF. The reference
clock arrivals moved too: the base's core_clk reference is 1.809 ns at the slow corner (1.854 ns before), the speed
grade's 0.130 ns earlier than the base's, and the low-power revision's 0.271 ns later.

5. Not done here
================

No release run from a clean clone was made on these layouts, and no tag marks them. After commit 8b0865e, which
changes one comment of the OAM unit, the seven layouts were built again: the six released revisions' DEFs equal
signoff/layouts.sha256 and the derivative's DEF is unchanged. The GDS files carry their write time, so their hashes
were not compared. The integration notes and the
specification give the figures of these runs where they name them; the plan figures of the low-power revision (runs
r29 and r32) and the term table of the speed grade's read path (run r26) are those of the earlier layouts. The layout
pictures are doc/img/r42_routed_ulsc.png to doc/img/r48_routed_ulsc_480.png, drawn by flow/picture.py from the routed
DEFs.
