.. ============================================================================
.. r26_speed_signoff.rst  Speed grade laid out and signed off at 6.666 ns
.. ============================================================================

=================================================
r26: speed grade at 150 MHz, layout and sign-off
=================================================

The speed grade was built by ``make speed`` on commit 9179663's flow: the frozen RTL synthesized at 6.666 ns, the base's
floorplan, grid, spare and clock scripts with the settings of ``flow/speed/settings.mk`` (setup repair with the scan
controls held at 0, each bank's clock pin held back against its earliest read register), and the base's pin positions.
It was the first layout of the plan in the specification's section 12, and it closed, so no second attempt was made.
Sign-off ran with ``--record`` on signoff/ulsc_150.toml and ended SIGNOFF PASS.

A layout before it placed its own pins with the base's pin placer and also passed sign-off (setup +0.174 ns, hold
+0.035 ns). Its pins stood in another order than the base's, because the pin placer follows the netlist, so it was
withdrawn, and the pin stage now copies the base's pins.

1. Global route
===============

At global route the flow read +0.129 ns of setup slack with the scan controls held at 0 (-0.647 ns with them free,
on shift paths that sign-off's functional mode does not time). Metal2 showed an overflow of 12 within the share kept
for pin access, which the detailed-routing gate takes. The classes of section 12.2, from ``make speed-classes``:

.. code-block:: text

   SRAM read                         0         1128     +0.160
   command FIFO and ports            0         22       +0.657
   squarers and power sum            0         49       +0.447
   broadcast and lane update         0         129      +0.308
   peak compare tree                 0         185      +0.341
   noise floor and threshold         0         16       +0.428
   above-threshold and earliest lane 0         11       +0.718
   interpolation and SIR products    0         39       +0.583
   loop decision and state write     0         8        +0.789
   all                               0         1587     +0.160

The routed layout uses 55.6% of the core's sites (the base, run r23: 54.8%), with density by region 50.3% in S1,
57.8% in S2, 47.3% in S3, 34.3% in the west column and 8.9% in the south band, from the floorplan check's free shares.
The congestion map of the global route (build/speed/reports/congestion_routed.txt) marks the overflow in five
bins of 40 um on the vertical map, each under 20, where the base's map marked four on the horizontal one.

The SRAM read path's worst case, the configuration bank into ``u_loop.target[6]``, now takes 5.492 ns of access, 0.356
ns of DOUT wire through two strong inverters and an enable mux, and 0.308 ns of setup, with the bank's clock 0.116 ns
after the register's at this stage.

2. Detailed route
=================

The first extraction gave +0.086 ns with two pins over 0.8 ns. One repair round cleared them:

.. code-block:: text

   detail_route: round 1, 2 misses on the extracted wires
   worst setup slack, slow, scan held        0.138 ns
   detail_route: round 2, 0 misses on the extracted wires

3. Sign-off
===========

.. code-block:: text

   setup/func/slow_1p08V_125C | 0.13739 ns, u_profile.write_pending/Q to u_profile.g_slice[0]...u_macro/A_DIN[21]
   hold/func/fast_1p32V_m40C | 0.11429 ns, s_axil_wdata[20] to u_axil.request_wdata[20]/D
   slew/func/slow_1p08V_125C | 0 pins over; worst _30242_/B1 0.6371 ns (at most 0.8)
   drop/VSS | 0.10783 % (at most 3)
   total | 24.6 mW on the run test=workload, mode func, corner typ_1p20V_25C
   SIGNOFF PASS ulsc_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path is now an SRAM write-data path, which pays for the banks' earlier clocks, as section 12.4 expects.
The table compares the figures with the plan.

======================== ============================ ==========================
Figure                   Limit or plan                r26
======================== ============================ ==========================
setup slack, slow        at least 0                   +0.137 ns
hold slack, fast, 60 ps  at least 0                   +0.114 ns
worst transition         0.8 ns core, 0.5 ns clock    0.637 ns, no clock pin over
DRC, LVS                 clean                        0 markers, LVS pass
equivalence              RTL                          sign-off equiv and rtl; equivalence tool proof
gate simulation          bench at 6.666 ns            20 of 20 items
IR drop                  3%                           0.108%
latency, throughput      18 cycles, 1 beat per cycle  16 cycles, 1.0
die                      2,975,000 to 2,985,000 um2   2,979,319 um2
power, workload          -                            24.6 mW at 150 MHz
======================== ============================ ==========================

After the design review (rows H1 and H2), the SRAM input class was measured on sign-off's extraction (``make
speed-classes-signoff``): SRAM setup +0.137 ns, SRAM read +0.163 ns, peak compare tree +0.211 ns, the rest over
+0.3 ns. A hold repair that keeps 0.15 ns of setup slack was tried on the same flow and gave a routed DEF equal to
this one byte for byte, so the hold buffers on the write-data path were not the routed stage's, and the setting was
withdrawn.

4. Own checks
==============

All own checks passed on the routed layout: outline, floorplan with the base's regions, pin order against the base's
tables, hold buffers 3.98% of cell area (2,941 cells), scan shift through the eight chains (3,977 flops, 4,112 bits
compared), the equivalence tool's proof of the routed netlist against the frozen RTL, and the clock tree: insertion
1.751 to 2.170 ns and skew 0.419 ns over registers and SRAM clock pins. Each bank's clock against its earliest read
register, with the limit of 0.05 ns that section 12.3 derives (the first check ran with 0.15 ns):

.. code-block:: text

   SRAM                                            clock  reads  earliest     lag
   u_loop.u_config_bank.u_macro                    1.872     96     1.961  -0.089
   u_loop.u_state_bank.u_macro                     1.848    104     1.885  -0.037
   u_oam.u_log_bank.u_macro                        1.871     32     1.969  -0.098
   u_profile.g_slice[0].u_slice.u_bank.u_macro     1.796    112     1.813  -0.017
   u_profile.g_slice[1].u_slice.u_bank.u_macro     1.751    112     1.803  -0.052
   u_profile.g_slice[2].u_slice.u_bank.u_macro     1.797    112     1.790  +0.007
   u_profile.g_slice[3].u_slice.u_bank.u_macro     1.752    112     1.792  -0.040
   u_profile.g_slice[4].u_slice.u_bank.u_macro     1.896    112     1.938  -0.042
   u_profile.g_slice[5].u_slice.u_bank.u_macro     1.758    112     1.852  -0.094
   u_profile.g_slice[6].u_slice.u_bank.u_macro     1.896    112     1.884  +0.012
   u_profile.g_slice[7].u_slice.u_bank.u_macro     1.759    112     1.826  -0.067

Not checked here: the power figure is the typical corner on the workload, as for the other revisions, and no corner
or mode beyond sign-off's was timed. The layout picture is doc/img/routed_150.png.
