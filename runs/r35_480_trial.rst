.. ============================================================================
.. r35_480_trial.rst  Trial layouts of the 480-user derivative's RTL
.. ============================================================================

=============================================
r35: trial layouts of the derivative's RTL
=============================================

The derivative's RTL (the frozen sources with eco/ulsc_480.patch and the 512-deep wrappers, as make ulsc_480-sources
writes them) was laid out five times on the derivative's own floorplan, from synthesis with the derivative's
constraints through scan swap, pins, grid, first placement, spares, stitching, timing-driven placement, clock tree and
global routing. Each layout also went through detailed routing with the flow's repair rounds, for the extraction that
the clock-tree check reads. T1 to T3 were built on the patch with SHA-256 f6573bba2b29 in build/ulsc_480/t1 to t3,
and T4 on it and again on two later states, 20f4d7b0e7df and 1cc3599a1148, with the same figures each time. On the
state 1b1d99f6def0 T4 was built once more in build/ulsc_480/t4, again with the same figures, and T5 in
build/ulsc_480/t5 to global routing and in build/ulsc_480 to GDS. The first trials, on two earlier states of the
patch (29,570 cells), gave the same order of results.

.. code-block:: text

   make ulsc_480 THREADS=8
   make ulsc_480-trial build/ulsc_480/t1/final/ulsc.def U480_WORK=build/ulsc_480/t1 PLACE_DENSITY=0.60 COLUMN_LANE=0
   make ulsc_480-trial build/ulsc_480/t2/final/ulsc.def U480_WORK=build/ulsc_480/t2 PLACE_DENSITY=0.60 COLUMN_LANE=0 \
       ANCHOR_LANE=60.0
   make ulsc_480-trial build/ulsc_480/t3/final/ulsc.def U480_WORK=build/ulsc_480/t3 PLACE_DENSITY=0.50 COLUMN_LANE=0
   make ulsc_480-trial U480_WORK=build/ulsc_480/t4 COLUMN_LANE_MOUTH=0
   make ulsc_480-trial U480_WORK=build/ulsc_480/t5
   make ulsc_480-judge U480_STAGE=placed; make ulsc_480-classes ulsc_480-reads ulsc_480-clock-tree-check

The first synthesis gave 29,337 cells with 3,935 registers and 438,526 um2 of cells, against 29,212 cells for the
frozen RTL with 512-deep banks (run r34).

1. Floorplan
============

Five bank rows stand as in the base with the taller banks: profile banks 0 to 7 in R1 to R4 and the configuration
and state banks in R5, pins down over S3. The log bank stands in the south-east corner at the core's foot, pins up
towards S3. The table gives the regions, in um from the core's south-west corner, with the scan registers that T5
placed in each.

============= ========================== ===========================================================
Region        Box (um)                   Units
============= ========================== ===========================================================
channel S1    x 772.80 to 2,402.40,      slices 0 to 3 (544 of their 1,084 registers), channel 0's
              y 1,321.56 to 1,523.34     read register
channel S2    x 772.80 to 2,402.40,      slices 4 to 7 (527 of 1,084), channel 1's read register
              y 724.32 to 926.10
channel S3    x 772.80 to 2,402.40,      ulsc_loop (376 of 483), ulsc_cmd_tx, 89 of ulsc_oam's 232
              y 191.34 to 328.86
south band    x 0 to 1,985.76,           ulsc_axil, 142 of ulsc_oam's registers, the reset synchronizers
              y 0 to 191.34
west column   x 0 to 772.80,             ulsc_est_rx, ulsc_combiner, ulsc_peak, ulsc_first_path, and
              y 191.34 to 1,716.12       1,097 of the slices' 2,168 registers
============= ========================== ===========================================================

The log bank's place was chosen from the wires that each of the three places would carry, counted on the placed T4
layout (scripts/cut_usage.py --style u480) and from the log bank's own 77 signal nets (32 DOUT, 32 DIN, 9 address,
3 controls and the clock). The log bank takes about 84,000 um2 with its halo wherever it stands.

* Beside the configuration bank in R5, the west column narrows to a neck 346.1 um wide over R5's 191.3 um, with
  about 1,101 tracks of Metal2 and Metal4. The column carries 304 nets across R5's foot and 570 across R5's top,
  which would fill 52% of the neck against 23% of the whole column, and the bank takes its area from the column's
  foot, where the estimate receiver and the combiner stand with the estimate pins.
* In the west column, the 77 nets would cross S3's west mouth to the loop and the OAM unit, 167 nets with the 90
  counted there, 31% of its 542 tracks, and the bank takes the column's area as above.
* In the south-east corner under S3, the 77 nets land in S3, where the loop writes the log at E14, and the OAM unit's
  read register stands in the south band beside it. No boundary is crossed, and the south band kept 89.3% of its
  sites free.

