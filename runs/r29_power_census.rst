.. ============================================================================
.. r29_power_census.rst  Workload power of ulsc_prod by group, register and bank
.. ============================================================================

======================================================
r29: power census of the production revision, measured
======================================================

The production revision was measured before the low-power revision is designed. Sign-off's power run of
``ulsc_prod`` on the workload (typical corner, core_clk at 7.518 ns, 35,559 core cycles in 267.3 us, activity of
every net from the gate-level run) was read together with the routed netlist and the typical Liberty of the cells
and SRAMs. The census script sorts every instance into sign-off's groups and into units, traces every register's
clock pin back to its port, looks for a load enable in each register's D cone, and puts the Liberty's per-clock
energies on the banks' pin states. The phases of the workload and the cause of each bank access were counted in an
RTL run of the locked bench with ``+test=workload`` under a wrapper that samples the bench's phase, the core's clear
flag and each bank's pins at every core edge.

.. code-block:: text

   make power-census
   PHASE stream 23041
   PHASE final 9225
   power_census: report written to build/census/ulsc_prod/census.txt

1. Groups and units
===================

The table gives the power by sign-off's groups. A bank is a macro by its Liberty cell, an instance with an output
in the clock network is clock, every other register is sequential, and the rest is combinational. Leakage
(0.011 mW in all) is part of each group's figure.

============== ========= ============ ============= ===========
Group          Instances Internal mW  Switching mW  Total mW
============== ========= ============ ============= ===========
sequential     3,978     8.525        0.294         8.821
clock          1,463     3.480        2.749         6.230
macro          11        4.312        0.003         4.317
combinational  132,441   0.571        1.490         2.066
all            137,893   16.887       4.536         21.434
============== ========= ============ ============= ===========

The units follow in the next table. A cell without a hierarchical name is given the unit of the nearest named
register, gate or bank that it feeds (32,317 cells), and clock cells without one form the clock tree. The profile
unit holds the eight profile banks.

============== ========= ========== ======== ======== ============== ========
Unit           Instances Sequential Clock    Macro    Combinational  Total mW
============== ========= ========== ======== ======== ============== ========
u_est_rx       665       1.468      0        0        0.252          1.720
u_combiner     4,298     1.545      0.011    0        1.000          2.556
u_profile      20,957    1.054      0.159    4.052    0.641          5.906
u_peak         3,629     0.025      0.005    0        0.042          0.072
u_first_path   608       0.027      0.007    0        0.005          0.039
u_loop         3,884     2.470      0        0.252    0.078          2.800
u_cmd_tx       273       0.343      0        0        0.002          0.345
u_oam          1,481     1.242      0        0.013    0.020          1.274
u_axil         609       0.275      0        0        0.021          0.296
clock tree     1,387     0          6.049    0        0              6.049
other          100,102   0.371      0        0        0.006          0.377
============== ========= ========== ======== ======== ============== ========

2. Registers
============

A register is free-running when its clock pin is reached from core_clk or axil_clk through buffers and inverters
only, and gated when one of the 76 sg13g2_slgcp_1 is on the way. Every one of the 3,977 flip-flops traced to a port.
The load rate is the Q toggle rate over the register's clock frequency, so a load of an unchanged value is not
seen. The table gives the count of registers in each band of load rate.

============= ========= ======== ===== ===== ====== ======= =====
Class         Registers Power mW 0     <1%   1-10%  10-50%  >50%
============= ========= ======== ===== ===== ====== ======= =====
free-running  1,223     6.562    321   511   222    167     2
gated         2,754     2.257    876   1,336 373    166     3
============= ========= ======== ===== ===== ====== ======= =====

The free-running registers are 1,165 of the RTL and the 58 spare registers. An elaboration of the RTL in Yosys
gives the same 2,754 flip-flop bits on gated clocks and 1,165 on the two ports. Of the free-running registers,
766 have a load enable in the RTL, which the synthesized register names show (``$_DFFE_``). The census looks for it
in the netlist itself: it evaluates the D cone (at most 10 levels and 64 cells) on 2,048 random patterns and takes
a net that, held at one value, makes D equal to Q in every pattern as the enable. It finds a single enable net for
708 of the 766, with no enable found on a register without one by name. The other 58 hold under two conditions at
once (the AXI4-Lite handshake registers, the FIFO count) or load so rarely that no pattern loads them (the high bits
of the OAM counters, registers decoded from a 16-bit address), and three have their feedback beyond the cone's
limits. Gated registers show no enable of their own, because
synthesis moved it into their gate.

The table gives the free-running registers by unit.

