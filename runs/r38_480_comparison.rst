.. ============================================================================
.. r38_480_comparison.rst  Production revision and 480-user derivative compared
.. ============================================================================

==========================================================
r38: production revision and 480-user derivative compared
==========================================================

The production revision's figures come from its sign-off run r14, its power census r29 and a partial sign-off run on
the same routed layout made for this record, whose setup, hold, wire length and power equal those of r14. The
derivative's figures come from its whole sign-off run on its routed layout, taken before the routing ECO that moved
one net (``u_peak.level[7]``) off a Metal1 spacing fault and changed nothing else. The project's own scripts were run
on copies of both routed layouts, of the derivative's globally routed database and of the base's, which stands for the
production revision at global routing because its ECO rerouted only the nets that it touched. Both revisions run
core_clk at 7.518 ns with 60 ps of hold uncertainty. Setup is timed at the slow corner with 5% derates, hold at the fast
corner, and power at the typical corner on each revision's own workload.

.. code-block:: text

   signoff run signoff/ulsc_prod.toml -j 2 --only parasitics,slack,clocks,electrical,routing,power,ir \
       --out build/signoff/ulsc_prod_compare
   PASS  routing      6 of 6 items passed, 438 s
   PASS  ir           2 of 2 items passed, 545 s
   PASS  clocks       16 of 16 items passed, 558 s
   figures: wire_length_um=2.9392e+06 power_mw=21.434 period_ns=7.518 setup_slack_ns=0.27923 hold_slack_ns=0.030285
   SIGNOFF PARTIAL ulsc_prod (not signed off): 7 passed

That run of the derivative failed on two items, and every other check passed: the Metal1 spacing fault that the
routing ECO then removed, and seven constant outputs (``m_cmd_tdata[23:17]``, zero by definition) that its
configuration did not yet list. The whole run r37 on the layout after the ECO passed both and gave the same figures to
the fourth digit (setup +0.622 ns, hold +0.121 ns, 21.497 mW, 3,042,783 um of wire), so the tables below stand for it.

1. Outline and area
===================

The table gives the outline and the cells. The die comes from each DEF, the areas from ``make prod-unit-area`` and
``make ulsc_480-unit-area`` (scripts/unit_area.py on the routed netlists, with LEF sizes), the cell kinds from
scripts/cell_census.py on both routed DEFs, and the hold cells from ``make prod-hold-area-check`` and ``make
ulsc_480-hold-area-check``.

======================================== ============================== ==============================
Figure                                   ulsc_prod                      ulsc_480
======================================== ============================== ==============================
die                                      2,036.64 x 1,462.86 um         2,422.56 x 1,738.80 um
die area                                 2,979,320 um2                  4,212,347 um2
core area                                2,904,090 um2                  4,122,807 um2
macro area, 11 banks                     981,294 um2                    1,580,744 um2
standard-cell area, no fill              609,758 um2                    624,487 um2
core utilization                         54.8%                          53.5%
synthesized cells                        29,395                         29,326
routed cells, no fill                    38,976                         40,882
registers                                3,919 and 58 spares            3,935 and 76 spares
clock gates                              76                             84
spare cells                              986                            1,292
hold cells, own check                    1,302, 12,586 um2, 2.06%       2,585, 23,760 um2, 3.80%
fill cells                               98,906                         141,451
======================================== ============================== ==============================

The cells and areas by unit follow, in um2. Units are the power census's: logic without a hierarchical name takes the
unit that it feeds (32,317 and 34,196 cells), clock cells without one form the clock tree, and the spare cells stand
apart. The hold columns count the cells of the hold-area check inside each unit's cells.

============== ======== ========== ======== ========== ======== ========== ======== ==========
Unit           prod     prod cell  prod     prod       480      480 cell   480      480
               cells    area       hold     banks      cells    area       hold     banks
============== ======== ========== ======== ========== ======== ========== ======== ==========
u_est_rx       665      16,531     1,283    -          763      18,374     2,883    -
u_combiner     4,298    58,667     65       -          4,453    59,765     612      -
u_profile      20,949   326,289    6,565    745,444    22,445   339,351    11,737   1,200,819
u_peak         3,629    40,652     0        -          3,005    34,240     36       -
u_first_path   608      8,413      15       -          640      8,647      7        -
u_loop         3,882    62,023     3,359    186,361    4,145    64,192     5,129    300,205
u_cmd_tx       273      6,135      0        -          295      6,517      22       -
u_oam          1,480    25,607     820      49,489     1,790    28,954     1,892    79,720
u_axil         609      10,487     218      -          767      11,903     1,259    -
clock tree     1,387    41,307     0        -          1,074    35,314     0        -
spares         986      11,471     0        -          1,292    15,031     0        -
other          210      2,177      263      -          213      2,201      181      -
all            38,976   609,758    12,586   981,294    40,882   624,487    23,760   1,580,744
============== ======== ========== ======== ========== ======== ========== ======== ==========