The south-east corner carries the fewest wires across any boundary and leaves no neck, so the log bank stands there.
The arrangement is the compact revision's, so the derivative runs the compact's outline, pin, grid, anchor, spare and
clock scripts with the 512-deep masters. The floorplan check holds the column's least width (700 um), the channel
heights and the log bank's corner, and refuses the layout with the log bank moved beside the configuration bank
(make ulsc_480-floorplan-check-bad).

.. code-block:: text

   PASS column       west column 772.8 um wide at its narrowest (the same beside every bank row), about 2461
                     tracks of Metal2 and Metal4 down it, least width 700 um
   PASS channels     S1 201.78, S2 201.78, S3 137.52 um, row gaps 12.78 and 12.78 um, short: []
   PASS log bank     u_oam.u_log_bank.u_macro at x 1985.76, y 0.00, FS, in the south-east corner
   FAIL column       west column 346.1 um wide at its narrowest (neck beside u_oam.u_log_bank.u_macro over y 328.9
                     to 520.2), about 1101 tracks of Metal2 and Metal4 down it, least width 700 um   (bad case)

The channel heights follow from the wires across each west mouth at 4.25 tracks per um (specification section 11.6)
and the rule that no boundary exceed 85% of its tracks. The routed T5 layout carries 500 nets across S1's mouth and 598
across S2's (T4: 538 and 584), which need an open mouth of 598 / (0.85 x 4.25) = 165 um, a channel of 175 um with its
two halos, so S1 and S2 keep 200 um (61% and 73% of their 815 tracks used). S3's mouth carries 99 nets, which need only
37 um, so S3 takes the 137.5 um left between R5 and the log bank, where the cells take 35.1% of its open sites.

2. Trials
=========

Each layout changed one thing from the one before, chosen from the congestion map and the placed picture. The table
gives the flow's figures: timing at the slow corner with ideal clocks after placement (scan controls held), with the
tree on global routes, and global routing's overflow.

==== ============================================= ========== ======== ========= ======= ========== ========
Run  Change                                        WNS placed Cells    Cell um2  WNS GR  Hold fast  Overflow
==== ============================================= ========== ======== ========= ======= ========== ========
T1   first floorplan, density 0.60, lane 30 um     +0.680     36,623   562,205   +0.480  +0.100     89
T2   anchor lane 60 um                             +0.715     36,641   562,736   +0.565  +0.102     110
T3   lane 30 um, placement density 0.50            +0.762     37,203   565,857   +0.434  +0.100     76
T4   T3 and a 20 um column lane free of cells      +0.798     36,982   566,044   +0.484  +0.100     2
T5   T4 and the lane's mouths free of cells        +0.652     36,970   563,400   +0.790  +0.100     0
==== ============================================= ========== ======== ========= ======= ========== ========

Every overflow of T1 to T4 was vertical, on Metal2, at the west ends of the bank rows, above all at R3's south-west
corner (x 640 to 800, y 920 to 960 um). T1's picture showed the slices crowding the west ends of S1 and S2 and half of
their registers in the column, with the channels' east halves empty. A wider anchor lane (T2) made it worse, so the
peak's and first path's anchors were not the cause, and T3 went back to 30 um. A lower placement density (T3) spread the
slices and took the overflow to 76. The wires between the channels turn north and south along the banks' west ends,
where Metal2 keeps only 65% of its tracks over rows that hold cells, so T4 keeps a lane of the column 20 um wide free of
cells beside each bank row pair, from mouth to mouth (COLUMN_LANE), where Metal2 then keeps all of its tracks, as in the
corridor. T4 left one gcell edge over its capacity.

.. code-block:: text

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
   violation type: Vertical congestion
           comment: capacity:12 usage:14 congestion:2
           bbox = (777.6000, 928.8000) - (784.8000, 936.0000) on Layer -
   [INFO GRT-9011] Tightest area (777.6, 907.2) (806.4, 936.0) um: 118% of what detailed routing can fill

The edge is the top of the gcell at x 777.6 to 784.8 um, y 928.8 to 936.0 um (die coordinates), right under R3's
south-west corner. That gcell column holds the bank's 5 um west halo and the first 1.9 um of the bank, whose obstruction
covers Metal2 to Metal4, and its lower gcell reaches into a row of cells, where the flow keeps a share of Metal2 for pin
access. The router named 12 nets on the edge, 3 on Metal2 and 9 on Metal4. All of them run north and south from the top
rows of S2 at the bank's corner to S1 or into the west column: chains of repair inverters and buffers on long nets, two
nets to slice 5's partial sums in the column, one to its partial maximum, and one net of the clock tree. The placed
picture shows why they turn there. The lane reached 20 um into S2 over its own width only, and S2's top rows were full
of cells from the halo eastwards, so every wire that left a cell at the corner went north up R3's halo, the shortest way
past the bank, while the lane 5 um further west had free tracks. The corridor's mouths reach 20 um into the channel to
avoid exactly this, and the lane had none.

