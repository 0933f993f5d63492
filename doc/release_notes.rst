.. ============================================================================
.. release_notes.rst  Releases of the ULSC, their results and status
.. ============================================================================

=====================================================
ULSC uplink synchronization controller: release notes
=====================================================

1. Revisions
============

The ULSC is built in seven revisions. The RTL of ``ulsc``, ``ulsc_prod``, ``ulsc_compact`` and ``ulsc_150`` is frozen
at commit 2681a42, and the metal, low-power and 480-user revisions are patches on it in eco/, which make applies to a
copy under build/. The table gives each revision with its purpose, its source, the make target that builds it and the
release that brought it.

============== =================================================== ======================== ============== ============
Revision       Purpose                                             Source                   Target         Release
============== =================================================== ======================== ============== ============
ulsc           base, 240 users at 133 MHz                          frozen RTL               make layout    1.0
ulsc_prod      production constraints, an ECO of the routed base   frozen RTL               make prod      1.0
ulsc_prod_m1   metal-only change of the production layout on the   eco/ulsc_prod_m1.patch   make metal     1.1
               base's spare cells
ulsc_compact   production function on a die a fifth smaller, for   frozen RTL               make compact   1.2
               a cost-down variant of the chip
ulsc_150       production function at 150 MHz on the base's die    frozen RTL               make speed     1.3
               and pins
ulsc_lp        production function at 133 MHz on the base's die    eco/ulsc_lp.patch        make lp        1.4
               and pins within 16.0 mW on the workload and 3.0 mW
               idle
ulsc_480       production function for twelve carrier-sectors      eco/ulsc_480.patch,      make ulsc_480  not released
               with every bank 512 entries deep, on an outline of  eco/ulsc_480/
               its own
============== =================================================== ======================== ============== ============

The frozen RTL of commit 2681a42 carries the AXI4-Lite reset repair (interface, section 3.1, and specification,
section 2.2), which every revision takes, so the layouts that make builds differ from the released ones, pins
included. They passed sign-off in runs r42 to r48, whose figures the README gives, and no release holds them yet.
Sections 2 and 3 give release 1.4's. The derivative's routing ECO, ``flow/ulsc_480/reroute.tcl``, served the layout of
commit 835844f and stays outside the build, since the present layout needs none.

2. Results of release 1.4
=========================

2.1 Targets
-----------

The six released revisions are held to the targets of the specification that the table gives. The compact
revision's outline targets are its own (1.4:1 at 65% starting utilization, a die of 2,384,000 to 2,394,000 um2), and
the speed grade's clock is 6.666 ns (150 MHz). Both have used the production rules from their first layouts. The
low-power revision's power goal is sign-off's power on the workload at the typical corner, and its idle figure is the
project's own check of specification section 13.9.

======================= ==============================================================================================
Target                  Specification
======================= ==============================================================================================
core clock, setup       7.518 ns with 0.25 ns of uncertainty
hold                    40 ps of uncertainty in the base, 60 ps in the other revisions
max transition          1.2 ns in the base, 0.8 ns in the other revisions, 0.5 ns on clock nets
insertion delay, skew   at most 3.0 ns and 0.6 ns
ECO changes             production at most 4% of instances, metal none to cells
frozen layout           production keeps the clock tree, macros, pins and flops, metal keeps every cell and fill
equivalence             production, compact and speed grade with the frozen RTL, metal and low-power with their
                        patched RTL
hold buffers            within 8% of cell area
command latency         at most 18 cycles
throughput              1 beat per cycle
outline                 1.4:1 at 52% starting utilization
instances               about 32,000 planned, corrected to 34,500 of function
spare cells             groups of 17 within 200 um of every logic cell
static IR drop          within 3% per rail
power                   low-power revision at most 16.0 mW on the workload and 3.0 mW idle
DRC, LVS                clean
pin sides, layers       estimates west, commands east, AXI and scan south, Metal1 to Metal5
======================= ==============================================================================================

2.2 Timing
----------

Timing figures are sign-off's, at the slow corner with maximum RC and 5% derates for setup, and at the fast corner with
minimum RC for hold. Each revision's figures come from one whole sign-off run that gave SIGNOFF PASS and wrote its rows
of runs/signoff.csv, as the table gives. Insertion delay and skew are the project's own clock-tree check.