The 512-deep banks take 61% more area and the die 41% more. The cell area grows by only 14,729 um2 (2.4%). The hold
cells add 11,174 um2 (section 3), 5,173 um2 of it in the profile unit, and the 18 extra spare groups add 3,560 um2,
while the clock tree is 5,993 um2 smaller. The peak unit holds 624 fewer cells than in the production revision, whose
compare tree is its tightest class at sign-off (+0.277 ns, section 2).

2. Timing
=========

The table gives sign-off's timing figures, from r14 and the partial run for the production revision and from the
derivative's whole run.

======================================== ============================== ==============================
Figure                                   ulsc_prod                      ulsc_480
======================================== ============================== ==============================
setup slack, slow                        +0.279 ns                      +0.622 ns
hold slack, fast, 60 ps                  +0.030 ns                      +0.121 ns
worst transition, slow                   0.743 ns (rebuffer2575/A)      0.571 ns (rebuffer3259/A)
timed endpoints                          19,628                         19,786
exceptions, excepted endpoints           12, 820                        14, 3,096
======================================== ============================== ==============================

The path classes follow, as the worst slack and the number of setup endpoints within 1 ns of failing. The global-route
columns come from ``make prod-classes`` (the base's globally routed database at the production constraints) and ``make
ulsc_480-classes``. The sign-off columns come from ``make prod-classes-signoff`` and ``make ulsc_480-classes-signoff``,
which time each routed database on sign-off's slow-corner extraction. No endpoint fails in any column.

================================= ================ ================ ================ ================
Path class                        prod, global     prod, sign-off   480, global      480, sign-off
================================= ================ ================ ================ ================
SRAM read                         +0.481 (347)     +0.377 (488)     -                -
SRAM setup                        -                +0.908 (8)       -                +0.622 (17)
squarers and power sum            +0.626 (16)      +0.755 (16)      +0.910 (16)      +0.943 (16)
broadcast and lane update         +0.566 (59)      +0.553 (54)      +0.806 (37)      +0.694 (39)
peak compare tree                 +0.518 (50)      +0.277 (116)     +0.752 (19)      +0.782 (35)
noise floor and threshold         +0.682 (16)      +0.795 (16)      +0.929 (12)      +0.986 (1)
above-threshold and earliest lane +0.335 (3)       +0.480 (5)       -                -
interpolation and SIR products    +0.672 (9)       +0.693 (21)      +0.830 (4)       -
all                               +0.335 (500)     +0.277 (724)     +0.752 (88)      +0.622 (108)
================================= ================ ================ ================ ================

The reset and scan-enable trees, the clock-gate enables, the AXI4-Lite and OAM paths, the command FIFO and ports and
the loop decision had no endpoint within 1 ns in any column. In the production revision the bank reads are one-cycle
paths and fill most of the list. In the derivative every read has two cycles, so the tightest path at sign-off is a
bank input, ``u_profile.write_pending`` to profile bank 0's A_MEN.

The worst read of each bank kind follows, term by term as it adds to the slack, from ``make prod-reads`` and ``make
ulsc_480-reads`` (flow/ulsc_480/bank_reads.tcl on the same globally routed databases, slow corner).

=========================================== ======== ======== ======== ======== ======== ======== ======== ========
Term (ns)                                   profile  profile  config.  config.  state    state    log      log
                                            6, prod  6, 480   prod     480      prod     480      prod     480
=========================================== ======== ======== ======== ======== ======== ======== ======== ========
cycles times the period                     7.518    15.036   7.518    15.036   7.518    15.036   7.518    15.036
bank clock after the read register's clock  -0.256   -0.175   -0.131   -0.089   -0.256   -0.111   -0.161   -0.230
access, derated, at the DOUT load           -5.460   -6.809   -5.475   -6.787   -5.470   -6.775   -5.481   -6.741
DOUT wire and cells to the register         -0.578   -0.690   -0.619   -0.772   -0.542   -0.767   -0.655   -0.715
register setup                              -0.511   -0.410   -0.335   -0.328   -0.309   -0.311   -0.308   -0.309
setup uncertainty                           -0.250   -0.250   -0.250   -0.250   -0.250   -0.250   -0.250   -0.250
clock reconvergence pessimism               +0.017   +0.081   +0.017   +0.016   +0.111   +0.145   +0.114   +0.016
slack                                       +0.481   +6.781   +0.725   +6.824   +0.802   +6.968   +0.776   +6.807
=========================================== ======== ======== ======== ======== ======== ======== ======== ========

The access at the layout's loads is 5.45 to 5.50 ns for the 256-deep banks and 6.74 to 6.82 ns for the 512-deep ones.
The production reads keep 0.48 to 1.04 ns of one period and the derivative's reads 6.78 to 7.26 ns of two. The worst
bank input in the same runs is profile bank 2's A_MEN in both revisions, at +1.099 ns and +1.224 ns.

The ports follow by interface, from ``make port-timing PORT_REVISION=prod`` (on the partial run's SPEF) and ``make
ulsc_480-port-timing`` (on the derivative's sign-off SPEF).

================ ============== ============== ============== ==============
Interface        setup, slow    setup, slow    hold, fast     hold, fast
                 prod (ns)      480 (ns)       prod (ns)      480 (ns)
================ ============== ============== ============== ==============
est_inputs       +0.990         +1.318         +0.071         +0.169
est_ready        +3.003         +2.661         +0.239         +0.341
cmd_outputs      +1.176         +1.337         +0.194         +0.200
cmd_ready        +1.610         +1.414         +0.216         +0.256
axil_inputs      +4.389         +3.985         +0.073         +0.122
axil_outputs     +7.185         +7.180         +0.156         +0.147
================ ============== ============== ============== ==============

3. Clock tree and hold cells
============================

The table gives the trees. Insertion and skew come from ``make prod-clock-tree-check`` and ``make
ulsc_480-clock-tree-check`` on each run's slow-corner SPEF, the arrivals, skew and slew figures from sign-off's clocks
check, and the cells from the power censuses.

======================================== ============================== ==============================
Figure                                   ulsc_prod                      ulsc_480
======================================== ============================== ==============================
core_clk insertion, own check            1.756 to 2.246 ns              1.778 to 2.079 ns
core_clk skew, own check                 0.490 ns                       0.301 ns
bank clock pins, own check               1.908 to 1.974 ns              1.810 to 2.057 ns
bank clock less its earliest read        -0.018 to +0.118 ns            -0.102 to +0.110 ns
axil_clk insertion, own check            1.995 to 2.009 ns              1.981 to 1.999 ns
port-register mean, core_clk, axil_clk   1.854 ns, 1.906 ns             1.823 ns, 1.897 ns
clock skew, sign-off                     0.467 ns                       0.287 ns
port-register skew, core_clk             0.145 ns                       0.104 ns
clock-pin slew, typical                  118 ps                         108 ps
clock cells                              1,463, 6.230 mW                1,158, 6.356 mW
free-running cells                       418, 4.603 mW                  387, 5.016 mW
gated subtree cells                      969, 1.446 mW                  687, 1.145 mW
gates                                    76, 0.182 mW                   84, 0.195 mW
free-running cells by size               36 buf_16, 63 buf_8,           46 buf_16, 96 buf_8,
                                         122 buf_4, 197 buf_2           108 buf_4, 137 buf_2
======================================== ============================== ==============================

The derivative's tree has 313 fewer buffers, but its free-running part, which spans a die 19% wider and taller, holds
more of the large ones and draws 0.41 mW more with 31 fewer cells. Its eight added gates are the slices' read gates
(``u_gate_read``, 48 registers each), and the other 76 have the same names as the production revision's.

The hold cells of the derivative come from its routed repair round. Its settings count a routed hold slack under
0.03 ns as a miss, the first extraction read +0.005 ns at the fast corner, and the repair then worked to its 0.10 ns
margin, as in the flow's log:

.. code-block:: text

   detail_route: round 1, 1 misses on the extracted wires
   [INFO RSZ-0046] Found 74 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1215 hold buffers.
   detail_route: round 2, 0 misses on the extracted wires

The production ECO aimed at 20 ps over the 60 ps uncertainty and kept 1,302 hold cells. The derivative's hold slack is
therefore +0.121 ns against +0.030 ns, for 11,174 um2 more cells.

4. Routing
==========

The table gives the global route's usage by layer, from each flow's global routing log, and the routed wire length by
layer, from sign-off's routing check. The production revision's usage is the base's (run r13).

============ ============== ============== ================ ================
Layer        usage, prod    usage, 480     wire, prod um    wire, 480 um
============ ============== ============== ================ ================
Metal1       -              -              59,595           80,385
Metal2       17.61%         14.38%         569,742          598,184
Metal3       24.04%         19.36%         1,100,598        1,249,079
Metal4       16.29%         12.51%         488,654          502,250
Metal5       19.24%         13.35%         720,604          612,885
total        19.42%         14.73%         2,939,193        3,042,783
overflow     0              0              -                -
vias         -              -              298,270          293,210
============ ============== ============== ================ ================

The derivative's wire is 3.5% longer on 41% more die, and the global router's resource grew by 35% (2,936,362 against
2,176,706 in its table), so every layer is less used. The tightest area of its global routes is at 114% of what detailed
routing can fill, at R4's north-west corner, with 0.4% of the die above 100%, where the base's was at 140% with 4.8%.
Metal5 carries 108,000 um less and Metal3 148,000 um more than in the production revision.

5. Power and IR drop
====================

The table gives sign-off's power by group on each revision's workload, with the censuses' workload figures (``make
power-census`` for the production revision and ``make ulsc_480-power-census``), and sign-off's static IR drop.

======================================== ============================== ==============================
Figure                                   ulsc_prod                      ulsc_480
======================================== ============================== ==============================
workload                                 35,559 core cycles, 267.3 us   55,529 core cycles, 417.5 us
streaming share of the cycles            64.8%                          55.3%
total                                    21.434 mW                      21.497 mW
energy on the workload                   5,730 nJ                       8,975 nJ
energy per core cycle                    161.1 pJ                       161.6 pJ
sequential                               8.821 mW                       8.799 mW
clock                                    6.230 mW                       6.356 mW
macro                                    4.317 mW                       4.385 mW
combinational                            2.066 mW                       1.957 mW
leakage (inside the groups)              0.011 mW                       0.013 mW
IR drop, VDD                             0.083%                         0.184%
IR drop, VSS                             0.091%                         0.127%
======================================== ============================== ==============================

Power by unit on the workload, mW, from the same censuses:

============== ========= ========
Unit           ulsc_prod ulsc_480
============== ========= ========
u_est_rx       1.720     1.620
u_combiner     2.556     2.216
u_profile      5.906     6.044
u_peak         0.072     0.051
u_first_path   0.039     0.037
u_loop         2.800     2.920
u_cmd_tx       0.345     0.364
u_oam          1.274     1.305
u_axil         0.296     0.303
clock tree     6.049     6.161
other          0.377     0.476
============== ========= ========

The derivative's workload is 56% longer, with twice the setup writes and the final reads and a bank clear of 515
cycles against 259, and streams in a smaller share of its cycles. The power stays within 0.3% and the energy per core
cycle within 0.5 pJ. The combiner and the estimate receiver work while estimates stream, which takes 55.3% of the
cycles against 64.8%, so they draw less, and the combiner's square and power gates open in exactly that share. The
profile unit and the loop draw more in their banks and their registers.
Sign-off puts a profile bank at 0.512 mW against 0.507 mW. The Liberty gives a 512x64 read 68.90 pJ and a write
80.02 pJ, against 49.63 pJ and 63.44 pJ at 256x64, while a profile bank is selected in 4.42% of the cycles against
4.82%. The IR drop on VDD is 2.2 times the production revision's, with its worst point near the east edge (rebuffer241
at x 2,389 um), and stays far under the limit of 3%.

6. Not run and not compared
===========================

The derivative's tables come from the run before its routing ECO. Run r37 on the ECO's layout, whose one net differs,
gave the same figures to the fourth digit, and the tables were not generated again from it. ``make ulsc_480-classes-signoff`` read
the ECO's database with the earlier extraction, so ``u_peak.level[7]`` carries its old parasitics there. The production
revision's partial run left out every check but the seven named, and its other figures are r14's. The class tables list
only endpoints within 1 ns, and the bank-read terms were timed on global routes only. Power was taken at the typical
corner alone, without glitch power, on two workloads of different length, so the energies are not those of one task.
The censuses' own A_CLK estimate from the Liberty's energies is 4.175 mW for the production banks and 5.048 mW for the
derivative's, against sign-off's 4.317 mW and 4.385 mW, so the two methods disagree for the 512-deep banks and the
tables give sign-off's figure. Run times were not compared.
