.. ============================================================================
.. r30_lp_layouts.rst  Layouts of the low-power revision, judged at the tree
.. ============================================================================

=======================================================
r30: low-power revision, eight layouts and their figures
=======================================================

The low-power revision was laid out eight times, each a complete layout to GDS, judged at clock-tree synthesis and
then routed. The first (A0) took the frozen RTL with the base's clock plan as a reference; the second (A1) is the
first design of specification section 13: the patched RTL (22 gates, narrowed loads, qualified write pins) with the
first clock plan. A1 met the workload goal and missed the idle limit, so each later layout added one measure to the
clock plan, found by reading the tree of the one before. The last (A7) is the released layout, built by ``make lp``
on commit e0f0606.

Figures at clock-tree synthesis come from ``make lp-judge LP_STAGE=cts`` (flow/lp/judge.tcl, placement estimates,
slow corner with the scan controls held for setup) and ``make stage-power`` (the workload on the database's netlist,
power in OpenSTA at the typical corner). "Free-running clock" is the power of the clock cells that no gate stands
ahead of, which switch at every edge in any workload and set the idle figure. Routed figures are the flow's own
extraction, then sign-off's slack, electrical, clocks and power groups (``signoff run signoff/ulsc_lp.toml --only
slack,electrical,clocks,power``), and the idle check (tools/idle_power.py) on the routed netlist with the flow's SPEF
("flow") or sign-off's typical SPEF ("sign-off"). All runs at THREADS=8, each layout 80 to 100 s.

1. Layouts
==========

==== ========================================= =============== ============ ========= ========= ============== ============ =========
#    Change                                    CTS setup/hold  CTS insert.  Free clk  Workload  Routed setup   Sign-off     Idle
                                                               and skew     (CTS)     (CTS)     / hold         power        mW
==== ========================================= =============== ============ ========= ========= ============== ============ =========
A0   frozen RTL, base clock plan               +0.646/+0.100   1.865-2.131  -         18.02     +0.388/+0.039  -            -
                                                               0.266
A1   patched RTL; gated trees held at their    +0.670/+0.078   2.434-2.680  3.41      11.61     +0.310/+0.036  -            4.41 flow
     loads' sizes, buf_2 to buf_8, buf_4 root                  0.246
A2   gates moved to their registers; taps      +0.610/+0.097   1.729-2.130  2.16      -         +0.184/+0.067  12.057 mW,   3.14
     buf_4; chains of 0.25 ns delay cells                      0.401                              (flow)         all pass     sign-off
A3   gates beside the tap of their registers   +0.746/+0.100   1.704-2.157  2.01      -         +0.511/+0.054  -            3.03 flow
                                                               0.453
A4   trunk root buf_8; taps' trees buf_2 and   +0.709/+0.100   1.923-2.347  1.94      -         +0.295/+0.034  -            2.96 flow
     buf_4 only                                                0.423
A5   gated trees with a skew bound of 0.20 ns  +0.691/+0.080   1.800-2.115  1.79      -         +0.369/+0.003  11.931 mW,   2.80 flow
                                                               0.315                                           hold -0.0003
A6   routed hold floor of 0.02 ns              +0.691/+0.080   1.800-2.115  1.79      12.02     +0.323/+0.118  11.984 mW,   2.78
                                                               0.315                                           all pass     sign-off
A7   both axil_clk spare groups restored       +0.665/+0.098   1.958-2.247  1.85      12.05     +0.234/+0.125  12.087 mW,   2.85
     (58 groups)                                               0.289                                           all pass     sign-off
==== ========================================= =============== ============ ========= ========= ============== ============ =========

A1 to A6 had 56 spare groups, none on ``axil_clk``: the spare step counted a register as an AXI4-Lite one only where
its clock pin sat on the port's net, and the patch put the request registers behind ``u_gate_request``. The step now
traces a register's clock back through its gate (design review M2), and A7 has the base's 58 groups, two on
``axil_clk``, at a cost of 0.06 mW of free-running clock.