============== ===== ============ ============ ================== ==================================================
Revision       Run   Setup slack  Hold slack   Worst transition   Insertion delay, skew
============== ===== ============ ============ ================== ==================================================
ulsc           r13   +0.260 ns    +0.050 ns    no pin over        2.245 ns, 0.490 ns
ulsc_prod      r14   +0.279 ns    +0.030 ns    0.743 ns           2.246 ns, 0.490 ns
ulsc_prod_m1   r15   +0.279 ns    +0.030 ns    0.743 ns           2.246 ns, 0.490 ns
ulsc_compact   r22   +0.148 ns    +0.022 ns    0.718 ns           1.973 ns, 0.277 ns
ulsc_150       r26   +0.137 ns    +0.114 ns    0.637 ns           2.170 ns, 0.419 ns, banks at most 0.012 ns after
                     at 6.666 ns                                  their earliest read register
ulsc_lp        r31   +0.295 ns    +0.124 ns    0.626 ns           1.952 to 2.402 ns, 0.450 ns
============== ===== ============ ============ ================== ==================================================

The SRAMs' fast view is the kit's characterization at 1.32 V and -55 C, while the cells' is at -40 C. Read data
therefore come out of the macros early, which makes the hold checks on them pessimistic. The hold requirements at the
macro inputs rest on the -55 C view with no -40 C figure to compare (specification, section 6.2).

2.3 Layout
----------

The layout figures of the same runs are given in the table. Every revision has 0 DRC markers and passes LVS.

============== ===== ===================================== ======================================= ======= =======
Revision       Run   Instances                             Spare cells                             Hold    IR drop
                                                                                                   buffers
============== ===== ===================================== ======================================= ======= =======
ulsc           r13   34,467 placed, 37,911 routed, and     58 groups, 2.1% of cell area, farthest  2.07%   0.091%
                     986 spare cells                       192.0 um
ulsc_prod      r14   38,976 routed with spares             as the base                             2.06%   0.091%
ulsc_prod_m1   r15   38,976 routed with spares             7 cells taken from 2 groups             2.06%   0.091%
ulsc_compact   r22   40,938 routed with 714 spare cells    42 groups, 1.4% of cell area, farthest  3.71%   0.078%
                                                           187.3 um
ulsc_150       r26   41,852 routed with 986 spare cells    58 groups as the base, farthest         3.98%   0.108%
                                                           192.0 um
ulsc_lp        r31   42,226 routed with 986 spare cells    58 groups as the base, two on axil_clk  3.77%   0.091%
============== ===== ===================================== ======================================= ======= =======

The outline, pins and changes of each revision are given in the next table. Every revision keeps all 328 ports on
their edges.

============== ========================================= ========================= ==================================
Revision       Outline                                   Pins                      Changes to the layout
============== ========================================= ========================= ==================================
ulsc           core 2,016.48 x 1,440.18 um,              base positions            new layout
               die 2,979,319 um2
ulsc_prod      unchanged                                 unchanged                 144 of 38,897 instances (0.37%),
                                                                                   frozen layout unchanged by
                                                                                   sign-off's frozen check and the
                                                                                   project's own
ulsc_prod_m1   unchanged                                 unchanged                 0 cells, 18 nets rewired, base
                                                                                   layers unchanged by sign-off's
                                                                                   frozen check
ulsc_compact   1.4:1 at 65%, core 1,804.32 x 1,288.98    new positions             new layout, whose ECO stage
               um, die 2,393,097 um2                                               repairs its own routed database
                                                                                   (run r21)
ulsc_150       the base's die                            the base's positions,     new layout
                                                         held by the pin-order
                                                         check
ulsc_lp        the base's die                            the base's positions,     new layout
                                                         held by the pin-order
                                                         check
============== ========================================= ========================= ==================================

2.4 Function, equivalence and power
-----------------------------------

The bench figures are sign-off's (``command_latency_cycles`` and ``beats_per_cycle``), and power is sign-off's on the
workload at the typical corner, as the table gives. The production revision runs the base's RTL.

