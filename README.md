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
[doc/design_review.rst](doc/design_review.rst). The placed layout is in [doc/img/placed.png](doc/img/placed.png).

## Targets and results

The table gives each target of the specification against the figure measured, with the run that measured it. Runs are
listed in [runs/README.rst](runs/README.rst). Timing figures are sign-off's, at the slow corner with maximum RC and 5%
derates for setup, and at the fast corner with minimum RC for hold.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 7.518 ns, 0.25 ns uncertainty | slack +0.223 ns (shift mode +6.42 ns) | r08 |
| Hold, base revision | 40 ps uncertainty | slack +0.126 ns | r08 |
| Max transition | 1.2 ns core, 0.5 ns clock | no pin over | r08 |
| Insertion delay, skew | at most 3.0 ns, 0.6 ns | 2.143 ns, 0.384 ns over registers and SRAM clock pins | r08 |
| Command latency | at most 18 cycles | 16 cycles (FIGURE command_latency_cycles) | bench workload |
| Throughput | 1 beat per cycle | 1.0 (FIGURE beats_per_cycle) | bench workload |
| Outline | 1.4:1 at 52% starting utilization | core 2,016.48 x 1,440.18 um (1.4002:1), 52.05% | r05, r08 |
| Instances as placed | about 32,000 | 34,438 at SEARCH_SPAN 24 (38,894 after the tree and repairs) | r08 |
| Hold buffers | within 8% of cell area | 3.51% | r08 |
| Static IR drop | within 3% per rail | 0.092% | r08 |
| DRC, LVS | clean | 0 markers, LVS pass | r08 |
| Pin sides, layers | estimates west, commands east, AXI and scan south; Metal1 to Metal5, grid Metal5 and TopMetal1 | all 328 ports on their edge, no signal above Metal5 | r08 |
| Production revision | hold 60 ps, slew 0.8 ns, by ECO | not started | |

## Status

Closed: the base revision of `ulsc` passes the whole sign-off (SIGNOFF PASS, run r08, on a copy of the layout that
`make layout` builds from commit 8032cd0), and the own checks pass on the same layout: scan shift through all eight
chains of the routed netlist, the four-state X check, clock insertion and skew, hold-buffer area and the outline. The RTL
is frozen at commit 0e76059; any later change to rtl/ needs a reason from a report, a review or a failing test. The
bench has ten runs (coverage 100% of lines and branches, mutants 30 of 30 and 19 of 20), and it also passes at the
planned span of 32.

Open: the production revision (`ulsc_prod`, the ECO on the routed database) is not started, and the hand-off views
(LEF, Liberty, SPEF and the neighbours' pin orders and budgets) are not built yet. The instance count is 8% over the
plan at the smallest allowed span, which stands in [signoff/pending](signoff/pending). Mutant 109 (rtl/ulsc_axil.sv, the
abort condition of a core request) survives: it differs from the design only when test_mode changes during a core reset
warning, which the specification rules out, so no legal input shows it. The clock tree is deeper than the plan's six
levels (up to eight tree levels below a tap) and still within its limits. The corridor holds no cells, so an ECO that
needs cells there must lift its placement blockage.

The figures above come from commit e932d30, whose runs/signoff.csv holds the sign-off figures of run r08; `make signoff`
on a clean clone of commit 79a9d46 reproduced SIGNOFF PASS.

## Build and test

The test command is `make ci`, which `.ci/run` calls. It runs the model tests, a check that the committed cases equal a
fresh generation, the function checks of sign-off (lock, design, bench, coverage, mutants), the four-state X check, the bench at span 32, the
flow through placement, the equivalence of the placed netlist with the RTL, sign-off's early run on the placed layout,
and the floorplan check with its bad cases. It ends with a line `ci: N passed, N failed`.

| Command | What it does |
|---|---|
| `make` | synthesis through placement, into build/flow/ |
| `make layout` | through routing, GDS and pictures |
| `make signoff` | layout, the whole sign-off run and the own checks with their bad inputs |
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
| constraints/ | one SDC per mode |
| flow/ | layout scripts, one per stage, and their settings |
| tools/ | everything that names the team's tools |
| scripts/ | CI and checks around the flow |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface, design review |
| runs/ | the table of runs and their records |
