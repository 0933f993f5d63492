.. ============================================================================
.. r40_480_fill.rst  Fill and decap cells of the 480-user derivative
.. ============================================================================

======================================================
r40: the 480-user derivative with fill and decap cells
======================================================

Run r37 left the derivative SIGNOFF OPEN on the kit's density rules alone: its layout had no filler of its own, and
Activ, Metal1 to Metal5 and TopMetal1 were under their lower bounds. This run is attempt A3 on the same sources,
outline and settings as r37's A2, with two changes aimed at those rules, and is judged by a whole sign-off run with
``--record``, a run of sign-off's drc check alone after one fix, and every own check of the routed layout.

.. code-block:: text

   make ulsc_480 THREADS=8
   signoff run signoff/ulsc_480.toml -j 14 --record
   signoff run signoff/ulsc_480.toml -j 6 --only drc --out build/signoff/drc480
   make ulsc_480-routed-floorplan-check ulsc_480-routed-outline-check ulsc_480-hold-area-check ulsc_480-scan-check \
       ulsc_480-signoff-clock-tree-check ulsc_480-equivalence ulsc_480-capture-mask ulsc_480-capture-mask-bad \
       ulsc_480-bind-runs ulsc_480-chip-layers-check ulsc_480-chip-layers-check-bad
   make view-check REVISION=ulsc_480
   make port-spef port-budgets PORT_REVISION=480

1. Cause and changes
====================

The rows of r37 ran full of cells and plain fill cells, and the banks, which take 38% of the die, carry 35% Activ and
37 to 48% of Metal1 to Metal4 but no Metal5 or TopMetal1 (read from their GDS). The free area outside the cells is
only the die's margin, the banks' halos, the corridors and the column lanes, where Activ filler by the kit's own
pattern adds 1.86 points (31.30% to 33.16%, measured by the kit's density deck on a filled copy of r37's GDS). Activ
could reach 35% only through the rows, so:

* The derivative's ``FILL_CELLS`` are ``sg13g2_decap_8``, ``sg13g2_decap_4``, ``sg13g2_fill_2`` and
  ``sg13g2_fill_1``. A decap_8 carries 6.36 um2 of Activ in 3.36 um, a fill_8 5.33 um2 in 3.84 um. They go in ahead of
  the detailed router, as the fill cells did, so the router works round their Metal1 plates: 126,618 decap_8, 8,362
  decap_4, 9,495 fill_2 and 10,166 fill_1. Placement and the clock tree are those of r37; routing, the repair rounds
  and the hold buffers differ, since the router meets the plates.
* ``flow/fill.py`` draws filler squares (datatype 22) into the top cell of the routed GDS by the kit's filler rules,
  Activ outside the cells, Metal1 to Metal4 off the banks, Metal5 and TopMetal1 over the whole die, and nothing on
  TopMetal2 (specification, section 14.14). The database and the DEF hold none of it.

TopMetal2 belongs to the chip, so no attempt was made on TM2.c.

2. Densities
============

The kit's density deck (sign-off's drc check, run r40):

=========== ============ ============ ================
Layer       r37 (A2)     r40 (A3)     Bounds
=========== ============ ============ ================
Activ       31.30%       38.49%       35 to 55%
GatPoly     24.42%       26.03%       at least 15%
Metal1      25.93%       41.78%       35 to 60%
Metal2      17.45%       40.23%       35 to 60%
Metal3      21.63%       40.18%       35 to 60%
Metal4      20.50%       47.35%       35 to 60%
Metal5      17.90%       50.41%       35 to 60%
TopMetal1    5.56%       41.19%       25 to 70%
TopMetal2    0.00%        0.00%       25 to 70%
=========== ============ ============ ================

The figures of r40 were read by the deck from the first filled GDS; the squares that the fix of section 3 dropped
take a few hundredths of a point. Every window rule (800 x 800 um, at least 25% and at most 75% on Metal1 to Metal5,
65% on Activ) passed.

3. Sign-off
===========