============== ===== ========== =========== ================================================ ===========================
Revision       Run   Latency    Throughput  Equivalence                                      Power, workload
============== ===== ========== =========== ================================================ ===========================
ulsc           r13   16 cycles  1.0         sign-off's equiv and rtl                         21.4 mW
ulsc_prod      r14   16 cycles  1.0         sign-off's equiv and rtl, equivalence tool proof 21.4 mW
ulsc_prod_m1   r15   16 cycles  1.0         sign-off's equiv and rtl, equivalence tool proof 21.4 mW
ulsc_compact   r22   16 cycles  1.0         sign-off's equiv and rtl, equivalence tool proof 21.4 mW
ulsc_150       r26   16 cycles  1.0         sign-off's equiv and rtl, equivalence tool proof 24.6 mW at 150 MHz
ulsc_lp        r31   16 cycles  1.0         sign-off's equiv and rtl, equivalence tool proof 12.087 mW, idle 2.852 mW
                                            against the patched RTL                          (own check)
============== ===== ========== =========== ================================================ ===========================

The production revision takes 21.434 mW on the workload (run r29) and 11.959 mW idle (run r32).

3. Status of release 1.4
========================

3.1 Closed
----------

Release 1.4 is commit 6be9881 (tag ``v1.4``). The six released revisions pass the whole sign-off with SIGNOFF PASS
(runs r13, r14, r15, r22, r26 and r31). ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit 6be9881
passed all 87 steps in 73 min, with SIGNOFF PASS under the release bars for each of the six revisions and the five
earlier routed DEFs equal to those of a clean build of release 1.3 by content hash (run r33). That run reproduced
the figures of section 2. The same command on a clean clone of release 1.3 (commit 237b1f3) passed all 69 steps (run
r28).

The low-power revision passed on the locked limits (run r31) with 12.087 mW on the workload against 16.0 mW, setup
+0.295 ns, hold +0.124 ns at 60 ps, worst transition 0.626 ns and 0.091% IR drop. Its idle power is 2.852 mW against
3.0 mW by the project's own check. Its routed netlist is proved equal to its patched RTL, and its eight scan chains
shift with every gate's registers. Its hold buffers, clock tree, outline, floorplan with 58 spare groups and pin order
against the base's tables pass the project's own checks, and its views pass the views check. The bind file's
assertions hold in all ten bench runs, and each of its four bad patches stops on its assertion.

3.2 Open
--------

Nothing stands in a pending list. The following weaknesses are known and left as they are.

* The idle figure keeps 0.148 mW of the 3.0 mW bar. 0.324 mW of it is the 58 spare registers, which specification
  section 7.4 keeps on the free clock so that a metal-only change can use them.
* Mutant 109 (rtl/ulsc_axil.sv, the abort condition of a core request) survives in every revision. It differs from the
  design only when test_mode changes during a core reset warning, which the specification rules out.
* Mutant draws with seeds other than the project's leave three more control survivors on the low-power RTL, one in a
  patched block and equivalent (design review M12). The bench is locked, so no better test was added.
* The low-power revision's reference clock arrival is 0.200 ns later than the production revision's at the slow corner
  (integration notes, section 13.3).
* In sign-off's power the profile banks fall with the write pin's static probability while their accesses cost the
  same, so the power by cause is about 2.5 mW above sign-off's figure (design review M5).
* The speed grade's worst path is the write data of profile bank 0 at +0.137 ns, below the flow's own routed margin of
  0.15 ns (design review H1). Its per-bank lag bound of 0.05 ns must be derived again for a new layout (specification,
  section 12.3).
* In the compact layout the corridor between the banks is full, so a later metal-only change has no free track along
  it (specification, section 11.6, and design review K1). The compact's setup slack is +0.148 ns and its hold slack
  +0.022 ns (run r22).
* The base's clock tree is deeper than the plan's six levels and within its limits (run r13).
* Part of slice 6 lies in channel S3 in both floorplans (specification, sections 7.2 and 11.4).

3.3 Unchecked
-------------

The following were not checked.

* The released bench on the metal netlist compares nothing after its 20th error, so 30 differing commands and 33 reads
  of workload and random are compared only by the patched bench (run r16).
* The scan test patterns of the metal revision are not generated here (specification, section 10.3).
* The layouts of the compact's first floorplans (runs r18 and r19) and of the low-power layouts A0 to A6 (run r30) were
  not kept. Their records give the figures read from the reports at the time.
* Power is taken at the typical corner only, without glitches, on the workload and, for the low-power and production
  revisions, on the idle bench.
* At-speed capture with test_mode high is timed in no mode.

4. Hand-off views
=================

