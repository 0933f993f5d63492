.. ============================================================================
.. r08_signoff_pass.rst  Fixed outline, slew closed, whole sign-off passes
.. ============================================================================

===============================================
r08: fixed outline and the first SIGNOFF PASS
===============================================

The RTL of commit 0e76059 (the frozen RTL: OAM read data reduced in each channel, dither register in each channel) was
laid out with the flow of commit 8032cd0: the outline fixed at 52% at 1.4:1 (core 2,016.48 x 1,440.18 um), tie cells
for groups of up to 8 neighbouring loads, extraction scaled by corner as sign-off scales it, and repair with rerouting
until no slew, load, fanout or slack miss is left. The whole sign-off ran on a copy of that layout (build/snap3) in
16 min 41 s at six cores and 4.4 GB, with --record.

1. Causes of the r07 slew misses
================================

One tie cell drove the reset pins of 3,516 registers, and placement buffered it into a tree of 629 cells across the die.
The flow's timer gives a constant net no slew, where sign-off read 1.43 ns at rebuffer374/A on the same SPEF, which
explains six of the nine pins. The other three were on a net routed round the corridor, which the flow had extracted at
nominal RC while sign-off's slow corner takes maximum RC.

2. Sign-off
===========

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed, 997 s
   PASS  lvs          11 of 11 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS ulsc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The table gives the main figures, before (r07, on the r06 layout) and after.