The whole run ended SIGNOFF FAIL on drc alone: every other check passed, and so did routing and lvs on the filled GDS.

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed     worst rebuffer1813/A 0.5665 ns (at most 0.8)
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed       VDD 0.165% (1.98 mV)
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed       30 of 30, control 19 of 20
   FAIL  drc          3 of 10 items passed, 2520 s
         fail rule/AFil.b: 5 of 'Min. Activ:filler space = 0.42' ...
         fail rule/M1Fil.b: 2 ...   fail rule/M2Fil.b: 81 ...   fail rule/M3Fil.b: 35 ...
         fail rule/M4Fil.b: 12 ...  fail rule/M5Fil.b: 2 ...
         fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: tool: ...]
   PASS  goals        5 of 5 items passed       1.0 beat a cycle, latency 16, die 4,212,347 um2
   SIGNOFF FAIL ulsc_480 (not signed off): 28 passed; failed: drc

The filler spacing errors came from free polygons that touch at a corner: ``fill.py`` fills each polygon on its own
origin, so squares of two such polygons can meet corner to corner. The stage now drops every square of a pair nearer
than its layer's smallest gap and fails if a pair is left (14 Activ squares, and 2, 205, 64, 36 and 2 on Metal1 to
Metal5). Only the GDS changed, so the run's figures stand and were recorded. TM2.c stays in signoff/pending as a tool
item, with ``make ulsc_480-chip-layers-check`` standing in (no TopMetal2 or TopVia2 shape in the GDS; its bad case
with one square is refused).

The run of sign-off's drc check alone on the fixed GDS (commit 48714fa, 2,206 s) left TM2.c alone, open as a tool
item:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 2206 s
         fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: tool: ...]
   SIGNOFF PARTIAL ulsc_480 (not signed off): 0 passed; open: drc; not run: lock, design, ...

The whole run on the fixed GDS is the derivative's step of the release run of release 1.5.

4. Own checks
=============

All passed on the routed layout: floorplan with its regions, pins, chains and 76 spare groups within reach;
outline and die 2,422.56 x 1,738.80 um with 154,641 fill and decap cells left out of the utilization; hold share
3.75% (2,546 hold cells, 23,417 um2 of 624,190 um2); scan shift of 4,144 bits through the eight chains; insertion
1.770 to 2.063 ns and skew 0.293 ns for core_clk on sign-off's SPEF (0.016 ns for axil_clk); the equivalence tool's
proof of the routed netlist against the patched RTL, 3,315 compare points proven and none undecided; 1,128 read
registers to mask in scan capture, and its bad case refused; the bind file's runs with the checks armed; the chip
layers check and its bad case; the views check (model within 2.8 ps of the block at each corner).

5. Cost
=======

=========================== ============== ==============
Figure                      A2 (r37)       A3 (r40)
=========================== ============== ==============
setup WNS, slow, sign-off   +0.622 ns      +0.513 ns
hold WNS, fast, sign-off    +0.121 ns      +0.121 ns
worst core-net transition   0.571 ns       0.567 ns
repair rounds (flow)        2              2
hold cells (flow)           2,558          2,521
cells, cell area            40,882         40,846 cells, 624,190 um2 (a)
hold share, own check       3.80%          3.75%
wire length, sign-off       3,042,783 um   3,040,488 um
power, typical, workload    21.497 mW      21.615 mW
IR drop VDD                 0.184%         0.165%
GDS size                    58 MB          114 MB
=========================== ============== ==============

(a) r37's figures are the flow's; r40's are the flow's final report and equal sign-off's cell area.

The decap cells add 0.103 mW of leakage (sign-off's instance power), most of the 0.118 mW rise. Setup lost 0.109 ns
because the router led some nets round the decaps' Metal1; the worst path is a bank enable
(``u_profile.write_pending`` to bank 0's A_MEN, +0.513 ns in the port timing on sign-off's SPEF). The filler is not
in the database, so sign-off's extraction and the views' SPEF leave out its coupling to the wires beside it, spaced at
0.42 um or more; no figure above counts it.

Run r38's comparison with the production revision was made on r37's layout and was not repeated; against it, r40
differs by the figures above.
