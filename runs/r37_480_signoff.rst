.. ============================================================================
.. r37_480_signoff.rst  Closure of the 480-user derivative
.. ============================================================================

==================================================
r37: the 480-user derivative closed on its outline
==================================================

The frozen derivative was laid out from trial T5's plan on its fixed outline with the production constraints, full
scan on eight chains with the 76 spare groups' registers in them, antenna repair and fill, and judged twice by a
whole sign-off run. The sources are those of run r35, unchanged.

.. code-block:: text

   make ulsc_480 THREADS=8
   signoff run signoff/ulsc_480.toml -j 8 --record
   make ulsc_480-routed-floorplan-check ulsc_480-routed-outline-check ulsc_480-scan-check ulsc_480-hold-area-check \
       ulsc_480-signoff-clock-tree-check ulsc_480-equivalence ulsc_480-capture-mask ulsc_480-bind-runs

1. Hold floor and transition target
===================================

T5 needed no repair round after its first extraction, so it kept +0.015 ns of hold at the fast corner and a core net
at 0.775 ns. Attempt A1 gave the derivative a routed hold floor of 30 ps and a core-net transition target of 0.72 ns,
10% under the limit as in the production ECO (flow/ulsc_480/settings.mk). The first extraction read +0.005 ns of hold,
so a second round ran: repair to the hold margin of 0.10 ns, and repair of every pin against the target with the
flow's slew margin. The flow read no pin over 0.72 ns in the first round, so the target acted inside the round that
the hold floor started, not on its own. The table gives the cost and the margins, with the flow's figures on its
extraction and sign-off's where named.

=================================== ============== ============== ========================
Figure                              T5 (r35)       A1             Margin left (A1)
=================================== ============== ============== ========================
repair rounds on extracted wires    1              2
setup, slow, sign-off               +0.436 ns      +0.622 ns      0.622 ns
hold, fast, sign-off                +0.015 ns      +0.121 ns      0.121 ns over the floor 0
worst core-net transition, sign-off 0.775 ns       0.571 ns       0.229 ns under 0.8
hold cells (flow)                   1,343          2,558
hold cell area (flow)               13,984 um2     23,324 um2
hold share, own check               2.27% (flow)   3.80%          4.20 points under 8%
cells (flow)                        39,661         40,882
=================================== ============== ============== ========================

The hold repair added 1,215 buffers, 9,340 um2 or 1.5 points of the share.

2. Sign-off of A1
=================

The whole run on A1 passed every check but two.

.. code-block:: text

   FAIL  structure    6 of 7 items passed
         fail constant_output: 7 constant outputs not listed under [[allow]] what = "constant_output":
         m_cmd_tdata[17], m_cmd_tdata[18], m_cmd_tdata[19], m_cmd_tdata[20], m_cmd_tdata[21] and 2 more
   FAIL  routing      5 of 6 items passed
         fail rules/Metal_Spacing/Metal1: 1 in .../routing/violations.txt: u_peak.level[7] at 469.717 1068.900 um

Bits 23 to 17 of the command word are zero by definition (interface, section 8.2), so the configuration lists them
with that reason. The spacing error sits at the access of ``u_peak.level[7]`` to its register's Q pin: the router led
the wire east off the pin to a via beyond the cell, and the router's own check passed it. Routing the net again took
the same access. Attempt A2 adds a routing ECO stage (flow/ulsc_480/reroute.tcl) on the routed database that routes
the net afresh with the Metal1 east of the pin kept free, which moved the access onto the pin's upright rectangle.
Sign-off's routing group then passed, and nothing else moved: setup, hold, power and wire length are equal to the
fourth digit.

The kit's density rules, which the released revisions do not run, were then turned on in the configuration and run
on A1 by sign-off's drc check alone. They fail.

.. code-block:: text

   Activ      Density % = 31.30%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 24.42%  [Min = 15.00%]
   Metal1     Density % = 25.93%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 17.45%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 21.63%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 20.50%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 17.90%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % =  5.56%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

The layout draws no metal fill. The rows are full of cells and plain fill cells, whose Activ covers 28% of their
area, and the banks take 38% of the die. Decap cells in place of fill (37.7% Activ, 43% Metal1) would raise Activ to
about 33.5% and Metal1 to about 31% by estimate, still short, and the other metals need a tiled fill of the free tracks
in the GDS. TopMetal2 belongs to the chip, so the block draws none. No attempt at density was made in this release,
and the rules stand in signoff/pending with their figures.

3. Sign-off of A2
=================

The whole run on A2 ends SIGNOFF OPEN: every check passes but the density rules, which are pending.

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed     worst rebuffer3259/A 0.5709 ns (at most 0.8)
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed       VDD 0.184% (2.21 mV), VSS 0.127%
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed       30 of 30, control 19 of 20
   OPEN  drc          3 of 16 items passed      the density rules above
   PASS  goals        5 of 5 items passed       1.0 beat a cycle, latency 16, die 4,212,347 um2
   SIGNOFF OPEN ulsc_480 (not signed off): 28 passed; open: drc

The own checks on the routed layout all passed: floorplan with its regions, the west column at 772.8 um against 700,
the log bank in the south-east corner, 337 pins on their edges, eight chains of 501 to 502 registers with 76 spare
groups within reach, die 2,422.56 x 1,738.80 um; scan shift of 4,144 bits through the eight chains; hold share 3.80%;
insertion 1.778 to 2.079 ns and skew 0.301 ns for core_clk on sign-off's SPEF (0.018 ns for axil_clk); the
equivalence tool's proof of the routed netlist against the patched RTL with 3,315 compare points proven and none
undecided; 1,128 read registers to mask in scan capture; and the bind file's runs with the two-cycle assertions armed.

=========================== ============== ============== ==============
Figure                      T5 (r35)       A1             A2
=========================== ============== ============== ==============
setup WNS, slow             +0.436 ns      +0.622 ns      +0.622 ns
hold WNS, fast              +0.015 ns      +0.121 ns      +0.121 ns
routing rule errors         not run        1              0
density rules               not run        13 failed (a)  13 open
power, typical, workload    not run        21.497 mW      21.497 mW
wire length, sign-off       not run        3,042,783 um   3,042,783 um
=========================== ============== ============== ==============

(a) in a run of sign-off's drc check alone on A1, after the whole run, which did not yet check density.
