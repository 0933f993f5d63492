# ULSC uplink synchronization controller

The ULSC is the uplink synchronization controller of a TD-SCDMA baseband chip, in IHP SG13G2 at 133 MHz. It serves
six carrier-sectors of an eight-antenna array, 240 users in all. For every 32-beat window of channel estimates it
updates the user's power-delay profile, finds the first path to an eighth of a chip, and sends one command word with
the SS step and the TPC bit to the downlink burst builder, at most 18 core cycles after the window's last beat. The
block is one flat level, `ulsc`, with eleven SRAMs (eight profile banks, configuration, state and log) and an AXI4-Lite
port for OAM. It is built in seven revisions: the base `ulsc`, the production ECO `ulsc_prod`, the metal-only change
`ulsc_prod_m1`, the compact `ulsc_compact` on a die a fifth smaller, the 150 MHz speed grade `ulsc_150`, the
low-power `ulsc_lp`, and the 480-user derivative `ulsc_480`, whose only open item is a density rule that no block
can meet (TopMetal2 belongs to the chip).

<img src="doc/img/r43_routed_ulsc_prod.png" alt="Routed layout of ulsc_prod, run r43" width="500">

The design is described in the [specification](doc/specification.rst), the
[interface specification](doc/interface.rst), the [integration notes](doc/integration.rst) and the
[design review](doc/design_review.rst). The [release notes](doc/release_notes.rst) give each revision, the full
results by target, the hand-off views and the changes of every release. The other layouts are pictured in doc/img/.

## Targets and results

The table gives the main targets of the specification against each revision, with the run that measured its figures.
Runs are listed in the [table of runs](runs/README.rst), and [runs/signoff.csv](runs/signoff.csv) holds the figures
that sign-off recorded in them. Setup is timed at the slow corner with maximum RC and 5% derates, and hold at the fast
corner with minimum RC. Insertion delay and skew are the project's own clock-tree check, as is the idle power.

| Revision | Run | Setup slack | Hold slack | Worst transition | Insertion, skew | IR drop | Power, workload | Latency, throughput | DRC, LVS |
|---|---|---|---|---|---|---|---|---|---|
| Target | | 7.518 ns, 0.25 ns uncertainty | 40 ps uncertainty in the base, 60 ps in the others | 1.2 ns base, 0.8 ns others, 0.5 ns clock | at most 3.0 ns, 0.6 ns | within 3% per rail | `ulsc_lp` at most 16.0 mW, idle 3.0 mW | at most 18 cycles, 1 beat per cycle | clean |
| `ulsc` | [r42](runs/r42_axil_reset.rst) | +0.165 ns | +0.124 ns | 0.430 ns | 2.084 ns, 0.354 ns | 0.096% | 21.6 mW | 16, 1.0 | 0 markers, pass |
| `ulsc_prod` | [r43](runs/r42_axil_reset.rst) | +0.161 ns | +0.069 ns | 0.733 ns | 2.083 ns, 0.353 ns | 0.096% | 21.6 mW | 16, 1.0 | 0 markers, pass |
| `ulsc_prod_m1` | [r44](runs/r42_axil_reset.rst) | +0.161 ns | +0.069 ns | 0.733 ns | 2.083 ns, 0.353 ns | 0.096% | 21.6 mW | 16, 1.0 | 0 markers, pass |
| `ulsc_compact` | [r45](runs/r42_axil_reset.rst) | +0.358 ns | +0.035 ns | 0.729 ns | 2.013 ns, 0.357 ns | 0.069% | 21.6 mW | 16, 1.0 | 0 markers, pass |
| `ulsc_150` | [r46](runs/r42_axil_reset.rst) | +0.162 ns at 6.666 ns | +0.124 ns | 0.626 ns | 1.951 ns, 0.451 ns | 0.114% | 24.6 mW at 150 MHz | 16, 1.0 | 0 markers, pass |
| `ulsc_lp` | [r47](runs/r42_axil_reset.rst) | +0.522 ns | +0.027 ns | 0.740 ns | 2.040 to 2.360 ns, 0.320 ns | 0.067% | 11.662 mW, idle 2.937 mW | 16, 1.0 | 0 markers, pass |
| `ulsc_480` | [r48](runs/r42_axil_reset.rst) | +0.442 ns | +0.035 ns | 0.718 ns | 1.769 to 2.126 ns, 0.357 ns | 0.157% | 21.568 mW | 16, 1.0 | 0 markers but TM2.c (open, tool), LVS pass |

The rows are whole sign-off runs with `--record` on the layouts of commit 5438057, the frozen RTL with the AXI4-Lite
reset repair of commit 2681a42; the later commits change no layout. The first six gave SIGNOFF PASS. `ulsc_480` gave
SIGNOFF OPEN: every check passed but drc, whose only failure is the kit's density rule TM2.c (TopMetal2 over 25% of the
die), which only this revision runs. TopMetal2 belongs to the chip, so no block can meet the rule: it stands in
signoff/pending as a tool item, and the project's own check that the GDS draws nothing on TopMetal2
(`make ulsc_480-chip-layers-check`) stands in for it. Its hold-buffer share is 2.63%, and its Activ and metal
densities are 38.5% and 40.0 to 50.2% with decap cells and filler. The worst transition is the tightest pin against
its limit; the power is sign-off's on the workload at the typical corner, and the low-power idle figure the project's
own check.

