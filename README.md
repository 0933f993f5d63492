# ULSC uplink synchronization controller

The ULSC is the uplink synchronization controller of a TD-SCDMA baseband chip, in IHP SG13G2 at 133 MHz. It serves
six carrier-sectors of an eight-antenna array, 240 users in all. For every 32-beat window of channel estimates it
updates the user's power-delay profile, finds the first path to an eighth of a chip, and sends one command word with
the SS step and the TPC bit to the downlink burst builder, at most 18 core cycles after the window's last beat. The
block is one flat level, `ulsc`, with eleven SRAMs (eight profile banks, configuration, state and log) and an AXI4-Lite
port for OAM. It is built in six revisions: the base `ulsc`, the production revision `ulsc_prod` (an ECO of the routed
base for the production constraints), the metal revision `ulsc_prod_m1` (a metal-only change of the production
layout, made on the spare cells of the base), the compact revision `ulsc_compact` (the production function laid
out anew on a die a fifth smaller, for a cost-down variant of the baseband chip), and the speed grade `ulsc_150` (the
production function closed at 150 MHz on the base's die and pins, for a faster variant of the chip), and the low-power
revision `ulsc_lp` (the production function at 133 MHz on the base's die and pins within 16.0 mW on the workload and
3.0 mW idle, for a variant of the chip with a smaller power budget). A seventh revision, the 480-user derivative
`ulsc_480` (the production function for twelve carrier-sectors, with every bank 512 entries deep, on an outline of its
own), is in progress and not released: its RTL is frozen and its trial layout placed (section below).

![Routed layout of ulsc](doc/img/routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the requirements on the chip around the block are in
[doc/integration.rst](doc/integration.rst), and the review findings with their covers are in
[doc/design_review.rst](doc/design_review.rst). The placed layout with its spare cells is in
[doc/img/placed.png](doc/img/placed.png), the production layout in [doc/img/routed_prod.png](doc/img/routed_prod.png),
the compact layout in [doc/img/routed_compact.png](doc/img/routed_compact.png), the speed grade's in
[doc/img/routed_150.png](doc/img/routed_150.png), and the low-power revision's in
[doc/img/routed_lp.png](doc/img/routed_lp.png).

## Targets and results

The table gives each target of the specification against the figure measured in each revision of release 1.4, with
the run that measured it. Runs are listed in [runs/README.rst](runs/README.rst). Timing figures are sign-off's, at the
slow corner with maximum RC and 5% derates for setup, and at the fast corner with minimum RC for hold. The base figures
come from run r13, the production figures from run r14, the metal revision's from run r15, the compact revision's
from run r22, the speed grade's from run r26 and the low-power revision's from run r31, each a whole sign-off run that
gave SIGNOFF PASS and wrote its rows of runs/signoff.csv. The compact's outline targets are its own (1.4:1 at 65% starting utilization, a die of 2,384,000
to 2,394,000 um2), and the speed grade's clock is 6.666 ns (150 MHz), both with the production rules from their first
layouts. The low-power revision's power goal is sign-off's power on the workload at the typical corner; its idle
figure is the own check of specification section 13.9.

| Target | Specification | Base `ulsc` (r13) | Production `ulsc_prod` (r14) | Metal `ulsc_prod_m1` (r15) | Compact `ulsc_compact` (r22) | Speed grade `ulsc_150` (r26) | Low-power `ulsc_lp` (r31) |
|---|---|---|---|---|---|---|---|
| Core clock, setup | 7.518 ns, 0.25 ns uncertainty | slack +0.260 ns | slack +0.279 ns | slack +0.279 ns | slack +0.148 ns | 6.666 ns: slack +0.137 ns | slack +0.295 ns |
| Hold | 40 ps base, 60 ps the other revisions | slack +0.050 ns | slack +0.030 ns | slack +0.030 ns | slack +0.022 ns | slack +0.114 ns (60 ps) | slack +0.124 ns (60 ps) |
| Max transition | 1.2 ns base, 0.8 ns the other revisions, 0.5 ns clock | no pin over | no pin over (worst 0.743 ns) | no pin over (worst 0.743 ns) | no pin over (worst 0.718 ns) | no pin over (worst 0.637 ns) | no pin over (worst 0.626 ns) |
| Insertion delay, skew | at most 3.0 ns, 0.6 ns | 2.245 ns, 0.490 ns (own check) | 2.246 ns, 0.490 ns (own check) | 2.246 ns, 0.490 ns (own check) | 1.973 ns, 0.277 ns (own check) | 2.170 ns, 0.419 ns (own check), banks at most 0.012 ns after their earliest read register | 1.952 to 2.402 ns, 0.450 ns (own check) |
| ECO changes | production at most 4% of instances, metal none to cells | - | 144 of 38,897 (0.37%) | 0 cells, 18 nets rewired | - (new layout; its ECO stage repairs its own routed layout, run r21) | - (new layout) | - (new layout) |
| Frozen layout | production: clock tree, macros, pins, flops; metal: every cell and fill | - | unchanged (sign-off frozen check, own check) | unchanged (sign-off frozen check, base layers) | - | - (base pins, held by the pin-order check) | - (base pins, held by the pin-order check) |
| Equivalence | production, compact and speed grade with the frozen RTL, metal with the patched RTL | sign-off equiv and rtl | sign-off equiv and rtl, equivalence tool proof | sign-off equiv and rtl, equivalence tool proof | sign-off equiv and rtl, equivalence tool proof | sign-off equiv and rtl, equivalence tool proof | sign-off equiv and rtl, equivalence tool proof, against its patched RTL |
| Hold buffers | within 8% of cell area | 2.07% | 2.06% | 2.06% | 3.71% | 3.98% | 3.77% |
| Command latency | at most 18 cycles | 16 cycles (FIGURE command_latency_cycles) | same RTL | 16 cycles | 16 cycles | 16 cycles | 16 cycles |
| Throughput | 1 beat per cycle | 1.0 (FIGURE beats_per_cycle) | same RTL | 1.0 | 1.0 | 1.0 | 1.0 |
| Outline | 1.4:1 at 52% starting utilization | core 2,016.48 x 1,440.18 um, die 2,979,319 um2 | unchanged | unchanged | 1.4:1 at 65%: core 1,804.32 x 1,288.98 um, die 2,393,097 um2 | the base's die and pins | the base's die and pins |
| Instances | about 32,000 planned, corrected to 34,500 of function | 34,467 placed, 37,911 routed, and 986 spare cells | 38,976 routed with spares | 38,976 routed with spares | 40,938 routed with 714 spare cells | 41,852 routed with 986 spare cells | 42,226 routed with 986 spare cells |
| Spare cells | groups of 17 within 200 um of every logic cell | 58 groups, 2.1% of cell area, farthest 192.0 um | same | 7 cells taken from 2 groups | 42 groups, 1.4% of cell area, farthest 187.3 um | 58 groups, as the base, farthest 192.0 um | 58 groups, as the base, two on axil_clk |
| Static IR drop | within 3% per rail | 0.091% | 0.091% | 0.091% | 0.078% | 0.108% | 0.091% |
| Power, workload | low-power: at most 16.0 mW, idle at most 3.0 mW | 21.4 mW | 21.4 mW | 21.4 mW | 21.4 mW | 24.6 mW at 150 MHz | 12.087 mW (at most 16.0 mW); idle 2.852 mW (at most 3.0 mW, own check; `ulsc_prod` 11.959 mW) |
| DRC, LVS | clean | 0 markers, LVS pass | 0 markers, LVS pass | 0 markers, LVS pass | 0 markers, LVS pass | 0 markers, LVS pass | 0 markers, LVS pass |
| Pin sides, layers | estimates west, commands east, AXI and scan south; Metal1 to Metal5 | all 328 ports on their edge | unchanged | unchanged | all 328 ports on their edge, new positions | all 328 ports at the base's positions | all 328 ports at the base's positions |

The SRAMs' fast view is the kit's characterization at 1.32 V and -55 C, while the cells' is at -40 C. Read data
therefore come out of the macros early, which makes the hold checks on them pessimistic, but the hold requirements at
the macro inputs rest on the -55 C view with no -40 C figure to compare (specification, section 6.2).

## 480-user derivative, in progress

`ulsc_480` is the production function for 480 users (12 cells x 5 slots x 8 users) with every bank 512 entries deep,
at 133 MHz with the production rules from its first layout, on an outline of its own at 1.4:1 and 52% starting
utilization (specification, section 14; interface, section 8). Its sources are the frozen sources with one patch,
eco/ulsc_480.patch, and its 512-deep SRAM wrappers and bind file in eco/ulsc_480/. It is not released and not signed
off. The layout figures below come from commit 96f31c3 (runs r34 and r35), whose patch is the one committed now, and
the function figures from commit 1a615d2.

Closed: the first measurement of the frozen RTL with 512-deep banks failed every bank kind's single-cycle read by
0.040 to 0.204 ns (run r34), so every bank read is a two-cycle path, held by the SDC exception and by the bind file's
assertions, each seen to fail on its bad patches (seven) and proved on the whole design. The derivative's twelve bench
runs pass on its RTL with latency 16 and 1.0 beat per cycle, and coverage (lines and branches 100%) and mutants pass;
the runs also pass on the synthesized and final netlists of the trial layout (sign-off's gate-level check, 24 items);
the model's 96 tests pass and the committed cases equal a fresh generation; the four-state reset run passes. The trial
layout T5 (run r35) has +0.652 ns of setup after global placement at the slow corner against the bar of -0.376 ns, no
global-routing overflow, a tree of 1.776 to 2.085 ns with 0.309 ns of skew on sign-off's extraction, and sign-off's
early run, the floorplan and outline checks with their bad cases pass on it. The RTL freeze is declared in section
14.12 with the outline derived from T5's placed cell area (563,400 um2): core 2,402.40 x 1,716.12 um, die 2,422.56 x
1,738.80 um, 4,212,347 um2. The six released DEFs are unchanged (signoff/released_v1.4.sha256).

Open: no whole sign-off has been run. Sign-off's timing subset on the routed T5 passes with a thin hold margin
(+0.015 ns, setup +0.436 ns, worst transition 0.775 ns against 0.8 ns), so the closure must widen it. The die goal joins
the locked limits for the next job. A mutant of the derivative's OAM logic that repeats an OAM access in the cycle
after the access ends writes the same word or reads it again and changes no output; the bind file's one-access assertion stops
it, but sign-off's mutant runs are built without assertions. It survived the project's seed until that assertion's
connections redrew the seed, and it is now covered only by its bad patch and the bind file (design review, section 7).
Sign-off simulates the derivative's macros with a model of its own whose read data are wrong until the edge after the
read (eco/ulsc_480/sram_two_cycle.v), so that a read register loading early fails the bench. Mutant 106 is the
released survivor 109. A scan pattern must treat a read register's capture from a bank as unknown (section 14.3).

## Release 1.4

Release 1.4 is commit 6be9881 (tag `v1.4`). It adds the low-power revision `ulsc_lp` and leaves the five released
revisions as they were. What changed
since release 1.3 (commit 237b1f3):

* `ulsc_lp` is the production function on the base's die and pins at 133 MHz with the production rules, for a variant
  of the baseband chip that allots the block 16.0 mW on its sustained workload and budgets its idle power. Its RTL is
  the frozen RTL with one patch, `eco/ulsc_lp.patch`, which `make lp-sources` applies with no fuzz to a copy under
  build/lp/src: 22 clock gates with `scan_en` as test enable over 1,049 registers, the E4 terms and SIR products
  loaded once a window, the input registers loaded on `s_est_tvalid`, and each profile bank's write pin qualified by
  its select (specification, section 13). Ports, register map, IDENT (0x01), latency and throughput are unchanged.
* Measured first: the production revision's 21.434 mW on the workload by group, unit, register, gate, tree cell and
  bank (`make power-census`, run r29), and 11.959 mW idle (`make idle-power-prod`).
* A bind file, `eco/ulsc_lp_bind.sv`, checks in all ten bench runs that no narrowed register is read in a cycle when
  it did not load, and that each profile bank's write pin equals the frozen line whenever the bank is enabled; `make
  lp-bind-bad` shows four broken patches each stopped by their assertion.
* `make lp` lays the patched RTL out with the base's stages and a clock plan for power (flow/lp/settings.mk): gates
  beside their taps, gated trees at the sizes of their loads, no buf_16 below the trunk, balancing chains of delay
  cells. Eight layouts were judged at clock-tree synthesis (run r30); the free-running clock fell from 4.60 mW to
  1.85 mW.
* The own idle check (`make idle-power-lp`, tb/ulsc_idle_tb.sv, tools/idle_power.py) and stage power at placement and
  clock-tree synthesis (`make stage-power`, `make stage-idle-power`).
* The spare step counts a register on `axil_clk` through its gate, which changes no released layout; the routed DEFs
  of the five released revisions built on main equal those of a clean build of release 1.3 by content hash
  (`make released-defs-check`, signoff/released_v1.3.sha256).

## Release 1.3

Release 1.3 is commit 237b1f3 (tag `v1.3`). It adds the 150 MHz speed grade `ulsc_150` and leaves the four released revisions as they were. What changed
since release 1.2 (tag `v1.2`, commit 719f027):

* `make speed` synthesizes the frozen RTL at 6.666 ns and lays it out on the base's die with the base's pin positions,
  into build/speed/, with the base's make rules and scripts and the settings of flow/speed/settings.mk over the base's
  (specification, section 12). No RTL changed, so the schedule, the latency of 16 cycles and the drop rule are those
  of the production revision.
* Measured first: the base's layout timed at 6.666 ns missed by at most 0.362 ns, on an SRAM read whose bank clock
  trailed its read register (run r25). The speed grade clocks each bank no later than its earliest read register,
  and its setup repair holds the scan controls at 0 as sign-off does. It passed sign-off on its first layout (run r26)
  and is compared with the production revision in run r27.
* The stall case has windows whose `m_cmd_tready` stall ends exactly at E13 and at E14 of a window that finds the FIFO
  full, which every revision passes; the metal revision's patch was rebased onto it with its RTL hunks unchanged, and
  every patch in eco/ must apply with no fuzz and no offset (`make patch-check`).
* The routed DEFs of the four released revisions built on main equal those of a clean build of release 1.2 by content
  hash (`make released-defs-check`, signoff/released_v1.2.sha256).
* The own clock-tree check reports each SRAM's clock against its earliest read register, and the integration notes
  give the speed grade's clocks, budgets and slack (doc/integration.rst, section 12).

## Release 1.2

Release 1.2 is the commit tagged `v1.2` (719f027). It adds the compact revision `ulsc_compact` and leaves the three
released revisions as they were. What changed since release 1.1 (tag `v1.1`, commit e6597a7):

* `make compact` lays out the base's netlist on a core of 1,804.32 x 1,288.98 um (1.4:1, 65% starting utilization),
  into build/compact/, from its own settings, floorplan, pin, grid, spare and clock-trunk scripts in flow/compact/ and
  the shared stages (specification, section 11). A 46 um corridor between the two banks of each row carries the clock
  trunk and the OAM and channel wires, the peak and first path stand in a west column 188.64 um wide, and the log bank
  sits in the south-east corner under channel S3. It was the third floorplan tried (runs r18 to r20).
* The flow's repair rounds on the routed wires diverged on this outline, so the compact's layout ends with an ECO
  stage on its routed database, the production ECO's repair rounds (run r21). It passed the whole sign-off with the
  production rules (run r22) and is compared with the base in run r23.
* The routed DEFs of `ulsc`, `ulsc_prod` and `ulsc_prod_m1` built on main equal those of a clean build of v1.1 by
  content hash (`make released-defs-check`, signoff/released_v1.1.sha256).
* CI places the compact and runs sign-off's early check and the floorplan and outline checks on it, each with a bad
  case. `make signoff` builds and signs off all four revisions.
* Specification section 7.2 now counts the tracks of the layers that cross a channel mouth, about 4.3 per um.
* The integration notes give the compact's outline, pin orders and port budgets (doc/integration.rst, section 11).

## Release 1.1

Release 1.1 is the commit tagged `v1.1` (e6597a7). It adds spare cells to the base and the metal revision
`ulsc_prod_m1`, and rebuilds the base and production revisions on the new base. What changed since release 1.0 (tag
`v1.0`, commit 8fcb352):

* The base layers carry 58 spare groups of 17 cells (a scan register, a mux, inverters, NAND, NOR, AOI, OAI, XOR, a
  buffer, an antenna diode and ties), placed by the new flow step `flow/spares.tcl` (specification, section 7.4). The
  floorplan check holds their count, mix, spread, reach and tied pins.
* The base and production layouts were rebuilt on that base and signed off again (runs r13 and r14). Their figures
  against release 1.0 are in those records. The production change budget is 4% of the new base, 1,555 changes.
* `ulsc_prod_m1` changes the TPC of a window without a path (down when the state's LAST_NO_PATH is 1) and reads IDENT
  revision 0x02 (specification, sections 4.6 and 10). It is made by `make metal` in the metal and via layers only, on
  a spare register, mux, NAND2, two NOR2 and an inverter for the TPC rule and a spare NAND2 and a tie for IDENT (run
  r15). Its RTL, model, bench and cases are one patch, `eco/ulsc_prod_m1.patch`, applied to a copy under build/.
* The released bench fails on the metal netlist only at IDENT reads and where the two revisions' expected values
  differ (run r16).

The hand-off is built by make under build/, and none of it is committed.

| View | Base | Production | Metal | Compact | Speed grade | Low-power | Made by |
|---|---|---|---|---|---|---|---|
| Routed database | build/flow/final/ulsc.odb | build/prod/final/ulsc_prod.odb | build/metal/final/ulsc_prod_m1.odb | build/compact/final/ulsc_compact.odb | build/speed/final/ulsc_150.odb | build/lp/final/ulsc_lp.odb | `make layout`, `make prod`, `make metal`, `make compact`, `make speed`, `make lp` |
| Merged GDS | build/flow/final/ulsc.gds | build/prod/final/ulsc_prod.gds | build/metal/final/ulsc_prod_m1.gds | build/compact/final/ulsc_compact.gds | build/speed/final/ulsc_150.gds | build/lp/final/ulsc_lp.gds | the same |
| LEF, Liberty per corner, netlists, SPEF, chip SDC | build/views/ulsc/ | build/views/ulsc_prod/ | build/views/ulsc_prod_m1/ | build/views/ulsc_compact/ | build/views/ulsc_150/ | build/views/ulsc_lp/ | `make views` |
| Pin orders and budgets | [doc/integration.rst](doc/integration.rst), sections 5 to 7 | same | same pins; section 10 | section 11 | the base's pins; section 12 | the base's pins; section 13 | `make pin-orders`, `make port-budgets` |
| Masks changed | - | - | build/metal/masks/masks.txt | - | - | - | `make metal-masks` |

`make views-check` holds the LEF's pins to the routed ports, the Liberty pins to the netlist's ports, and each corner's
model timing at the port groups to the block's own timing on its SPEF within 15 ps, for each of the six revisions.

Not checked: the views' GDS is a copy and is not compared, the chip SDC is written by the timer and not compared, and
the models' clock-tree, pulse-width and period arcs are not compared. Typical corner and shift mode are not in the
neighbours' budgets. Crosstalk is judged by no check.

## Status

Closed: the six revisions pass the whole sign-off with SIGNOFF PASS (runs r13, r14, r15, r22, r26 and r31). The
low-power revision `ulsc_lp` passed on the locked limits with its record (run r31): 12.087 mW on the workload against
16.0 mW (the production revision 21.434 mW, run r29), setup +0.295 ns, hold +0.124 ns at 60 ps, worst transition
0.626 ns, IR drop 0.091%. Its idle power is 2.852 mW against 3.0 mW by the own check (the production revision
11.959 mW). Its routed netlist is proved equal to its patched RTL, its eight scan chains shift with every gate's
registers, its hold buffers (3.77%), clock tree (insertion 1.952 to 2.402 ns, skew 0.450 ns), outline, floorplan with
58 spare groups and pin order against the base's tables pass the own checks, and its views pass the views check. The
bind file's assertions hold in all ten bench runs, and each of its four bad patches stops on its assertion. `make
signoff SIGNOFF_FLAGS=--release` on a clean clone of commit 6be9881, the commit of release 1.4, passed all 87 steps in
73 min, with SIGNOFF PASS under the release bars for each of the six revisions and the five released routed DEFs equal
to those of a clean build of release 1.3 by content hash (run r33). Release 1.3 was commit 237b1f3, whose clean-clone run of `make signoff SIGNOFF_FLAGS=--release` passed all 69 steps (run r28).
The RTL of `ulsc`, `ulsc_prod`, `ulsc_compact` and `ulsc_150` is frozen at commit 0e76059; the metal and low-power
revisions are patches on it in eco/.

Open: nothing stands in a pending list. The idle figure keeps 0.148 mW of the 3.0 mW bar; 0.324 mW of it is the 58
spare registers, which section 7.4 of the specification keeps on the free clock so that a metal-only change can use
them. Mutant 109 (rtl/ulsc_axil.sv, the abort condition of a core request) survives in every revision: it differs from
the design only when test_mode changes during a core reset warning, which the specification rules out. Mutant draws
with seeds other than the project's leave three more control survivors on the low-power RTL, one in a patched block
and equivalent (design review M12); the bench is locked, so no better test was added. The low-power revision's
reference clock arrival is 0.200 ns later than the production revision's at the slow corner (integration notes,
section 13.3). In sign-off's power the profile banks fall with the write pin's static probability, while their accesses
cost the same, so the power by cause is about 2.5 mW above sign-off's figure (design review M5). The speed grade's
worst path is the write data of profile bank 0 at +0.137 ns, below the flow's own routed margin of 0.15 ns (design
review H1), and its per-bank lag bound of 0.05 ns must be derived again for a new layout (section 12.3). In the compact
layout the corridor between the banks is full, so a later metal-only change has no free track along it (section 11.6;
design review K1). The compact's setup slack is +0.148 ns and its hold slack +0.022 ns (run r22). The base's clock tree
is deeper than the plan's six levels and within its limits (run r13). Part of slice 6 lies in channel S3 in both
floorplans (specification, sections 7.2 and 11.4).

Unchecked: the released bench on the metal netlist compares nothing after its 20th error, so 30 differing commands
and 33 reads of workload and random are compared only by the patched bench (run r16). The scan test patterns of the
metal revision are not generated here (specification, section 10.3). The layouts of the compact's first floorplans
(runs r18 and r19) and of the low-power revision's layouts A0 to A6 (run r30) were not kept, and their records give the
figures read from the reports at the time. Power is taken at the typical corner only, without glitches, on the
workload and, for the low-power and production revisions, on the idle bench; at-speed capture with test_mode high is
timed in no mode.

The figures above come from the sign-off runs r13 to r15, r22, r26 and r31, whose rows runs/signoff.csv holds, on the
commits that the records name, and the release run r33 reproduced them on commit 6be9881.

## Build and test

The test command is `make ci`, which `.ci/run` calls. It runs the model tests, a check that the committed cases equal a
fresh generation, the function checks of sign-off (lock, design, bench, coverage, mutants), the four-state X check, the
bench at span 32, the metal revision's model tests and patched bench, the flow through placement, the equivalence of
the placed netlist with the RTL, sign-off's early run on the placed layout, and the floorplan and spare checks with
their bad cases, the compact revision's placement, its early run and its floorplan and outline checks with their bad
cases, the speed grade's function checks at 6.666 ns, placement, early run, floorplan and outline checks and the
path-class script's bad case, and the low-power revision's function checks on its patched RTL (with the bind file),
model tests, four-state X check, the bind file's bad cases, the power census's bad case, placement, early run,
floorplan and outline checks, and the 480-user derivative's function checks on its patched RTL, model tests, the check
that its committed cases equal a fresh generation, four-state X check, the bind file's bad cases, proof and refused
proof, placement, early run, and floorplan and outline checks with their bad cases. It also applies every patch in
eco/ to a clean copy with no fuzz and no offset. It ends with a line `ci: N passed, N failed`.

| Command | What it does |
|---|---|
| `make` | synthesis through placement, into build/flow/ |
| `make layout` | through routing, GDS and pictures |
| `make prod` | the production ECO on a copy of the routed base, into build/prod/ |
| `make metal` | the metal revision's sources, its synthesis and the metal-only ECO on a copy of the production layout, into build/metal/ |
| `make compact` | the compact revision through routing, its ECO stage, GDS and pictures, into build/compact/ |
| `make speed` | the speed grade through routing, GDS and pictures, into build/speed/ |
| `make speed-classes` | the failing endpoints of a globally routed layout at 6.666 ns by path class |
| `make lp` | the low-power revision's patched sources, then its layout through routing, GDS and pictures, into build/lp/ |
| `make lp-function` | sign-off's lock, design, bench, coverage and mutants on the low-power RTL with its bind file |
| `make ulsc_480-function` | sign-off's lock, design, bench, coverage and mutants on the 480-user derivative's RTL with its bind file |
| `make ulsc_480-trial`, `make ulsc_480` | the derivative's layout through global routing, or to GDS, into build/ulsc_480/ |
| `make ulsc_480-measure-classes ulsc_480-measure-reads` | the first measurement: the frozen RTL with 512-deep banks, by path class and bank read |
| `make ulsc_480-bind-bad`, `make ulsc_480-bind-proof` | the derivative's two-cycle read assertions on their bad patches, and their proof |
| `make ulsc_480-equivalence` | proves the derivative's routed netlist equal to its patched RTL; `ulsc_480-equivalence-bad` and `ulsc_480-equivalence-summary-bad` are its bad cases |
| `make equivalence-table` | the compare points proven for each of the seven revisions, from their equivalence folders, into build/release/equivalence.rst (run r36) |
| `make ulsc_480-patch U480_TREE=DIR` | writes eco/ulsc_480.patch from a working copy of rtl/, model/ and tb/ |
| `make idle-power-lp`, `make idle-power-prod` | the idle power of the routed low-power and production revisions |
| `make power-census` | a signed-off revision's power by group, unit, register, gate, tree cell, bank and phase |
| `make stage-power`, `make stage-idle-power` | workload and idle power of a placed or clock-tree database |
| `make views` | the hand-off views of the six revisions, into build/views/ |
| `make signoff` | the six revisions, their sign-off runs, the views and the own checks with their bad inputs |
| `make ci` | the checks above |
| `make cases` | regenerates tests/cases from the model |
| `make span-sweep` | places spans 24, 28 and 32 side by side |

The project needs the installed `signoff` command, which is its sign-off, and the team's synthesis, layout, simulation
and equivalence tools, whose versions and roles are in [tools/README.rst](tools/README.rst). Open tools do the rest:
OpenROAD, Verilator, Yosys and KLayout (the GDS merge and the pictures). `scripts/install.sh` installs what is missing
from the package registries and fails on a missing tool. build/ may be a link to a cache folder; every result is
rebuilt by make.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking top-level bench |
| model/ | the reference model, its tests and the case generator |
| tests/cases/ | generated bench cases (the 480-user derivative's under tests/cases/ulsc_480/) and the bad cases of the own checks |
| constraints/ | one SDC per mode for each revision |
| flow/ | layout scripts, one per stage, their settings, and the views |
| eco/ | the production ECO, the metal revision's patch and ECO, the low-power revision's patch and bind file, the 480-user derivative's patch, wrappers, bind file and design description, and their settings |
| tools/ | everything that names the team's tools |
| scripts/ | CI and checks around the flow |
| signoff/ | sign-off configuration of each revision, the locked limits and the released DEFs' hashes |
| designs/ | the speed grade's design description for sign-off (clocks at 6.666 ns) |
| doc/ | specification, interface, integration with pin orders and budgets, design review |
| runs/ | the table of runs and their records |
