.. ============================================================================
.. r31_lp_signoff.rst  Low-power revision signed off at 133 MHz
.. ============================================================================

==================================================
r31: low-power revision, layout and whole sign-off
==================================================

The low-power revision was built by ``make lp`` on commit 09c2c08: the patched RTL from ``make lp-sources``, the
base's stages with the settings of flow/lp/settings.mk, the base's pins, 58 spare groups. It is layout A7 of run r30,
rebuilt after the patch named each profile bank's write pin (the netlist's logic is unchanged). Sign-off ran with
``--record`` on signoff/ulsc_lp.toml, the power goal among its goals, and ended SIGNOFF PASS (1,170 s, DRC the longest
check). An earlier run on A7 before the pin was named failed only the logic check, which could not read the bind
file's references into the bank wrappers; the bind file now checks the pin in each slice.

1. Sign-off
===========

.. code-block:: text

   setup/func/slow_1p08V_125C | 0.2946 ns, u_profile.g_slice[0].u_slice.partial_sum[3] to u_peak.level[14]
   hold/func/fast_1p32V_m40C | 0.12359 ns, ...g_lane[2].g_live.window_value[10] to window_value[9]
   slew/func/slow_1p08V_125C | 0 pins over; worst ...update_value[3]/D 0.6264 ns (at most 0.8)
   drop/VDD | 0.090667 % (at most 3)
   total | 12.09 mW on the run test=workload, mode func, corner typ_1p20V_25C
   goals power_mw | 12.087 (at most 16)
   SIGNOFF PASS ulsc_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

======================== ============================ ==========================
Figure                   Limit or plan                r31
======================== ============================ ==========================
setup slack, slow        at least 0                   +0.295 ns
hold slack, fast, 60 ps  at least 0                   +0.124 ns
worst transition         0.8 ns core, 0.5 ns clock    0.626 ns, no clock pin over
DRC, LVS                 clean                        0 markers, LVS pass
equivalence              patched RTL                  sign-off equiv and rtl; equivalence tool proof
gate simulation          bench, ten runs              20 of 20 items
IR drop                  3%                           0.091%
latency, throughput      18 cycles, 1 beat per cycle  16 cycles, 1.0
die                      2,975,000 to 2,985,000 um2   2,979,319 um2
power, workload          at most 16.0 mW              12.087 mW
power, idle (own check)  at most 3.0 mW               2.852 mW
cells, cell area         -                            42,226 cells and 11 SRAMs, 617,286 um2
======================== ============================ ==========================

2. Own checks
=============

All own checks passed on the routed layout: outline, floorplan with the base's regions and 58 spare groups (two on
``axil_clk``), pin order against the base's tables (and its bad case), hold buffers 3.77% of cell area, scan shift
through the eight chains with every gate's registers, the equivalence tool's proof of the routed netlist against the
patched RTL, and the clock tree: insertion 1.952 to 2.402 ns (mean 2.156 ns) and skew 0.450 ns over 3,886 sinks,
11 of them SRAM clock pins, at the slow corner on sign-off's SPEF (sign-off's own clock skew 0.429 ns). The idle
check on the routed netlist with sign-off's typical SPEF (``make idle-power-lp``):

.. code-block:: text

   sequential 0.853, combinational 0.005, clock 1.992, macro 0.002 mW
   clock tree 1.799, spare cells 0.324, u_profile 0.214, u_axil 0.135, u_loop 0.099, u_est_rx 0.084 mW
   ulsc_lp_idle_power: PASS 2.852 mW, within 3.0 mW

The bench's ten runs passed on the RTL with the bind file's assertions (``make lp-bind-runs`` counts 23,040
beat_valid checks, 720 decisions and 1,710 enabled edges of each profile bank on the workload) and on the gate
netlists. The layout picture is doc/img/routed_lp.png.

Not checked here: the power figures are the typical corner on the workload and the idle bench; no other corner or
activity was taken.