============= ============ =========== ====== =========== ====== ============ ======
Unit          Free-running With enable mW     Single net  mW     No enable    mW
============= ============ =========== ====== =========== ====== ============ ======
u_est_rx      196          17          0.094  17          0.094  179          1.375
u_profile     76           64          0.287  64          0.287  12           0.069
u_loop        479          292         1.517  290         1.508  187          0.953
u_cmd_tx      71           71          0.343  70          0.338  0            0
u_oam         229          225         1.219  192         1.037  4            0.023
u_axil        99           97          0.269  75          0.210  2            0.006
other units   73           0           0      0           0      73           0.407
all           1,223        766         3.729  708         3.472  457          2.833
============= ============ =========== ====== =========== ====== ============ ======

3. Candidates for clock gates
=============================

The 708 registers with an enable net form 111 groups of one unit and one enable net. Sixteen groups have eight
registers or more and hold 583 of them, and the table lists these. A register's clock costs 0.036 to 0.046 pJ a
cycle at its pin, the Liberty's CLK energy with its conditions plus the pin's share of its net, and sign-off's own
figures for the 319 free-running registers that never toggle give 0.022 to 0.049 pJ (median 0.042). The saving is
that energy times the cycles not loaded. A gate's own power, 2.39 uW on the mean of the 76 gates of this run, is
taken off once per group. The enable column gives the share of cycles in which the enable net is at its load value.

============ ================================== ========= ======== ====== ========= ========
Unit         Registers                          Count     Power mW Enable Load rate Saving mW
============ ================================== ========= ======== ====== ========= ========
u_est_rx     first_user                         9         0.041    2.0%   0.0045    0.041
u_profile    dither_state (update_pending)      62        0.278    2.0%   0.0103    0.295
u_loop       command_word, state_wdata          79        0.396    2.0%   0.0044    0.422
u_loop       acc_word, count_word and 10 more   72        0.357    2.0%   0.0047    0.380
u_loop       config_oam_data                    64        0.360    0.0%   0.0000    0.391
u_loop       state_oam_data                     56        0.301    1.3%   0.0014    0.322
u_loop       user                               8         0.035    2.0%   0.0053    0.036
u_cmd_tx     entries, one group an entry        4 x 16    0.308    0.5%   0.0015    0.328
u_oam        access_address, access_target ...  53        0.291    2.8%   0.0046    0.299
u_oam        log_oam_data (log_issued)          32        0.171    0.7%   0.0019    0.183
u_oam        response_rdata                     18        0.094    2.8%   0.0058    0.095
u_axil       request_wdata, request_wstrb       36        0.102    1.4%   0.0041    0.105
u_axil       s_axil_rdata, s_axil_rresp         30        0.081    4.4%   0.0126    0.079
all          16 groups                          583       2.815                     2.976
============ ================================== ========= ======== ====== ========= ========

All 111 groups together save 3.41 mW net of their gates. The other 95 groups hold one to seven registers each and
add 0.43 mW, which hardly pays for their gates' area. Gating all 766 registers with an enable by name gives
4.01 mW by the plain arithmetic.

4. Clock tree
=============

The table gives sign-off's clock cells by master and by part of the tree. A cell switches every cycle when its
output toggles at least 98% of twice its clock's frequency. The gated part is every cell below a gate's GCLK.

======== ============= ===== ======== =========== ========
Master   Part          Cells Power mW Every cycle Less
======== ============= ===== ======== =========== ========
buf_2    free-running  197   1.573    197         0
buf_4    free-running  122   0.852    122         0
buf_8    free-running  63    1.009    63          0
buf_16   free-running  36    1.169    36          0
buf_1    gated         183   0.010    0           183
buf_8    gated         108   0.029    0           108
buf_16   gated         678   1.407    0           678
slgcp_1  gate          76    0.182    0           76
all                    1,463 6.230    418         1,045
======== ============= ===== ======== =========== ========

The free-running tree is 418 cells and 4.60 mW, and every one of them switches every cycle. Of the 714 buf_16 in the
tree, 36 switch every cycle (three of them on axil_clk) and draw 1.17 mW. Another 63 sit below the three gates that
open with every beat, 64.8% of the cycles (the combiner's square and power gates and the profile's broadcast gate),
and draw 1.13 mW. The square gate's subtree alone is 54 cells and 0.98 mW. The remaining 615 buf_16 lie below gates
that open 2% of the cycles or less and draw 0.28 mW. The design holds 14 more buf_16 as data buffers.

5. Banks
========

The SRAM wrappers drive A_REN high only with A_MEN high and A_WEN low. The census takes the share of each pin state
from the three pins' static probabilities and counts each access by its cause in the phase-count run. The table
gives the cycles of each cause, the A_CLK power that the Liberty's per-clock energies give for them (an estimate of
the census's own), and sign-off's figure for the whole bank, which the budget uses. A read costs 49.63 pJ and a write
63.44 pJ on a 256x64 bank, and a deselected clock with A_WEN high costs 0.5268 pJ.