=================================== ============ ============
Figure                              r07          r08
=================================== ============ ============
setup slack, func slow              +0.161 ns    +0.223 ns
hold slack, func fast               +0.127 ns    +0.126 ns
setup slack, shift slow             +6.801 ns    +6.420 ns
pins over the slew limit (slow)     9            0
clock latency, core_clk             1.756 ns     1.824 ns
clock skew (sign-off's figure)      0.437 ns     0.366 ns
clock-pin slew at typical           132 ps       111 ps
DRC deck and router violations      0 and 0      0 and 0
IR drop                             0.105%       0.092%
power, workload                     20.6 mW      21.0 mW
placed cells                        38,712       38,894
cell area                           592,541 um2  605,825 um2
utilization                         54.4%        54.7%
=================================== ============ ============

3. Own checks
=============

The own checks ran on the same layout (make scan-check, hold-area-check, outline-check, clock-tree-check and xcheck,
each with its bad input, which each refused).

=============================== ================================================================== =========
Check                           Result                                                             Limit
=============================== ================================================================== =========
scan shift, routed netlist      8 chains, all scan flops on chains, none wrong                     pass
clock tree, core_clk            insertion 1.759 to 2.143 ns, skew 0.384 ns over 3,829 sinks and    3.0, 0.6
                                the 11 SRAM clock pins (slow corner, sign-off's SPEF)
clock tree, axil_clk            insertion 1.869 to 1.883 ns, skew 0.014 ns                         3.0, 0.6
hold cells                      3.51% of 605,825 um2 of standard cells                             8%
outline                         core 1.4002:1, die 1.3922:1, utilization 54.7%, every port on its  1%
                                edge
four-state X check              no control output unknown after both resets                        pass
=============================== ================================================================== =========

Without the SPEF the clock-tree check read 0.744 ns of skew from placement estimates, so it takes the sign-off run's
slow-corner SPEF by default. The free-site check gave S1 49.8%, S2 44.2%, S3 51.5%, the west column 71.1% and the
south band 90.6% free for the production revision; the corridor holds no cells, because its placement blockage covers
it.

4. Rebuilt from a clean checkout
================================

`make signoff` on a fresh clone of commit 79a9d46 rebuilt the layout from the RTL (38,894 cells, as above), ran the whole
sign-off, which gave `SIGNOFF PASS ulsc: 29 passed` with its figures within 2% of runs/signoff.csv, and then the own
checks and their bad inputs (`signoff: 10 passed, 0 failed`), in 18 min 27 s at eight threads. The lock check was not
applicable there, since the clone had no locked limits beside it.

5. Worst paths by group
=======================

The worst path of each logic group was timed by static timing analysis on the SPEF that sign-off extracted from the
r08 layout in run r09, a second whole sign-off run on the same layout, which passed. The set-up is sign-off's: the
functional constraints with ``scan_en`` and ``test_mode`` held at 0, propagated clocks, setup at slow_1p08V_125C with
maximum RC and hold at fast_1p32V_m40C with minimum RC. ``make port-timing`` writes the full reports. Groups are chosen
by start and end point: reads of the profile banks, writes into them, paths into ``u_peak`` and ``u_first_path``, into
``u_loop``, from the estimate inputs, to the command outputs, into ``u_axil`` and the AXI4-Lite outputs, and into
``u_oam``. The block's worst slacks in this analysis are +0.222 ns for setup and +0.127 ns for hold, against sign-off's
+0.223 ns and +0.126 ns in run r09.

5.1 Setup at the slow corner
----------------------------

The table gives the worst setup path of each group.

=============================== ========================================================= ==========
Group                           Worst path                                                Slack (ns)
=============================== ========================================================= ==========
profile bank read               bank of slice 6 to ``old_value[8]`` of its lane 1         +0.610
profile bank write              ``u_oam.init_active`` to bank 4, ``A_DIN[23]``            +0.640
peak and first path             ``partial_max[0]`` of slice 2 to ``u_peak.peak[3]``       +0.222
loop                            configuration bank to ``u_loop.config_oam_data[32]``      +0.689
estimate inputs                 ``s_est_tuser[5]`` to ``u_est_rx.range_drop``             +1.184
command outputs                 ``u_cmd_tx.read_pointer[0]`` to ``m_cmd_tdata[8]``        +1.368
AXI4-Lite (15.036 ns)           ``s_axil_araddr[11]`` to ``u_axil.s_axil_rdata[24]``      +4.047
OAM                             log bank to ``u_oam.log_oam_data[15]``                    +0.772
=============================== ========================================================= ==========

The peak path is the block's worst. The slices' partial maxima meet in a serial chain of 16 ``a221oi`` cells that
takes 3.0 ns, and a ``nand4_1`` after it drives 46 fF with a slew of 0.85 ns.

.. code-block:: text

        3    0.023    0.166    0.425    2.427 ^ u_profile.g_slice[2].u_slice.partial_max[0]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
        1    0.006    0.137    0.183    3.072 v _31557_/Y (sg13g2_a221oi_1)
        1    0.004    0.190    0.189    5.917 ^ _31572_/Y (sg13g2_a221oi_1)
        1    0.046    0.851    0.797    7.814 v remap13569/Y (sg13g2_nand4_1)
                      0.104    0.003    8.425 v u_peak.peak[3]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                        0.222   slack (MET)

The bank reads of the profile, the loop and the OAM are set by the macros' access time of 5.45 to 5.49 ns at the slow
corner, which leaves 1.1 to 1.5 ns from the macro's output to the register's setup. On the profile read the buffer
after the macro drives 276 fF.

.. code-block:: text

                      0.050    0.000    1.956 ^ u_profile.g_slice[6].u_slice.u_bank.u_macro/A_CLK (RM_IHPSG13_1P_256x64_c2_bm_bist)
        1    0.005    0.069    5.446    7.402 ^ u_profile.g_slice[6].u_slice.u_bank.u_macro/A_DOUT[24] (RM_IHPSG13_1P_256x64_c2_bm_bist)
        2    0.276    0.447    0.426    7.828 ^ rebuffer9089/X (sg13g2_buf_4)
                      0.475    0.091    7.919 ^ u_profile.g_slice[6].u_slice.g_lane[1].g_live.old_value[8]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                        0.610   slack (MET)

The bank write starts at the initialization flag of ``u_oam``, which reaches the write data of every bank through 23
cells across the die. Two delay cells that hold repair placed for the macro's hold time add 0.90 ns at the end.

.. code-block:: text

        1    0.003    0.055    0.354    2.260 ^ u_oam.init_active$_DFFE_PP1P_/Q (sg13g2_sdfrbpq_1)
        5    0.276    0.371    0.344    6.711 v load_slew7216/X (sg13g2_buf_4)
        1    0.001    0.033    0.304    8.688 ^ hold10294/X (sg13g2_dlygate4sd2_1)
        1    0.005    0.069    0.599    9.287 ^ hold10295/X (sg13g2_dlygate4sd3_1)
                      0.092    0.000    9.287 ^ u_profile.g_slice[4].u_slice.u_bank.u_macro/A_DIN[23] (RM_IHPSG13_1P_256x64_c2_bm_bist)
                                        0.640   slack (MET)

The port paths keep most of their share. The estimate input passes an input buffer that drives 62 fF and the logic of
``u_est_rx`` that sets ``range_drop``. The command output passes the FIFO's read mux, decoded from the read pointer.

.. code-block:: text

                               3.000    4.916 ^ input external delay
        1    0.062    0.397    0.366    5.286 ^ input6678/X (sg13g2_buf_1)
        1    0.025    0.334    0.432    7.378 ^ _50760_/Y (sg13g2_nor2b_1)
                      0.334    0.002    7.380 ^ u_est_rx.range_drop$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                                        1.184   slack (MET)

        8    0.034    0.189    0.508    2.405 v u_cmd_tx.read_pointer[0]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
        6    0.030    0.408    0.423    2.828 ^ _26174_/Y (sg13g2_nor2_1)
        1    0.026    0.174    0.290    3.962 ^ output6705/X (sg13g2_buf_1)
                      0.174    0.001    3.964 ^ m_cmd_tdata[8] (out)
                                        1.368   slack (MET)

5.2 Hold at the fast corner
---------------------------

The table gives the worst hold path of each group.

=============================== ========================================================= ==========
Group                           Worst path                                                Slack (ns)
=============================== ========================================================= ==========
AXI4-Lite                       ``s_axil_wdata[26]`` to ``u_axil.request_wdata[26]``      +0.127
loop                            ``u_loop.tpc_total_up[7]`` to ``tpc_total_down[6]``, SCD  +0.152
OAM                             ``u_loop.user[7]`` to the log bank, ``A_ADDR[7]``         +0.153
peak and first path             ``u_first_path.interp_valid`` to a clock gate's enable    +0.157
profile bank write              ``update_value[1]`` of slice 3 to its bank, ``A_DIN[1]``  +0.173
command outputs                 ``u_cmd_tx.entries[1][6]`` to ``m_cmd_tdata[6]``          +0.190
estimate inputs                 ``s_est_tuser[7]`` to ``u_est_rx.first_user[7]``          +0.221
profile bank read               bank of slice 3 to ``oam_entry[48]``                      +1.621
=============================== ========================================================= ==========

The AXI4-Lite write data is the block's worst hold path. Its min input delay of 0 counts from the reference register,
whose clock arrives 0.076 ns before the capturing register's, and one hold buffer covers the rest.

.. code-block:: text

                               0.721    0.721   clock network delay (propagated)
                               0.000    0.721 v input external delay
        1    0.003    0.014    0.038    0.869 v hold10883/X (sg13g2_buf_1)
                      0.014    0.000    0.870 v u_axil.request_wdata[26]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                               0.797    0.797   clock network delay (propagated)
                                        0.127   slack (MET)

The loop's path is a scan connection from a flop's output straight to the next flop's SCD pin. It is checked in the
functional mode as well, because the Liberty hold check at SCD does not depend on ``scan_en``, and its capturing clock
arrives 0.085 ns after the launching one. The OAM and profile write paths end at macro pins with hold times of 0.32 and
0.35 ns, which hold buffers cover. The worst of the peak and first path is a clock gate's enable, driven straight from
a flop.

.. code-block:: text

        2    0.010    0.033    0.145    0.883 v u_loop.tpc_total_up[7]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                      0.033    0.001    0.884 v u_loop.tpc_total_down[6]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
                                        0.152   slack (MET)

        1    0.007    0.020    0.043    1.321 v hold14258/X (sg13g2_buf_1)
                      0.027    0.000    1.322 v u_profile.g_slice[3].u_slice.u_bank.u_macro/A_DIN[1] (RM_IHPSG13_1P_256x64_c2_bm_bist)
                               0.349    1.149   library hold time
                                        0.173   slack (MET)

Recovery and removal paths of the reset tree are not in the tables. The worst of them inside these groups are +3.680 ns
recovery at the slow corner and +0.288 ns removal at the fast corner (``u_axil.s_axil_bresp[1]``). The typical corner
and the shift mode were not looked at here.