The hand-off is built by make under build/, and none of it is committed. The table gives each view of the six
released revisions, where NAME is the revision and DIR its build folder (flow, prod, metal, compact, speed or lp).

=================================== ========================== ========================================================
View                                Path                       Made by
=================================== ========================== ========================================================
routed database                     build/DIR/final/NAME.odb   ``make layout``, ``make prod``, ``make metal``,
                                                               ``make compact``, ``make speed``, ``make lp``
merged GDS                          build/DIR/final/NAME.gds   the same
LEF, Liberty per corner, netlists,  build/views/NAME/          ``make views``
SPEF, chip SDC
pin orders and port budgets         integration notes          ``make pin-orders``, ``make port-budgets``
masks changed, metal revision       build/metal/masks/         ``make metal-masks``
                                    masks.txt
=================================== ========================== ========================================================

The pin orders and port budgets stand in the integration notes, sections 5 to 7 for the base and production
revisions, section 10 for the metal revision (the same pins), section 11 for the compact revision, section 12 for the
speed grade and section 13 for the low-power revision. The speed grade and the low-power revision keep the base's pins.

``make views-check`` holds the LEF's pins to the routed ports, the Liberty pins to the netlist's ports, and each
corner's model timing at the port groups to the block's own timing on its SPEF within 15 ps, for each of the six
revisions.

The views' GDS is a copy and is not compared. The chip SDC is written by the timer and is not compared, and the
models' clock-tree, pulse-width and period arcs are not compared. The typical corner and shift mode are not in the
neighbours' budgets. Crosstalk is judged by no check.

5. 480-user derivative
======================

5.1 Design
----------

``ulsc_480`` is the production function for 480 users (12 cells x 5 slots x 8 users) with every bank 512 entries deep,
at 133 MHz with the production rules from its first layout, on an outline of its own at 1.4:1 and 52% starting
utilization (specification, section 14, and interface specification, section 8). Its sources are the frozen sources
with one patch, eco/ulsc_480.patch, and its 512-deep SRAM wrappers and bind file in eco/ulsc_480/. It is not released
and not signed off. The layout figures below come from commit 96f31c3 (runs r34 and r35), whose patch is the one now
committed, and the function figures from commit 1a615d2.

5.2 Closed
----------

The first measurement of the frozen RTL with 512-deep banks failed every bank kind's single-cycle read by 0.040 to
0.204 ns (run r34). Every bank read is therefore a two-cycle path, held by the SDC exception and by the bind file's
assertions. Each assertion was seen to fail on its bad patches (seven), and the assertions are proved on the whole
design.

The derivative's twelve bench runs pass on its RTL with a latency of 16 cycles and 1.0 beat per cycle, and coverage
(lines and branches 100%) and mutants pass. The runs also pass on the synthesized and final netlists of the trial
layout T5 (sign-off's gate-level check, 24 items). The model's 96 tests pass, the committed cases equal a fresh
generation, and the four-state reset run passes.

The trial layout T5 (run r35) gave the figures in the table. Sign-off's early run and the floorplan and outline checks
with their bad cases pass on it.

======================================================= ============================ ==============================
Figure                                                  Bar                          T5
======================================================= ============================ ==============================
setup after global placement, slow corner               -0.376 ns                    +0.652 ns
global-routing overflow                                 none                         none
insertion delay, skew on sign-off's extraction          3.0 ns, 0.6 ns               1.776 to 2.085 ns, 0.309 ns
setup, routed, sign-off's timing subset                 0 ns                         +0.436 ns
hold, routed, sign-off's timing subset                  0 ns at 60 ps                +0.015 ns
worst transition, routed, sign-off's timing subset      0.8 ns                       0.775 ns
======================================================= ============================ ==============================

The RTL freeze is declared in specification section 14.12, with the outline derived from T5's placed cell area
(563,400 um2): core 2,402.40 x 1,716.12 um, die 2,422.56 x 1,738.80 um (4,212,347 um2). The die goal of 4,204,000 to
4,221,000 um2 stands in the locked limits. The six released DEFs are unchanged (signoff/released_v1.4.sha256).

5.3 Open
--------

* No whole sign-off has been run.
* The hold margin of the routed T5 is thin (+0.015 ns), so the closure must widen it.
* A mutant of the derivative's OAM logic that repeats an OAM access in the cycle after the access ends writes the same
  word or reads it again and changes no output. The bind file's one-access assertion stops it, but sign-off's mutant
  runs are built without assertions. It survived the project's seed until that assertion's connections redrew the
  seed, and it is now covered only by its bad patch and the bind file (design review, section 7).
* Sign-off simulates the derivative's macros with a model of their own whose read data are wrong until the edge after
  the read (eco/ulsc_480/sram_two_cycle.v), so that a read register loading early fails the bench.
* Mutant 106 is the released survivor 109.
* A scan pattern must treat a read register's capture from a bank as unknown (specification, section 14.3).

6. Build and checks
===================

The project needs the installed ``signoff`` command, which is its sign-off, and the team's synthesis, layout,
simulation and equivalence tools, whose versions and roles stand in tools/README.rst. Open tools do the rest:
OpenROAD, Verilator, Yosys and KLayout (the GDS merge and the pictures). ``scripts/install.sh`` installs what is
missing from the package registries and fails on a missing tool. build/ may be a link to a cache folder, and every
result is rebuilt by make.

6.1 Continuous integration
--------------------------

The test command is ``make ci``, which ``.ci/run`` calls. It ends with a line ``ci: N passed, N failed`` and runs the
following groups.

* Base: the model tests, a check that the committed cases equal a fresh generation, sign-off's function checks (lock,
  design, bench, coverage, mutants), the four-state X check, the bench at span 32, the flow through placement, the
  equivalence of the placed netlist with the RTL, sign-off's early run on the placed layout, and the floorplan and
  spare checks with their bad cases.
