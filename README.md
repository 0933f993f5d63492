# ULSC uplink synchronization controller

The ULSC is the uplink synchronization controller of a TD-SCDMA baseband chip, in IHP SG13G2 at 133 MHz. It serves
six carrier-sectors of an eight-antenna array, 240 users in all. For every 32-beat window of channel estimates it
updates the user's power-delay profile, finds the first path to an eighth of a chip, and sends one command word with
the SS step and the TPC bit to the downlink burst builder, at most 18 core cycles after the window's last beat. The
block is one flat level, `ulsc`, with eleven SRAMs (eight profile banks, configuration, state and log) and an AXI4-Lite
port for OAM.

![Routed layout of ulsc](doc/img/routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the requirements on the chip around the block are in
[doc/integration.rst](doc/integration.rst), and the review findings with their covers are in
[doc/design_review.rst](doc/design_review.rst). The placed layout is in [doc/img/placed.png](doc/img/placed.png), and the
production layout in [doc/img/routed_prod.png](doc/img/routed_prod.png).

## Targets and results

The table gives each target of the specification against the figure measured in each revision, with the run that
measured it. Runs are listed in [runs/README.rst](runs/README.rst). Timing figures are sign-off's, at the slow corner
with maximum RC and 5% derates for setup, and at the fast corner with minimum RC for hold. The base figures come from
run r09 (sign-off of the r08 layout with the release bars), the production figures from run r11.

| Target | Specification | Base `ulsc` (r09) | Production `ulsc_prod` (r11) |
|---|---|---|---|
| Core clock, setup | 7.518 ns, 0.25 ns uncertainty | slack +0.223 ns (shift +6.42 ns) | slack +0.484 ns (shift +6.42 ns) |
| Hold | 40 ps base, 60 ps production | slack +0.126 ns | slack +0.090 ns |
| Max transition | 1.2 ns base, 0.8 ns production, 0.5 ns clock | no pin over | no pin over (worst 0.720 ns) |
| Insertion delay, skew | at most 3.0 ns, 0.6 ns | 2.143 ns, 0.384 ns (own check) | 2.144 ns, 0.384 ns (own check) |
| ECO changes | at most 4% of instances | - | 123 of 38,905 (0.32%) |
| Frozen cells | clock tree, macros, pins, flops | - | unchanged (sign-off frozen check, own check) |
| Equivalence with the frozen RTL | proved | sign-off equiv and rtl | sign-off equiv and rtl, equivalence tool proof |
| Hold buffers | within 8% of cell area | 3.51% | 3.50% |
| Command latency | at most 18 cycles | 16 cycles (FIGURE command_latency_cycles) | same RTL |
| Throughput | 1 beat per cycle | 1.0 (FIGURE beats_per_cycle) | same RTL |
| Outline | 1.4:1 at 52% starting utilization | core 2,016.48 x 1,440.18 um, die 2,979,319 um2 | unchanged |
| Instances as placed | about 32,000 planned, corrected to 34,400 | 34,438 at SEARCH_SPAN 24 (38,905 routed) | 38,991 routed |
| Static IR drop | within 3% per rail | 0.092% | 0.092% |
| Power, workload | - | 21.0 mW | 21.0 mW |
| DRC, LVS | clean | 0 markers, LVS pass | 0 markers, LVS pass |
| Pin sides, layers | estimates west, commands east, AXI and scan south; Metal1 to Metal5 | all 328 ports on their edge | unchanged |

The SRAMs' fast view is the kit's characterization at 1.32 V and -55 C, while the cells' is at -40 C. Read data
therefore come out of the macros early, which makes the hold checks on them pessimistic, but the hold requirements at
the macro inputs (worst slack +0.15 ns base, about +0.13 ns production) rest on the -55 C view with no -40 C figure to
compare (specification, section 6.2).

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Both revisions pass sign-off with its release bars (SIGNOFF PASS, runs r09
and r11), and `make signoff` rebuilds both revisions, their views and every own check. The hand-off is built by make
under build/, and none of it is committed.

| View | Base | Production | Made by |
|---|---|---|---|
| Routed database | build/flow/final/ulsc.odb | build/prod/final/ulsc_prod.odb | `make layout`, `make prod` |
| Merged GDS | build/flow/final/ulsc.gds | build/prod/final/ulsc_prod.gds | `make layout`, `make prod` |
| LEF abstract | build/views/ulsc/ulsc.lef | build/views/ulsc_prod/ulsc_prod.lef | `make views` |
| Liberty, slow, typical, fast | build/views/ulsc/ulsc_{slow,typical,fast}.lib | build/views/ulsc_prod/ulsc_prod_{slow,typical,fast}.lib | `make views` |
| Netlist, without and with supplies | build/views/ulsc/ulsc.v, ulsc_power.v | build/views/ulsc_prod/ulsc_prod.v, ulsc_prod_power.v | `make views` |
| SPEF per corner | build/views/ulsc/parasitics/ | build/views/ulsc_prod/parasitics/ | `make views` |
| SDC for the chip | build/views/ulsc/ulsc.sdc | build/views/ulsc_prod/ulsc_prod.sdc | `make views` |
| Pin orders and budgets | [doc/integration.rst](doc/integration.rst), sections 5 to 7 | same | `make pin-orders`, `make port-budgets` |

`make views-check` holds the LEF's pins to the routed ports, the Liberty pins to the netlist's ports, and each corner's
model timing at the port groups to the block's own timing on its SPEF within 15 ps.

Not checked: the views' GDS is a copy and is not compared, the chip SDC is written by the timer and not compared, and
the models' clock-tree, pulse-width and period arcs are not compared. Typical corner and shift mode are not in the
neighbours' budgets. Crosstalk is judged by no check.

## Status

Closed: both revisions pass the whole sign-off. The base `ulsc` gave SIGNOFF PASS with the release bars on the r08
layout and the limits of the RTL freeze (run r09). The production revision `ulsc_prod`, an ECO of 86 buffers and 27
resized drivers on the routed base, gave SIGNOFF PASS with its record (run r11). Its netlist is proved equal to the
frozen RTL, and its frozen cells, scan chains, hold-buffer area and clock tree pass the own checks. The RTL is frozen at
commit 0e76059. The bench has ten runs (coverage 100% of lines and branches, mutants 30 of 30 and 19 of 20), and it
also passes at the planned span of 32.

Open: nothing stands in a pending list. Mutant 109 (rtl/ulsc_axil.sv, the abort condition of a core request) survives:
it differs from the design only when test_mode changes during a core reset warning, which the specification rules out,
so no legal input shows it. The clock tree is deeper than the plan's six levels (up to eight tree levels below a tap)
and still within its limits. Part of slice 6 lies in channel S3, which lengthens its wires but not its timing
(specification, section 7.2, run r10).

The figures above come from commit d98bbf2, whose runs/signoff.csv holds the sign-off figures of both revisions.
`make signoff SIGNOFF_FLAGS=--release` on a clean clone of `v1.0` (commit 8fcb352) passed all 27 steps in 18 min and
reproduced those figures (run r12).

## Build and test

The test command is `make ci`, which `.ci/run` calls. It runs the model tests, a check that the committed cases equal a
fresh generation, the function checks of sign-off (lock, design, bench, coverage, mutants), the four-state X check, the bench at span 32, the
flow through placement, the equivalence of the placed netlist with the RTL, sign-off's early run on the placed layout,
and the floorplan check with its bad cases. It ends with a line `ci: N passed, N failed`.

| Command | What it does |
|---|---|
| `make` | synthesis through placement, into build/flow/ |
| `make layout` | through routing, GDS and pictures |
| `make prod` | the production ECO on a copy of the routed base, into build/prod/ |
| `make views` | the hand-off views of both revisions, into build/views/ |
| `make signoff` | both revisions, both sign-off runs, the views and the own checks with their bad inputs |
| `make ci` | every check above |
| `make cases` | regenerates tests/cases from the model |
| `make span-sweep` | places spans 24, 28 and 32 side by side |

The project needs the installed `signoff` command, which is its sign-off, and the team's synthesis, layout, simulation
and equivalence tools, whose versions and roles are in [tools/README.rst](tools/README.rst). Open tools do the rest:
OpenROAD, Verilator, Yosys and KLayout (the GDS merge and the pictures). `scripts/install.sh` installs what is missing from the package
registries and fails on a missing tool. build/ may be a link to a cache folder; every result is rebuilt by make.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking top-level bench |
| model/ | the reference model, its tests and the case generator |
| tests/cases/ | generated bench cases and the floorplan check's bad case |
| constraints/ | one SDC per mode for each revision |
| flow/ | layout scripts, one per stage, their settings, and the views |
| eco/ | the production ECO and its settings |
| tools/ | everything that names the team's tools |
| scripts/ | CI and checks around the flow |
| signoff/ | sign-off configuration of each revision and the locked limits |
| doc/ | specification, interface, integration with pin orders and budgets, design review |
| runs/ | the table of runs and their records |