========================= ============ ============== ============= ======= ======= ====== ============ =========== ========
Bank                      Stream reads Stream writes  Clear writes  OAM rd  OAM wr  WEN=1  A_CLK mW     Sign-off mW P(A_WEN)
========================= ============ ============== ============= ======= ======= ====== ============ =========== ========
profile 0 to 7, each      720          720            259           4       0       24,592 0.418        0.506       0.719
configuration             720          0              259           1       241     0      0.255        0.061       0.014
state                     720          720            259           480     0       0      0.458        0.192       0.028
log                       0            720            259           240     0       0      0.147        0.013       0.028
========================= ============ ============== ============= ======= ======= ====== ============ =========== ========

By cause, the eleven banks draw 2.965 mW on scheduled stream accesses, 0.647 mW on the clear after reset,
0.176 mW on OAM accesses and 0.388 mW on deselected clocks with A_WEN high, 4.175 mW of A_CLK in all. The eight
profile banks hold A_WEN high in 24,592 of their deselected cycles, because their write pin follows the last OAM
request's write bit whenever no pipeline read is pending. The setup's writes to the configuration bank leave it
high from then until the final reads of the profile banks. In sign-off's figures a profile bank draws 0.506 mW at
a write-pin probability of 0.719, and the state bank, with the same stream accesses and a write pin high only
while it writes (0.028), draws 0.192 mW. The clear takes 259 cycles, three more than its 256 addresses, because the
clear flag is already set while the core is held in reset. It is paid once after each reset, so its share falls as
the run gets longer.

6. Phases
=========

The table gives the core cycles of each phase of the workload in the phase-count run, which counted 35,557 core
cycles against sign-off's 35,559 because the bench starts the reset after a random number of cycles.

=============================== ============ =======
Phase                           Core cycles  Share
=============================== ============ =======
power-on reset                  8            0.0%
bank clear after reset          259          0.7%
status polling, IDENT           51           0.1%
setup writes over AXI4-Lite     2,894        8.1%
streaming of estimates          23,041       64.8%
drain of commands               79           0.2%
final reads and tail            9,225        25.9%
all                             35,557       100%
=============================== ============ =======

7. Earlier figures
==================

A sign-off run of the base had given the figures in the first column. The table sets them against this run.

============================================= ============================ =====================================
Figure                                        Earlier                      r29
============================================= ============================ =====================================
total, mW                                     21.43                        21.434, confirmed
sequential, clock, macro, combinational, mW   8.82, 6.23, 4.32, 2.06       8.821, 6.230, 4.317, 2.066, confirmed
leakage, mW                                   0.01, a fifth group          0.011, already inside the four groups
registers behind the 76 gates                 2,759                        2,754
free-running registers                        1,218                        1,223 (1,165 of the RTL, 58 spares)
free-running with a load enable               766, 3.7 mW                  766, 3.729 mW, confirmed by unit
free-running without an enable                838, 3.3 mW                  457, 2.833 mW (58 of them spares)
buf_16 in the tree                            728, 2.6 mW                  714, 2.576 mW (14 more are data)
buf_16 switching every cycle                  about 134                    36, 1.17 mW
banks, mW                                     4.3                          4.317, confirmed
scheduled accesses, bank clear, mW            about 2.9, about 0.6         2.965, 0.647
deselected with A_WEN high, each clock        0.5268 pJ                    0.5268 pJ, 24,592 clocks a bank
streaming share                               about 63% of 36,000 cycles   64.8% of 35,557 cycles
============================================= ============================ =====================================

8. Reading
==========

Most of the block's power is spent on the clock, in the tree and at the registers' clock pins. The free-running
registers with a load enable load in less than 1% of their cycles and draw almost all of their 3.73 mW at the clock
pin, so sixteen gates on the enable nets of section 3 would save about 3.0 mW, 14% of the block, without a change to
the pipeline. The free-running tree would then drive 583 fewer clock pins, and its 418 cells switch every cycle at
4.60 mW, so the leaves that fed those registers can move below the new gates. The square gate's subtree is the
largest gated part (54 cells, 0.98 mW) and opens with every beat, so it costs almost as much as the free-running
buf_16 trunk. A write pin qualified by the bank's enable removes the 0.39 mW of deselected clocks with A_WEN high on the
eight profile banks, and brings their write-pin probability from 0.719 to that of the state bank, whose accesses
are the same and whose sign-off figure is 0.192 mW against 0.506 mW. The stream's reads and writes (2.97 mW) are
set by the schedule.

Not measured here: glitch power (the activity comes from a run without cell delays), the banks' data and address
pin energy by cause (taken from sign-off as it is), the savings of moving the tree's leaves below new
gates, and the area of the gates. The enables are found on random patterns, so an enable found is likely rather
than proven, and 58 enables of the RTL have no single net in the netlist. The bank causes come from an RTL run.
It counts 979 writes to each profile bank where the gate-level activity gives 989. The Yosys count of gated
registers was run by hand and is not part of the make rule.