* Metal revision: its model tests and patched bench.
* Compact revision: its placement, its early run and its floorplan and outline checks with their bad cases.
* Speed grade: its function checks at 6.666 ns, placement, early run, floorplan and outline checks and the path-class
  script's bad case.
* Low-power revision: its function checks on its patched RTL with the bind file, model tests, four-state X check, the
  bind file's bad cases, the power census's bad case, placement, early run, and floorplan and outline checks.
* 480-user derivative: its function checks on its patched RTL, model tests, the check that its committed cases equal
  a fresh generation, four-state X check, the bind file's bad cases, proof and refused proof, placement, early run,
  and floorplan and outline checks with their bad cases.
* Patches: every patch in eco/ is applied to a clean copy with no fuzz and no offset.

6.2 Further make targets
------------------------

The main targets are listed in the README. The table gives the others.

======================================================== ===============================================================
Command                                                  What it does
======================================================== ===============================================================
``make speed-classes``                                   the failing endpoints of a globally routed layout at 6.666 ns
                                                         by path class
``make lp-function``                                     sign-off's lock, design, bench, coverage and mutants on the
                                                         low-power RTL with its bind file
``make ulsc_480-measure-classes ulsc_480-measure-reads`` the first measurement, the frozen RTL with 512-deep banks by
                                                         path class and bank read
``make ulsc_480-bind-bad``, ``make ulsc_480-bind-proof`` the derivative's two-cycle read assertions on their bad
                                                         patches, and their proof
``make ulsc_480-patch U480_TREE=DIR``                    writes eco/ulsc_480.patch from a working copy of rtl/, model/
                                                         and tb/
``make idle-power-lp``, ``make idle-power-prod``         the idle power of the routed low-power and production revisions
``make power-census``                                    a signed-off revision's power by group, unit, register, gate,
                                                         tree cell, bank and phase
``make stage-power``, ``make stage-idle-power``          workload and idle power of a placed or clock-tree database
``make cases``                                           regenerates tests/cases from the model
``make span-sweep``                                      places spans 24, 28 and 32 side by side
======================================================== ===============================================================

6.3 Repository
--------------

The folders of the repository hold what the table gives.

