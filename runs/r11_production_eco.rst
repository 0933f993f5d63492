.. ============================================================================
.. r11_production_eco.rst  Production revision by ECO on the routed base
.. ============================================================================

==========================================
r11: production revision ulsc_prod by ECO
==========================================

The production revision raises the hold uncertainty to 60 ps (0.16 ns between the two clocks) and lowers the
core-net transition limit to 0.8 ns. ``make prod`` copies the routed base database of r08 and runs the ECO of
``eco/``: a measurement at the production constraints, rounds of repair and incremental routing, then the final
database, extraction and GDS. The whole ECO takes about 20 s at eight threads.

1. Misses on the base
=====================

On the r08 database, extracted as sign-off scales it, the production constraints gave these misses (``make
prod-measure``, report ``measured_slew_misses``).

.. code-block:: text

   Driver pin                                Master               Slew ns Free %
   _28593_/Y                                 sg13g2_nand2b_2        0.950     21
   rebuffer4009/Y                            sg13g2_inv_1           0.930     74
   remap8248/X                               sg13g2_a21o_2          0.920     37
   u_profile.g_slice[0].u_slice.partial_max[15]$_DFF_P_/Q
                                             sg13g2_sdfrbpq_1       0.820     38
   pins over the limit 79, nets 27, worst transition 0.950 ns
   ends under 0.020 ns: 0, worst hold slack 0.106 ns

All 27 nets are long routes behind drivers of size 1 or 2, five of them behind registers, which the base's 1.2 ns
limit let stand. No hold end missed 60 ps: the base's hold repair kept 0.10 ns in hand, so its worst hold slack fell
only from 0.126 to 0.106 ns. The free share of the sites within the 40 um tile of each miss was 20% or more, so no
repair needed the corridor, whose placement blockage stays.

2. Repair
=========

Registers, clock gates, the lockup latch, the 1,400 clock-tree cells and the macros (5,407 cells) were marked
dont-touch and fixed. One round of ``repair_design`` with 10% of the limit in hand, for the rerouted wires, resized
28 drivers and put 86 buffers on 86 nets, 12 of them nets into SRAM inputs, whose own slew limit is tighter. No
setup or hold repair was needed. Only the added and resized cells were legalized, and none moved. Incremental global
routing and detailed routing rewired 298 nets with no rule violation and no antenna violation, and the second
measurement found no miss, so the ECO ended after one round.

3. Sign-off
===========

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed, 1382 s
   PASS  lvs          11 of 11 items passed, 593 s
   PASS  goals        6 of 6 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for ulsc_prod: run once with --record, and commit it
   figures: ... setup_slack_ns=0.48391 hold_slack_ns=0.089874 ... eco_changed_cells=123

The configuration tightens the hold uncertainty to 0.06 ns with an entry for each clock. Its sdc check passes on the
production SDCs and refuses the base SDCs in both modes, which a probe with the base SDCs in the production
configuration showed:

.. code-block:: text

   fail uncertainty/func: axil_clk hold, core_clk hold: 0.04 ns (above 0 and at least 0.06)
   fail uncertainty/shift: axil_clk hold, core_clk hold: 0.04 ns (above 0 and at least 0.06)

The only error of the first run was the missing record. The second run, with ``--record``, wrote the production rows
of runs/signoff.csv.

The table gives the figures before the ECO (the base layout at the production constraints) and after it. Transition,
slack and cell figures before the ECO are the flow's measurement on its own extraction. After the ECO they are
sign-off's, with the flow's own figure in parentheses where the two differ.

=================================== ============== ======================
Figure                              base (r08)     production (r11)
=================================== ============== ======================
nets over 0.8 ns                    27 (79 pins)   0
worst transition, core nets         0.950 ns       0.720 ns
hold slack at 60 ps, fast corner    +0.106 ns      +0.090 ns (+0.087)
setup WNS, slow corner              +0.159 ns      +0.484 ns (+0.431)
instances added                     -              86
instances resized                   -              27
instances moved                     -              10 (0 of the same size)
hold-buffer share of cell area      3.51%          3.50%
cell area                           605,825 um2    606,559 um2
=================================== ============== ======================

Sign-off counts a resized cell whose origin changed as moved as well, so its sum is 123, against the own check's 113
(86 added, 27 resized, 0 moved), both against the 1,556 that 4% of the base's 38,905 instances allows. The setup slack
rose because the slowest net edges lay on the worst paths of the base.

4. Own checks
=============

The equivalence tool proved the production netlist equal to the frozen RTL (``make equivalence-prod``, with scan_en
held at 0 and the scan outputs left out). The frozen-cell check (``make prod-frozen-check``) found every register,
clock gate, lockup latch, clock-tree cell, macro and port unchanged and 113 instances changed, 0.29% of 38,905.
Scan shift passed through all eight chains, hold buffers are 3.51% of standard-cell area by the own count, and the
clock tree measures 2.144 ns of insertion and 0.384 ns of skew at the slow corner on sign-off's SPEF. Each check
refused its bad inputs.

5. Not checked
==============

The repair warned that switching neighbours could put five SRAM BIST data inputs over the macro's slew limit
(A_BIST_DIN[36] of slice 6's bank at 0.402 ns against 0.357 ns aimed for). Sign-off's electrical check passed them, and
no test judges crosstalk.
