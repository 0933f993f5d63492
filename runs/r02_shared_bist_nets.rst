.. ============================================================================
.. r02_shared_bist_nets.rst  Tie cells removed, legalization before repair
.. ============================================================================

====================================================
r02: shared BIST nets and legalization before repair
====================================================

With the idle BIST inputs of each SRAM on the functional nets, tie cells fell from 1,533 to 100 and the placed count from
44,512 to 42,819. BIST_EN stays low, so the macro ignores those inputs, and their checks are against A_BIST_CLK, which is
tied low. The report step then counted 1,433 endpoints as unconstrained, and it now accepts an endpoint only when every
setup check at it refers to a constant clock pin.

The first placement of this RTL gave -1.01 ns. The placer had put about 190 cells over u_state_bank, and detailed
placement after timing repair moved them up to 150 um, breaking repaired paths. The placement stage now legalizes first,
repairs timing and legalizes again, and the last legalization moves nothing.

============================ ========== ==========
Figure                       before     after
============================ ========== ==========
instances                    44,512     42,819
tie cells                    1,533      100
setup WNS                    +0.189     +0.594
hold WNS (ideal clocks)      -0.391     -0.254
============================ ========== ==========

Equivalence of the placed netlist with the RTL passed, and the early sign-off run passed lock, constrained, exceptions and
sdc.
