.. ============================================================================
.. r34_480_measure.rst  Frozen RTL with 512-deep banks on a first floorplan
.. ============================================================================

=======================================================
r34: single-cycle bank reads of 512-deep banks, timed
=======================================================

The 480-user derivative was measured before its RTL changed. The frozen RTL was copied with its two SRAM wrappers
rewritten to take the 512-deep macros under the same module names and ports, the address MSB tied low (make
ulsc_480-measure writes the copy under build/ulsc_480_measure/src). It was synthesized with the production
constraints, so every read stays a single-cycle path, and laid out on a first floorplan of the derivative through
clock-tree synthesis and global routing with the flow's repair. The core is 2,391.84 x 1,708.56 um (1.4:1), with five
macro rows of the base's order, channels S1 and S2 of 200 um, and the log bank in the south-east corner under channel
S3, which takes the 140.4 um left between row R5 and the log bank. The west column is 762.88 um wide.

The layout was timed at the slow corner with 5% derates, 0.25 ns of setup uncertainty, propagated clocks and scan_en and
test_mode held at 0, as sign-off times the functional mode, on parasitics of a fresh global route. Every setup
endpoint within 1.5 ns of failing was sorted into the speed grade's path classes, and each bank's worst read path was
broken into its terms. The settings on make's command line restore the first floorplan's outline and placement over
the derivative's later settings (run r35).

.. code-block:: text

   make ulsc_480-measure-classes ulsc_480-measure-reads THREADS=8 CORE_WIDTH=2391.84 CORE_HEIGHT=1708.56 \
       PLACE_DENSITY=0.60 COLUMN_LANE=0
   path_classes: 1651 endpoints within the slack bound written to build/ulsc_480_measure/classes/grouted.txt
   wns max -0.20
   tns max -21.97

1. Classes
==========

The table gives the failing endpoints and the worst slack of each class.

================================= ========= ======== ===========
Path class                        Failing   Listed   Worst (ns)
================================= ========= ======== ===========
reset and scan-enable trees       0         0        -
clock-gate enables                0         0        -
SRAM read                         315       1128     -0.204
SRAM setup                        1         71       -0.036
AXI4-Lite and OAM                 0         0        -
command FIFO and ports            0         18       +1.116
squarers and power sum            0         36       +0.697
broadcast and lane update         0         153      +0.318
peak compare tree                 2         181      -0.063
noise floor and threshold         0         17       +0.448
above-threshold and earliest lane 0         12       +0.688
interpolation and SIR products    0         28       +0.819
loop decision and state write     0         7        +1.396
all                               318       1651     -0.204
================================= ========= ======== ===========

Nearly all failing endpoints are bank reads. The table splits them by bank kind.

============= ========= ======== ===========
Bank          Failing   Listed   Worst (ns)
============= ========= ======== ===========
configuration 96        96       -0.204
state         104       104      -0.131
profile 0-7   84        896      -0.085
log           31        32       -0.040
============= ========= ======== ===========

2. Read paths by bank kind
==========================

The terms of the worst read path of each kind come from the timer's full report (build/ulsc_480_measure/classes/
bank_reads.txt). Each term is given as it adds to the slack.

=========================================== ============ ============= ======== ========
Term (ns)                                   profile 2    configuration state    log
=========================================== ============ ============= ======== ========
period                                      7.518        7.518         7.518    7.518
setup uncertainty                           -0.250       -0.250        -0.250   -0.250
bank clock after the read register's clock  -0.345       -0.359        -0.252   -0.122
access, derated, at the DOUT load           -6.775       -6.786        -6.783   -6.724
DOUT load (pF)                              0.008        0.012         0.011    0.005
DOUT wire and cells to the register         0.000        -0.131        -0.177   -0.166
register setup                              -0.324       -0.308        -0.307   -0.312
clock reconvergence pessimism               +0.092       +0.113        +0.121   +0.016
slack                                       -0.085       -0.204        -0.131   -0.040
=========================================== ============ ============= ======== ========

The access at the layout's loads is 6.72 to 6.80 ns with the derate, against 5.477 ns for a 256-deep profile bank of
the base (run r25), and it leaves 0.72 to 0.79 ns of the period for everything else. The register's setup at a scan flop
takes 0.31 to 0.33 ns of that, and the setup uncertainty 0.25 ns. The profile banks' read registers stand at their DOUT
pins, so their wire term is nil, but the configuration and state banks' data pass two gates of the loop's multiplexer
and the log bank's run to the OAM unit's register. Every bank clock arrives 0.12 to 0.36 ns after its read registers'
clocks, since the clock plan holds each bank clock pin at the registers' mean arrival while the read registers hang on
earlier branches. A single-cycle read therefore holds no margin at any bank and fails at all four kinds, and the
two-cycle read of the plan is needed. Pulling the bank clocks forward would spend the 0.6 ns skew limit, on a tree whose
insertion already spreads over 0.652 ns (below).

The worst input path into a bank is the profile bank 1's write data (A_DIN[43], -0.036 ns). Every bank's worst input
setup slack lies between -0.036 ns and +3.181 ns.

3. Size
=======

The table gives the cell counts and areas.

==================================== ============ ==================
Figure                               Value        Report
==================================== ============ ==================
cells after synthesis                29,212       logs/synth.log
cell area after synthesis            437,800 um2  (2,018,544 less 1,580,744 of macros)
instances after placement            37,252       reports/placed.txt
cell area after placement            561,218 um2  reports/placed.txt
cells after global routing           40,301       reports/global_route.txt
cell area after global routing       619,743 um2  reports/global_route.txt
hold cells                           1,373, 2.43% reports/global_route.txt
==================================== ============ ==================

The synthesized cell count is that of the base (29,406) within 1%, since only the wrappers changed. With the placed
cell area the core would be (1,580,744 + 561,218) / 0.52 = 4,119,158 um2, 0.8% over this floorplan's 4,086,602 um2.

The flow's own figures at global routing were -0.172 ns of setup slack and +0.100 ns of hold slack at the fast corner,
with no pin over the transition, load or fanout limit. Global routing left an overflow of 108 tracks, 107 of them on Metal2 within the share kept for pin access and 1 on Metal3. The clock tree reached its 3,902 sinks in 1.770 to 2.422 ns
(spread 0.652 ns) and the bank clock pins in 1.827 to 2.141 ns.

Not measured here: the shift mode, hold at the fast corner beyond the flow's figure, the derivative's own RTL (read
registers at E4, the 9-bit user address and the range check), and detailed routing.