2. What each change answered
============================

* A1: the tree builder's second call, for the taps, resized the gated trees of the first call to the largest cell in
  its list, which in the base made 558 of them buf_16. Held during that call, the gated trees keep sizes of their
  loads. The free-running clock fell from 4.60 mW (run r29) to 3.41 mW, but insertion rose to 2.68 ns and 189 of the
  377 free-running cells were one-buffer chain steps.
* A2: the placer had left each gate beside its enable logic, up to a channel away from its registers. One gated
  subtree detoured through the west column and led its registers by 1.46 ns, and the free-running tree carried the
  delay that balanced it. Moving each gate to its registers and making the chains of delay cells (0.25 ns for about
  the energy of a buf_2 step of 0.12 ns) took the free-running clock to 2.16 mW.
* A3: beside its tap, a gate's subtree starts where the free-running trees start, so less balance is needed.
* A4: with a fifth of the base's free-running sinks, the trunk root and the taps' trees need no strong cells.
* A5: a skew bound of its own on the gated trees kept them from spreading, which the free-running tree had balanced.
* A6: A5 failed sign-off's hold by 0.0003 ns on one end (``u_peak.peak[6]`` to the log bank's A_DIN[14], fast
  corner), where the flow read +0.003 ns; the routed repair now keeps 0.02 ns.
* Tried and dropped, each judged at clock-tree synthesis: buf_2 and buf_4 alone for every tree (more free-running
  cells), trunk taps of buf_2 or buf_8, a 0.26 ns clock slew, tree skew bounds of 0.25 to 0.5 ns,
  ``-no_insertion_delay`` for the taps' trees (0.1 mW), sink clusters of 60 and 250 um, chains of 0.65 ns delay cells
  (taps left 0.2 ns apart), and a chain behind the early gates (no skew gain).
* Measured once and not taken: with the 56 spare registers off the free clock the free-running clock at clock-tree
  synthesis fell from 2.01 to 1.74 mW, and their own clock pins draw 0.32 mW. Section 7.4 puts the spare registers
  on the clock port's net, so that a metal-only change can use them, and they stay there.

3. Tree cells
=============

========= ================================== ======================================= ======================= ================
Layout    Free-running trees                 Gated trees                             Chains                  Trunk
========= ================================== ======================================= ======================= ================
A0        34 buf_16, 67 buf_8, 54 buf_4,     558 buf_16, 13 buf_8                    73 buf_4                9 buf_16
          173 buf_2
A1        88 buf_8, 79 buf_4, 127 buf_2      626 buf_8, 124 buf_4, 54 buf_2          74 buf_4                9 buf_16
A2        51 buf_8, 25 buf_4, 97 buf_2       437 buf_8, 344 buf_4, 691 buf_2         15 delay, 23 buf_2      1 buf_16, 8 buf_4
A6        82 buf_4, 99 buf_2                 562 buf_8, 242 buf_4, 430 buf_2         17 delay, 26 buf_2      1 buf_8, 8 buf_4
A7        84 buf_4, 115 buf_2                575 buf_8, 229 buf_4, 403 buf_2         24 delay, 17 buf_2      1 buf_8, 8 buf_4
========= ================================== ======================================= ======================= ================

"Delay" is sg13g2_dlygate4sd1_1. A7 at the tree: 40,105 cells, 597,117 um2 (54.4% of the core's sites), 95.6% of
registers behind a gate, 175 free-running registers (58 of them spares), global-route overflow 11 at the judge's
probe; routed: 42,226 cells, 617,286 um2, hold cells 3.77% of cell area. The gate enables on A7's global routes
(``make lp-classes``): 98 gates, worst slack +1.280 ns (``u_est_rx.u_gate_first_user`` from ``s_est_tvalid``), largest
lead of a gate's clock on its registers 1.379 ns (``u_combiner.u_gate_square``, 296 registers).

Not kept: the databases of A0 to A6, whose figures are those read from the flow's and the checks' reports at the
time.
