.. ============================================================================
.. r05_narrow_oam.rst  Narrow OAM path and local CONTROL copies placed
.. ============================================================================

==========================================
r05: narrow OAM path, placed and simulated
==========================================

The RTL of commit 1054009 narrows the OAM path of the profile banks to one 32-bit word with strobes (69 signals through
the corridor instead of 192), copies the CONTROL fields into the units that use them, and forms the profile update with
one adder. It was placed at SEARCH_SPAN 24 in build/gs with the flow of commit 0a2b237, and the logic checks of sign-off
were run on its synthesized and placed netlists (build/ulsc_gs.toml, a copy of the configuration that names the placed
DEF as the final layout).

======================= ========== ==========
Figure                  r03        r05
======================= ========== ==========
synthesized cells       30,385     29,121
instances as placed     36,032     34,863
without buffers         31,860     30,390
registers               3,617      3,822
setup WNS (ideal)       +0.696     +0.533
hold WNS (ideal)        -0.444     -0.448
cell area um2           530,333    530,313
utilization             52.3%      52.3%
======================= ========== ==========

Sign-off's logic checks on these netlists:

.. code-block:: text

   size         the design has 28244 of the 64000 cells planned
   structure    latches that are listed: 1
   crossings    declared related, and left to timing where the SDC times them together: core_clk, axil_clk
   equiv        compared only with scan_en = 0
   gatesim      20 of 20 runs pass (synthesized and placed netlists, three random starts and all ones)
   rtl          not a full proof: 50 of 14499 compare points rest on 20000 random cycles (u_combiner.power[*])

Each of these groups passed but for the pending rows of the layout, which had nothing to judge then. An earlier gatesim
run had failed every command's TPC bit, because the netlist was the span-32 one left in build/flow while the cases were
span 24; with the matching netlist all runs pass.

The scan shift simulation (make scan-check) passed on the placed netlist: eight chains of 477 and 478 flops (3,822
scan flops, all on chains), one lockup latch at the one pass from axil_clk to core_clk, both synchronizer first stages
feeding only their second stage, all 74 clock gates with their test enable from scan_en, and 3,952 bits compared with
none wrong.
