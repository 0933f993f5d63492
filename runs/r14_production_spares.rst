.. ============================================================================
.. r14_production_spares.rst  Production revision rebuilt on the spare base
.. ============================================================================

================================================
r14: production revision on the base with spares
================================================

``make prod`` ran unchanged on the routed base of run r13. Only the change budget of the configuration moved with the
base: 4% of its 38,897 instances less fill is 1,555 changes, against 1,556 of 38,905 in release 1.0. The spare gates
and ties carry dont_touch and the spare registers are frozen with the other registers, so the ECO left every spare
cell as the base placed it.

1. Misses and repair
====================

On the extracted base at the production constraints 95 pins on 29 nets were over 0.8 ns (worst 1.030 ns behind a
delay cell of the hold repair), and no hold end was under the 20 ps margin at 60 ps of uncertainty (worst +0.031 ns).
One round of ``repair_design`` resized 43 drivers and put 90 buffers on 89 nets, incremental routing rewired 310 nets
without a rule or antenna violation, and the second measurement found no miss.

.. code-block:: text

   fix: 5452 cells frozen (registers, clock gates, lockup latches, clock tree, macros)
   fix: round 0, 95 pins over 0.8 ns, 0 hold ends, setup 0.186 ns, 0 antenna nets
   fix: round 1, 0 pins over 0.8 ns, 0 hold ends, setup 0.187 ns, 0 antenna nets

2. Sign-off
===========

``signoff run signoff/ulsc_prod.toml --record`` gave SIGNOFF PASS (30 passed, 21.8 minutes at eight threads) and wrote
the production rows of runs/signoff.csv. The frozen check (ports, pins, pin order, outline, clock tree, logic against
the r13 base) passed, and its figures count 144 changes (90 added, 42 resized, 12 moved), 0.37% of the instances.
The own checks passed with their bad inputs: frozen cells and change budget (132 changes by the own count, which
leaves out moved fill neighbours), scan shift through the eight chains, hold area, clock tree, and the equivalence
proof of the production netlist against the frozen RTL.

The table gives release 1.0 (run r12) against this run.

========================================= ================ ================
Figure                                    1.0 prod (r12)   1.1 prod (r14)
========================================= ================ ================
setup slack, slow corner (ns)             +0.484           +0.279
hold slack at 60 ps, fast corner (ns)     +0.090           +0.030
transition at the tightest pin, slow (ns) 0.721            0.743
clock insertion, core_clk (ns)            1.825            1.906
clock skew (ns)                           0.365            0.467
IR drop (%)                               0.092            0.091
placed cells                              38,980           38,976
cell area (um2)                           606,559          609,758
power (mW)                                20.96            21.43
cells added, resized, moved               86, 27, 10       90, 42, 12
nets rerouted                             298              310
hold-buffer share of cell area            3.50%            2.06%
register insertion, own check (ns)        2.144 max        2.246 max
register skew, own check (ns)             0.384            0.490
========================================= ================ ================

Hold slack is thinner than in 1.0 because the base's hold repair left less in hand (run r13), and the ECO aims only for
20 ps above the 60 ps uncertainty. Setup slack stays near the base's +0.260 ns, where in 1.0 the repair had sped up
the base's worst paths (review finding P3).

The port timing of both revisions was run again on copies of these sign-off runs' SPEF (``make port-timing``), and
the budget tables of the integration notes come from runs r13 and r14.
