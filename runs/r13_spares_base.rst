.. ============================================================================
.. r13_spares_base.rst  Base layout with spare cell groups
.. ============================================================================

=======================================
r13: spare cell groups in the base
=======================================

Release 1.0 carried no spare cells, so a functional change after tapeout would have needed every layer. The spare step
(``flow/spares.tcl``) now places groups of 17 cells between the first global placement and scan stitching, on a grid
in each region, as the specification gives in section 7.4. Only that step and the stage that reads its database
(``flow/scan_stitch.tcl``) changed in the base flow. ``make layout`` then rebuilt the base from synthesis on.

1. First layout, 56 groups
==========================

The first layout had 56 groups, two of whose registers were moved to ``axil_clk`` where AXI4-Lite registers made up a
third of the registers within reach. Its placement, tree and routing closed (flow figures setup +0.209 ns, hold
+0.122 ns, no router violation), and the floorplan check passed. Sign-off's logic checks accepted the spare registers
at once: structure, crossings, equiv, rtl and gatesim passed with the notes they print on the 1.0 base and nothing
about the spares, whose outputs no functional point reaches. A whole sign-off run was stopped at DRC, after every
other check had passed, when the plan's review found two faults in the check and the plan:

* The floorplan check read a routed DEF's routing points as connections, so tie nets seemed to carry up to 90 loads
  (review finding V5).
* The two ``axil_clk`` groups had taken the place of core groups, and 20 core registers of the south band lay more
  than 200 um from a spare register on their own clock (V8).

2. Layout with 58 groups
========================

The ``axil_clk`` groups now stand beside the core groups of their boxes, the spare step stops if a group's register or
mux lies beyond the bound, and the floorplan check computes the count from the grid rule and holds the reach for each
clock. The spare step printed:

.. code-block:: text

   spares: region s1         grid 10 x 1, reach 182.7 um, 10 groups
   spares: region s2         grid 10 x 1, reach 182.7 um, 10 groups
   spares: region s3         grid  7 x 1, reach 181.7 um,  7 groups
   spares: region west       grid  2 x 7, reach 188.1 um, 14 groups
   spares: region south      grid 10 x 1, reach 182.1 um, 12 groups
   spares: region south_east grid  5 x 1, reach 180.6 um,  5 groups
   spares: 58 groups, 2 on axil_clk, 986 cells

and the floorplan check on the placed layout:

.. code-block:: text

   PASS spare count  58 groups of 17 cells (grid rule 56 and 2 on axil_clk), 11471 um2, 2.14% of the logic's cell area
   PASS spare spread groups by region: S1 10, S2 10, S3 7, west column 14, south band 17, corridor 0
   PASS spare reach  farthest logic cell 192.0 um from a spare register and mux (bound 200 um), 0 cells beyond
   PASS spare clocks spare registers by clock {'core_clk': 56, 'axil_clk': 2}, registers beyond reach of a spare on
                     their clock {}
   PASS spare pins   faults [], spare ties over 8 loads []

Global routing had no overflow and detailed routing no violation. The eight chains hold 496 to 497 registers each, the
58 spare registers among them, and the own scan-shift check flushed all of them.

3. Sign-off
===========

``signoff run signoff/ulsc.toml --record`` gave SIGNOFF PASS (29 passed, 22.5 minutes at eight threads, 1,343 s of it
in DRC with the kit's extra rules) and wrote the base rows of runs/signoff.csv. The table gives release 1.0 (run r12,
the clean-clone release run) against this run, as ``scripts/release_figures.py`` prints them from the two reports.
Hold-buffer share and skew by register come from the own checks (make hold-area-check, make clock-tree-check).

========================================= ================ ================
Figure                                    1.0 base (r12)   1.1 base (r13)
========================================= ================ ================
setup slack, slow corner (ns)             +0.223           +0.260
hold slack, fast corner (ns)              +0.126           +0.050
transition at the tightest pin, slow (ns) 0.399            1.056
clock insertion, core_clk (ns)            1.824            1.906
clock skew (ns)                           0.366            0.467
IR drop (%)                               0.092            0.091
placed cells                              38,894           38,886
cell area (um2)                           605,825          608,954
power (mW)                                20.96            21.43
hold-buffer share of cell area            3.51%            2.07%
register insertion, own check (ns)        2.143 max        2.245 max
register skew, own check (ns)             0.384            0.490
spare cells                               0                986
========================================= ================ ================

The spares moved the logic around them, and the layout came out differently in every stage after placement: the
clock tree's register skew rose from 0.384 to 0.490 ns (limit 0.6 ns), hold repair needed half the buffers, and the
hold slack fell to +0.050 ns with the base's 40 ps uncertainty. The tightest pin against its limit is now a core net at
1.056 ns of the 1.2 ns limit, where 1.0 had an SRAM input. The production ECO repairs every core net to 0.8 ns (run
r14). Placed cells stayed about equal, because the 986 spare cells were offset by fewer repair and hold buffers.

Not run on this layout: the first layout's sign-off was stopped at DRC, as given above, and the base views and port
budgets were rebuilt after the production sign-off (run r14).