============== ========================================================================================================
Folder         Contents
============== ========================================================================================================
rtl/           SystemVerilog, one module per file
tb/            the self-checking top-level bench
model/         the reference model, its tests and the case generator
tests/cases/   generated bench cases (the 480-user derivative's under tests/cases/ulsc_480/) and the bad cases of the
               project's own checks
constraints/   one SDC per mode for each revision
flow/          layout scripts, one per stage, their settings, and the views
eco/           the production ECO, the metal revision's patch and ECO, the low-power revision's patch and bind file,
               the 480-user derivative's patch, wrappers, bind file and design description, and their settings
tools/         everything that names the team's tools
scripts/       CI and checks around the flow
signoff/       sign-off configuration of each revision, the locked limits and the routed DEFs' hashes
designs/       the speed grade's design description for sign-off (clocks at 6.666 ns)
doc/           specification, interface, integration with pin orders and budgets, design review, release notes
runs/          the table of runs and their records
============== ========================================================================================================

7. Release 1.5
==============

Release 1.5 is commit 835844f (tag ``v1.5``). It adds the 480-user derivative ``ulsc_480``, SIGNOFF OPEN on the
density rule TM2.c alone, and leaves the six released revisions as they were: ``make signoff
SIGNOFF_FLAGS=--release`` on a clean clone of that commit passed all 113 steps, with SIGNOFF PASS under the release
bars for the six and their routed DEFs equal to release 1.4's (run r41). The changes since release 1.4 (commit
6be9881) are listed below.

7.1 Closure of ulsc_480
-----------------------

The derivative was laid out from trial T5's plan on its fixed outline (run r37). A routed hold floor of 30 ps and a
core-net transition target of 0.72 ns started a second repair round, which took hold at the fast corner from +0.015 to
+0.121 ns and the worst core net from 0.775 to 0.571 ns, for 1,215 hold buffers and a share of 3.80% against 8%. A
routing ECO stage routed one net afresh for a Metal1 spacing error that only sign-off's rule check saw. That layout
passed every check but the kit's density rules, which the derivative alone runs. Bits 23 to 17 of the command word
are listed as constant outputs, zero by definition.

The layout of run r40 meets the density rules but TM2.c (section 7.8). It keeps the hold floor, the transition target
and the routing ECO: setup +0.513 ns, hold +0.121 ns, worst core net 0.567 ns, hold share 3.75%, 21.615 mW. Its whole
sign-off run found only filler spacing errors, since removed in the GDS, and TM2.c, which stays open as a tool item:
TopMetal2 belongs to the chip, so no block can cover 25% of its die with it. The derivative is therefore SIGNOFF OPEN,
not signed off.

7.2 Equivalence counts in every record
--------------------------------------

The equivalence job prints the compare points proven, undecided and unproven from the tool's report and fails on any
point left undecided even when the tool passes. ``make equivalence-table`` gathers the seven revisions' counts from the
same run (run r39: 3,261 for the base and the revisions that share its RTL, 3,327 for ``ulsc_lp`` and 3,315 for
``ulsc_480``, none undecided). A pass shows every port and macro pin equal; registers are compared freely.

7.3 Interface correction of CMD_DROPS's edge
--------------------------------------------

The interface, section 4.2, now gives CMD_DROPS at E15, as section 7 did and as the RTL and a simulation showed, and
the window counters and COMMANDS one edge later than it said before. This holds for all seven revisions. The RTL is
unchanged.

7.4 Scan capture mask of the derivative
---------------------------------------

The derivative's two-cycle bank reads make 1,128 read registers unknown in a scan capture cycle. Specification section
14.13 and integration section 14.6 list them by pattern, and ``make ulsc_480-capture-mask`` finds them in the routed
netlist with its bad case.

7.5 Build steps safe to run at once
-----------------------------------

Two makes can work in one build folder at once, as CI's side-by-side steps and ``make signoff`` do. Each content stamp
is written to a temporary file of its own and renamed into place. The patched sources folders, synthesis and every
layout stage run under a lock in build/locks/ (scripts/build_lock.sh), so that a second make waits and then finds the
target current. ``make build-race-check`` starts two makes together three times on an empty build folder, each making
the sources of the metal, low-power and 480-user revisions with their stamps, and passes when both exit 0 and the
folder equals that of one make alone. It took 14 to 19 s in run r36. Its bad case, ``make build-race-check-bad``, puts
back the stamp rule with one fixed temporary name and a sources rule without the lock, and in ten invocations of each
(run r36) both failed within two tries.

The following weaknesses remain. The lock on synthesis and the layout stages was exercised only on a stand-in stage of
two seconds in run r36. Commands that only read a sources folder take no lock, so an input edited while two makes run
can still give them different views of it. A waiting make that is interrupted can make delete the target that the
other make built, and the next make then rebuilds it.

7.6 Views, pin orders and port budgets of the derivative
--------------------------------------------------------