T5 therefore clears the rows under and over each west bank's west end, from the lane to 20 um past the bank's edge and
20 um into the channel, as at the corridor's mouths (COLUMN_LANE_MOUTH, five boxes of 25 by 20 um). Global routing
then left no overflow on any layer.

.. code-block:: text

   Metal2          450028         64699           14.38%             0 /  0 /  0
   Total          2936362        432497           14.73%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (777.6, 734.4) (806.4, 763.2) um: 114% of what detailed routing can fill

The tightest area moved to R4's north-west corner, into S2's other lane mouth, with no edge over its capacity. The
router writes its congestion report only where an edge overflows, so the derivative's rules now remove the old report
before global routing and read a missing one as an empty map. The layer table in the log is still required. Setup
after placement fell from +0.798 to +0.652 ns as the placement moved, and on global routes it rose from +0.484 to
+0.790 ns. T5's placed layout is drawn in doc/img/placed_480.png by the flow's picture rule (make ulsc_480-picture),
with the lanes and their mouths hatched beside the west banks.

3. T5 figures
=============

The table gives T5's figures, from the flow unless sign-off is named, with T4's for comparison.

============================================ ======================== ==================== ==========================
Figure                                       T5                       T4                   Report
============================================ ======================== ==================== ==========================
setup after placement, scan held             +0.652 ns, TNS 0         +0.798 ns, TNS 0     reports/judge_placed.txt
hold after placement, fast                   -0.206 ns (82 ends)      -0.206 ns (80 ends)  repaired at the tree
setup with the tree, on global routes        +0.790 ns                +0.484 ns            reports/global_route.txt
hold with the tree, fast                     +0.100 ns                +0.100 ns            reports/global_route.txt
global routing overflow                      0                        2                    logs/global_route.log
setup after detailed routing, extracted      +0.351 ns                +0.579 ns            reports/final.txt
hold after detailed routing, fast            +0.014 ns                +0.134 ns            reports/final.txt
sign-off setup, slow corner                  +0.436 ns                +0.654 ns            make ulsc_480-signoff-timing
sign-off hold, fast corner                   +0.015 ns                +0.126 ns            make ulsc_480-signoff-timing
sign-off worst transition, slow corner       0.775 ns (limit 0.8)     -                    make ulsc_480-signoff-timing
instances after placement                    36,970                   36,982               reports/judge_placed.txt
cell area after placement                    563,400 um2              566,044 um2          reports/judge_placed.txt
cells after detailed routing                 39,661, 615,063 um2      40,597, 622,227 um2  reports/final.txt
hold cells                                   1,343, 2.27% of area     2,514, 3.89%         reports/final.txt
router rule violations, antenna faults       0, 0                     0, 0                 reports/final.txt
spare groups                                 76, 3 on axil_clk        76, 3 on axil_clk    logs/spares.log
============================================ ======================== ==================== ==========================

T5's first extraction after detailed routing had no setup or hold miss, so no repair round followed, while T4 took
one round that added 958 cells, 951 of them for hold. T5 therefore ends with less hold margin, +0.015 ns at
sign-off's fast corner. The flow counts a routed hold slack under ROUTED_HOLD_MIN as a miss, and the derivative leaves
it at 0 ns, where the low-power revision asks for 0.02 ns.

No endpoint within 1 ns of failing is an SRAM read, an SRAM input or a port path. The worst classes are the peak
compare tree (+0.752 ns), the broadcast and lane update (+0.806 ns), the interpolation and SIR products (+0.830 ns),
the squarers and power sum (+0.910 ns) and the noise floor and threshold (+0.929 ns), 88 endpoints in all (make
ulsc_480-classes). Every read path now has two cycles. The table gives the worst read of each bank kind on the global
routes (make ulsc_480-reads), terms as they add to the slack.

=========================================== ============ ============= ======== ========
Term (ns)                                   profile 6    configuration state    log
=========================================== ============ ============= ======== ========
two periods                                 15.036       15.036        15.036   15.036
bank clock after the read register's clock  -0.175       -0.089        -0.111   -0.230
access, derated, at the DOUT load           -6.809       -6.787        -6.775   -6.741
DOUT wire and cells to the register         -0.690       -0.772        -0.767   -0.715
register setup                              -0.410       -0.328        -0.311   -0.309
setup uncertainty                           -0.250       -0.250        -0.250   -0.250
clock reconvergence pessimism               +0.081       +0.016        +0.145   +0.016
slack                                       +6.781       +6.824        +6.968   +6.807
=========================================== ============ ============= ======== ========