## Build and check

The project needs the installed `signoff` command, which is its sign-off, and the team's synthesis, layout, simulation
and equivalence tools, whose versions and roles are given in [tools/README.rst](tools/README.rst). OpenROAD,
Verilator, Yosys and KLayout do the rest. `scripts/install.sh` installs what is missing from the package registries
and fails on a missing tool. build/ may be a link to a cache folder, because every result is rebuilt by make.
`THREADS=N` sets the number of threads (8 by default).

The main make targets are listed in the table. The others are given in the release notes, section 6.

| Command | What it does |
|---|---|
| `make` | synthesis through placement, into build/flow/ |
| `make layout` | the base through routing, GDS and pictures |
| `make prod`, `make metal` | the production ECO on a copy of the routed base, and the metal-only ECO on a copy of the production layout |
| `make compact`, `make speed`, `make lp` | the compact revision, the speed grade and the low-power revision through routing, GDS and pictures |
| `make ulsc_480-trial`, `make ulsc_480` | the 480-user derivative through global routing, or to its filled GDS, into build/ulsc_480/ |
| `make ulsc_480-function` | sign-off's lock, design, bench, coverage and mutants on the derivative's RTL with its bind file |
| `make views` | the hand-off views of the seven revisions, into build/views/ |
| `make signoff` | the seven revisions, their sign-off runs (the derivative's without the release bars), the views and the project's own checks with their bad inputs |
| `make equivalence-table` | the compare points proven for each revision, from the equivalence folders of the same run |
| `make ci` | the checks of CI, ending with a line `ci: N passed, N failed` |
| `make build-race-check` | two makes at once on an empty build folder, against one make alone (safe shared build steps) |

`make ci` is the test command that `.ci/run` calls. It runs the function checks, model tests, four-state check,
placement, sign-off's early run and the floorplan and outline checks of every revision, with their bad cases, and
applies every patch in eco/ to a clean copy (release notes, section 6.1).

## Status

Closed: the six released revisions pass the whole sign-off on the layouts of the repaired RTL (runs r42 to r47), and
every own check of `make signoff` and its bad cases passed on them ([record](runs/r42_axil_reset.rst)). The figures on
this page come from those runs, on the layouts of commit 5438057, which commit 8b0865e rebuilds to the same DEFs. Their routed DEFs stand in signoff/layouts.sha256,
which `make released-defs-check` holds later builds to. `ulsc_480` passes every sign-off check and own check but the
density rule TM2.c (run r48), and its equivalence proof covers 3,315 compare points with none undecided. Release 1.5
is commit 835844f (tag `v1.5`, run [r41](runs/r41_release.rst)); its layouts are those of the RTL before the repair,
and no release holds the present ones.

Open: the known weaknesses are listed in the release notes, sections 3.2, 5.3 and 7, and below.

* `ulsc_480` is not signed off (SIGNOFF OPEN): the kit's density rule TM2.c asks TopMetal2 to cover 25% of the die,
  and TopMetal2 belongs to the chip, so the block draws none (runs r40 and r48). The row in signoff/pending is a tool
  item; `make ulsc_480-chip-layers-check` stands in, showing that the GDS draws nothing on TopMetal2 or TopVia2.
* The layouts of the repaired RTL place the pins afresh: every revision's pin order differs from release 1.5's within
  the same edges and layers, and the reference clock arrivals moved (integration notes, sections 5 to 7 and 11 to
  14). A chip built on release 1.5 must be routed to the new tables.
* The derivative's routing ECO `flow/ulsc_480/reroute.tcl` is outside the build: it served the layout of commit
  835844f (release 1.5), and the present layout needs none.
* The derivative's filler lives in its GDS only, so timing, extraction and its views leave out the filler's coupling.
* An OAM mutant of `ulsc_480` is stopped only by a bind-file assertion, which sign-off's mutant runs do not build;
  its bench cannot see the repeated access (design review, D8).
* Scan capture of `ulsc_480` must mask 1,128 read registers (integration notes, section 14.6); no pattern was run.
* Mutant 109 survives in every revision. It differs from the design only when test_mode changes during a core reset
  warning. Three more survivors appear on the low-power RTL under other seeds.
* The low-power idle figure keeps 0.063 mW of its 3.0 mW bar (run r47).
* Sign-off's power is about 2.5 mW below the power by cause, because the banks follow the write pin's probability.
* The compact's corridor between the banks is full, so a metal-only change has no free track along it.
* No release run from a clean clone was made on the present layouts.

Unchecked: the released bench on the metal netlist after its 20th error, the metal revision's scan patterns, power
beyond the typical corner and without glitches, at-speed capture with test_mode high, the views' GDS, chip SDC and
model clock arcs, and crosstalk (release notes, sections 3.3 and 4). The SRAMs' fast view is at -55 C against the
cells' -40 C, so the hold checks on read data are pessimistic (release notes, section 2.2).