``make views`` writes the derivative's views with its 512-deep banks' views at every corner, one corner a session, and
``make views-check`` covers them. Its pin orders and port budgets (doc/pin_order_480_*.rst, doc/port_budget_480_*.rst)
come from the layout and SPEF of run r40 and are held to a fresh generation, each with a bad case. The views' netlists
leave out the derivative's decap cells, as its routed netlist does.

7.7 Comparison of ulsc_prod and ulsc_480
----------------------------------------

Run r38 compares the production revision with the derivative by area, cells, wires, timing by class, tree, hold share,
IR drop and power. The derivative takes 41% more die for 61% more bank area and 2.4% more cell area, and uses 21.497
mW on its workload against 21.434 mW. The comparison was made on r37's layout; run r40 gives what its decap cells
and filler changed (0.118 mW more, setup 0.109 ns less).

7.8 Fill and density of the derivative
--------------------------------------

The derivative's rows take decap cells in place of plain fill cells, ahead of the detailed router, and
``flow/fill.py`` draws Activ, Metal1 to Metal5 and TopMetal1 filler into its GDS, which ``make ulsc_480`` hands
off (specification, section 14.14; run r40). Activ rose from 31.30% to 38.49% of the die, Metal1 to Metal5 from 17.5
to 25.9% to 40.2 to 50.4%, TopMetal1 from 5.56% to 41.19%, and every window rule passes. TopMetal2 is left to the
chip, and ``make ulsc_480-chip-layers-check`` shows that the GDS draws nothing on it or on TopVia2 in place of the
rule TM2.c, with a bad case. The filler is not in the database, so timing, extraction and the views leave out its
coupling.

8. Release 1.4
==============

Release 1.4 is commit 6be9881 (tag ``v1.4``). It adds the low-power revision ``ulsc_lp`` and leaves the five
released revisions as they were. The changes since release 1.3 (commit 237b1f3) are listed below.

* ``ulsc_lp`` is the production function on the base's die and pins at 133 MHz with the production rules, for a
  variant of the baseband chip that allots the block 16.0 mW on its sustained workload and budgets its idle power. Its
  RTL is the frozen RTL with one patch, eco/ulsc_lp.patch, which ``make lp-sources`` applies with no fuzz to a copy
  under build/lp/src. The patch adds 22 clock gates with ``scan_en`` as test enable over 1,049 registers, loads the E4
  terms and SIR products once a window and the input registers on ``s_est_tvalid``, and qualifies each profile bank's
  write pin by its select (specification, section 13). Ports, register map, IDENT (0x01), latency and throughput are
  unchanged.
* The production revision was measured first, at 21.434 mW on the workload by group, unit, register, gate, tree cell
  and bank (``make power-census``, run r29), and 11.959 mW idle (``make idle-power-prod``).
* A bind file, eco/ulsc_lp_bind.sv, checks in all ten bench runs that no narrowed register is read in a cycle when it
  did not load, and that each profile bank's write pin equals the frozen line whenever the bank is enabled. ``make
  lp-bind-bad`` shows four broken patches, each stopped by its assertion.
* ``make lp`` lays the patched RTL out with the base's stages and a clock plan for power (flow/lp/settings.mk). Gates
  stand beside their taps, gated trees are sized to their loads, no buf_16 is used below the trunk, and balancing
  chains are made of delay cells. Eight layouts were judged at clock-tree synthesis (run r30), and the free-running
  clock fell from 4.60 mW to 1.85 mW.
* The project's own idle check (``make idle-power-lp``, tb/ulsc_idle_tb.sv, tools/idle_power.py) and stage power at
  placement and clock-tree synthesis (``make stage-power``, ``make stage-idle-power``) were added.
* The spare step counts a register on ``axil_clk`` through its gate, which changes no released layout. The routed DEFs
  of the five released revisions built on main equal those of a clean build of release 1.3 by content hash (``make
  released-defs-check``, signoff/released_v1.3.sha256).

9. Release 1.3
==============

Release 1.3 is commit 237b1f3 (tag ``v1.3``). It adds the 150 MHz speed grade ``ulsc_150`` and leaves the four
released revisions as they were. The changes since release 1.2 (tag ``v1.2``, commit 719f027) are listed below.