With two cycles the repair no longer shortens the DOUT wires, which grew from at most 0.18 ns (run r34) to 0.77 ns
(T4: 0.92 ns). The worst bank input is profile bank 2's memory enable (A_MEN, +1.224 ns).

The clock tree reached the 3,917 core_clk sinks in 1.776 to 2.085 ns (skew 0.309 ns), and the bank clock pins in
1.809 to 2.058 ns, by the own clock-tree check on sign-off's slow-corner extraction of the routed T5 layout. The 106
axil_clk sinks lie at 1.980 to 1.998 ns. The plan's estimate was about 2.8 ns. On the flow's own extraction the check
read 1.778 to 2.094 ns (0.316 ns). T4 read 1.846 to 2.165 ns (0.319 ns) on sign-off's extraction and 1.847 to 2.175 ns
on the flow's, and T1 1.838 to 2.140 ns (0.302 ns). On T4's globally routed DEF with the open timer's placement
estimate the check read 2.153 to 2.868 ns and a skew of 0.715 ns, which fails the 0.6 ns limit, because that estimate
prices every clock wire at the platform's clock wire resistance of about 2.5 ohm per um. Sign-off's clocks check
passed on T5, with a mean port-register arrival of 1.825 ns on core_clk and 1.897 ns on axil_clk at the slow corner,
0.294 ns of skew and a clock-pin slew of 108 ps at the typical corner.

.. code-block:: text

   make ulsc_480-signoff-timing
   make ulsc_480-clock-tree-check U480_CLOCK_DEF=build/ulsc_480/final/ulsc_480.def \
       U480_CLOCK_SPEF=build/signoff/ulsc_480_timing/parasitics/slow_1p08V_125C.spef
   PASS  electrical   19 of 19 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=7.518 setup_slack_ns=0.43645 hold_slack_ns=0.01477

Sign-off's early run on the placed T5 layout passed lock, constrained, exceptions and sdc (SIGNOFF PARTIAL, make
ulsc_480-early, build/signoff/ulsc_480_early). It notes that the two multicycle lines of constraints/ulsc_480_func.sdc
need the project's proof or assertion, which the bind file gives. The floorplan and outline checks and their bad cases
passed on the placed T5 layout (make ulsc_480-floorplan-check ulsc_480-floorplan-check-bad ulsc_480-outline-check
ulsc_480-outline-check-bad).

4. Outline at RTL freeze
========================

The first outline was derived from run r34's placed cell area: (1,580,744 + 561,218) / 0.52 = 4,119,158 um2, which
at 1.4:1 on the row grid is 454 rows of 3.78 um and 5,005 sites of 0.48 um. T1's placed cell area, 562,205 um2, gives
4,121,056 um2, T4's, 566,044 um2, gives 4,128,438 um2 and T5's, 563,400 um2, gives 4,123,354 um2. All round to the
same 454 rows and 5,005 sites, so T1 to T5 stand on the derived outline. The settings derive it from T5, which starts
at 52.01%. The table gives it.

============ ======================== ========= ===================================================
Outline      Size                     Ratio     Derivation
============ ======================== ========= ===================================================
core         2,402.40 x 1,716.12 um   1.3999:1  454 rows, 5,005 sites, 4,122,807 um2, 52.01% with T5
die          2,422.56 x 1,738.80 um   1.3932:1  core, 10.08 um east and west, 11.34 um north and south, 4,212,347 um2
============ ======================== ========= ===================================================

The outline check holds the starting utilization and re-derives the core from the settings (make
ulsc_480-outline-check), and refuses an outline derived from the synthesized cell area (make
ulsc_480-outline-check-bad).

5. Not run
==========

No whole sign-off was run. The function, the bind file and its proof are the RTL's and were not run here. Sign-off's
gate-level check then ran the derivative's twelve bench runs on T5's synthesized and final netlists, from three random
starts and from all ones, and passed all 24 items (signoff run signoff/ulsc_480.toml --only gatesim, 169 s). The shift
mode was timed only by sign-off's slack check (T5 setup +6.560 ns) and the early run. The open timer's estimate of
the tree on global routes was read on T4 alone. T5's hold margin at sign-off's fast corner is thin (+0.015 ns), and
its worst transition on a core net is 0.775 ns against the limit of 0.8 ns. The tightest area of T5's global routes,
at R4's north-west corner, is at 114% of what detailed routing can fill. The slices stand with half of their
registers in the west column, away from the east banks, which costs wire but no failing path. The patch changed six
times while these layouts were made, the last four states with the same synthesized netlist figures, and a later
change moves the outline only if the placed cell area leaves about 558,500 to 568,000 um2, the span of the 454-row
grid.
