.. ============================================================================
.. r32_lp_comparison.rst  Production and low-power revisions compared
.. ============================================================================

=====================================================
r32: production revision and low-power revision, side by side
=====================================================

The production revision's figures come from its sign-off run r14 and its power census r29 (sign-off's power run on
the same routed layout, read by ``make power-census``), and its idle figure from ``make idle-power-prod`` with that
run's typical SPEF. The low-power revision's come from its sign-off run r31, ``make power-census`` on that run, ``make
idle-power-lp``, its own clock-tree and hold-area checks, and ``make lp-classes`` on its globally routed database
(classes at global route; the production revision has no class table at 133 MHz). Power is at the typical corner,
timing at the slow corner for setup and the fast one for hold, with 60 ps of hold uncertainty in both.

1. Power
========

======================================== ================ ================
Figure                                   ulsc_prod        ulsc_lp
======================================== ================ ================
workload, total                          21.434 mW        12.087 mW
sequential                               8.821 mW         4.325 mW
clock                                    6.230 mW         3.494 mW
macro                                    4.317 mW         1.712 mW
combinational                            2.066 mW         2.556 mW
leakage (inside the groups)              0.011 mW         0.010 mW
idle, total (own check)                  11.959 mW        2.852 mW
idle, sequential / clock / macro         6.637 / 4.756 /  0.853 / 1.992 /
                                         0.563 mW         0.002 mW
idle, by rail                            VDD 9.97 mA      VDD 2.38 mA
======================================== ================ ================

Power on the workload by unit, mW (the census's units; logic without a name takes the unit that it feeds):

============== ========= ========
Unit           ulsc_prod ulsc_lp
============== ========= ========
u_est_rx       1.720     1.769
u_combiner     2.556     2.615
u_profile      5.906     3.085
u_peak         0.072     0.078
u_first_path   0.039     0.043
u_loop         2.800     0.509
u_cmd_tx       0.345     0.048
u_oam          1.274     0.130
u_axil         0.296     0.165
clock tree     6.049     3.272
other          0.377     0.373
============== ========= ========

The profile unit's fall is its banks (4.05 to 1.45 mW in sign-off's figure, with the write pin's probability from 0.719
to that of its writes) and its dither registers. The combiner and the input registers open with every beat in both
revisions, and the input registers' gate saves their clock only outside streaming; the combinational group grew by
0.49 mW with the hold muxes of the narrowed registers and the hold cells.

2. Registers, gates and tree
============================

======================================== ======================== ========================
Figure                                   ulsc_prod                ulsc_lp
======================================== ======================== ========================
registers behind gates                   2,754 of 3,977 (69.2%)   3,803 of 3,978 (95.6%)
free-running registers                   1,223 (58 spares)        175 (58 spares)
gates, registers per gate                76, 36.2                 98, 38.8
free-running clock cells                 418, 4.603 mW            249, 1.799 mW
gated subtree cells                      969, 1.446 mW            1,207, 1.473 mW
gate cells                               76, 0.182 mW             98, 0.222 mW
tree cells by size, free-running         36 buf_16, 63 buf_8,     1 buf_8, 92 buf_4,
                                         122 buf_4, 197 buf_2     132 buf_2, 24 delay cells
tree cells by size, gated                678 buf_16, 108 buf_8,   575 buf_8, 229 buf_4,
                                         183 buf_1                403 buf_2
insertion delay, skew (own check)        2.246 ns max, 0.490 ns   1.952 to 2.402 ns, 0.450 ns
======================================== ======================== ========================

The free-running tree's count includes the trunk, the taps and the balancing chains; "delay cells" are
sg13g2_dlygate4sd1_1.

3. Timing and area
==================

======================================== ======================== ========================
Figure                                   ulsc_prod (r14)          ulsc_lp (r31)
======================================== ======================== ========================
setup slack, slow                        +0.279 ns                +0.295 ns
hold slack, fast, 60 ps                  +0.030 ns                +0.124 ns
worst transition                         0.743 ns                 0.626 ns
hold buffers, share of cell area         2.06%                    3.77%
cells (no fill, no SRAM), cell area     38,976, 609,758 um2      42,226, 617,286 um2
IR drop                                  0.091%                   0.091%
======================================== ======================== ========================

Path classes of the low-power revision at global route (``make lp-classes``, endpoints within 1 ns): SRAM read +0.708,
squarers and power sum +0.774, broadcast and lane update +0.605, peak compare tree +0.473, noise floor and threshold
+0.738, interpolation and SIR products +0.916 ns; the other classes had no endpoint within 1 ns. The 98 gate enables:
worst +1.280 ns (``u_est_rx.u_gate_first_user``, from the ``s_est_tvalid`` port), then +1.353 ns
(``u_est_rx.u_gate_input``), every other over +1.8 ns; the largest lead of a gate's clock on its registers is 1.379 ns
(``u_combiner.u_gate_square``).

Not compared: the production revision's path classes at 133 MHz, and any corner of power other than the typical one.