* ``make speed`` synthesizes the frozen RTL at 6.666 ns and lays it out on the base's die with the base's pin
  positions, into build/speed/, with the base's make rules and scripts and the settings of flow/speed/settings.mk
  over the base's (specification, section 12). No RTL changed, so the schedule, the latency of 16 cycles and the drop
  rule are those of the production revision.
* The base's layout was measured first. Timed at 6.666 ns it missed by at most 0.362 ns, on an SRAM read whose bank
  clock trailed its read register (run r25). The speed grade clocks each bank no later than its earliest read
  register, and its setup repair holds the scan controls at 0 as sign-off does. It passed sign-off on its first layout
  (run r26) and is compared with the production revision in run r27.
* The stall case has windows whose ``m_cmd_tready`` stall ends exactly at E13 and at E14 of a window that finds the
  FIFO full, which every revision passes. The metal revision's patch was rebased onto it with its RTL hunks unchanged,
  and every patch in eco/ must apply with no fuzz and no offset (``make patch-check``).
* The routed DEFs of the four released revisions built on main equal those of a clean build of release 1.2 by content
  hash (``make released-defs-check``, signoff/released_v1.2.sha256).
* The project's own clock-tree check reports each SRAM's clock against its earliest read register, and the integration
  notes give the speed grade's clocks, budgets and slack (integration notes, section 12).

10. Release 1.2
===============

Release 1.2 is the commit tagged ``v1.2`` (719f027). It adds the compact revision ``ulsc_compact`` and leaves the
three released revisions as they were. The changes since release 1.1 (tag ``v1.1``, commit e6597a7) are listed below.

* ``make compact`` lays out the base's netlist on a core of 1,804.32 x 1,288.98 um (1.4:1, 65% starting utilization),
  into build/compact/, from its own settings, floorplan, pin, grid, spare and clock-trunk scripts in flow/compact/ and
  the shared stages (specification, section 11). A 46 um corridor between the two banks of each row carries the clock
  trunk and the OAM and channel wires. The peak and first path stand in a west column 188.64 um wide, and the log bank
  sits in the south-east corner under channel S3. It was the third floorplan tried (runs r18 to r20).
* The flow's repair rounds on the routed wires diverged on this outline, so the compact's layout ends with an ECO
  stage on its routed database, the production ECO's repair rounds (run r21). It passed the whole sign-off with the
  production rules (run r22) and is compared with the base in run r23.
* The routed DEFs of ``ulsc``, ``ulsc_prod`` and ``ulsc_prod_m1`` built on main equal those of a clean build of v1.1
  by content hash (``make released-defs-check``, signoff/released_v1.1.sha256).
* CI places the compact and runs sign-off's early check and the floorplan and outline checks on it, each with a bad
  case. ``make signoff`` builds and signs off all four revisions.
* Specification section 7.2 now counts the tracks of the layers that cross a channel mouth, about 4.3 per um.
* The integration notes give the compact's outline, pin orders and port budgets (integration notes, section 11).

11. Release 1.1
===============

Release 1.1 is the commit tagged ``v1.1`` (e6597a7). It adds spare cells to the base and the metal revision
``ulsc_prod_m1``, and rebuilds the base and production revisions on the new base. The changes since release 1.0 (tag
``v1.0``, commit 8fcb352) are listed below.

* The base layers carry 58 spare groups of 17 cells (a scan register, a mux, inverters, NAND, NOR, AOI, OAI, XOR, a
  buffer, an antenna diode and ties), placed by the new flow step flow/spares.tcl (specification, section 7.4). The
  floorplan check holds their count, mix, spread, reach and tied pins.
* The base and production layouts were rebuilt on that base and signed off again (runs r13 and r14). Their figures
  against release 1.0 are in those records. The production change budget is 4% of the new base, 1,555 changes.
* ``ulsc_prod_m1`` changes the TPC of a window without a path (down when the state's LAST_NO_PATH is 1) and reads
  IDENT revision 0x02 (specification, sections 4.6 and 10). It is made by ``make metal`` in the metal and via layers
  only, on a spare register, mux, NAND2, two NOR2 and an inverter for the TPC rule and a spare NAND2 and a tie for
  IDENT (run r15). Its RTL, model, bench and cases are one patch, eco/ulsc_prod_m1.patch, applied to a copy under
  build/.
* The released bench fails on the metal netlist only at IDENT reads and where the two revisions' expected values
  differ (run r16).
