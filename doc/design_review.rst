.. ============================================================================
.. design_review.rst  Review findings of the ULSC plan and their cover
.. ============================================================================

=====================================================
ULSC uplink synchronization controller: design review
=====================================================

1. Findings
===========

The plan was reviewed by reading, against the requirements, before design work started, and a second reading of the
plan followed. Each finding below gives the failing case, its severity, the fix now in the specification, and the test
or run that covers it. Every cover named below has been run and passes.

.. list-table::
   :header-rows: 1
   :widths: 5 7 34 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - An asynchronous reset that lands just before the core edge that captures an OAM write lets the core see the
       request with some address bits cleared, and another user's entry is overwritten. A core reset clears the
       command valid inside the burst builder's capture window.
     - Each reset port reaches only its synchronizer's first stage, and every domain reset asserts and releases on
       an edge of its own clock. Each domain sees the other's reset through a timed register. The core starts no
       request while the AXI4-Lite domain reset is high, and the slave takes a request only at an edge at which its
       valid and ready are both high.
     - Bench runs reset_core, reset_axil, reset_both and reset_phases, reset_axil with an idle AXI4-Lite reset after
       a window and a reset that falls with the readys high (runs r42 to r48); recovery and removal slack in
       sign-off (run r08).
   * - R2
     - high
     - SRAMs power up unknown, so the first window reads unknown configuration and state and sends a command with
       unknown fields, or drives the command valid unknown.
     - After each core reset all eleven banks are zeroed with the estimate ready low, and the receiver discards beats
       up to the first tlast. A disabled user sends no command.
     - Bench runs reset_core and malformed (stream starting mid-window); the four-state X check (make xcheck) on the
       RTL; sign-off's gate-level simulation from random and all-ones starts (run r08).
   * - R3
     - high
     - A first path on a rising edge (3000, 6000, 8999 with the peak at f + 2) puts the parabola's vertex thousands of
       lanes away. The end lanes lack a neighbour, and a threshold above every lane leaves no first path.
     - The offset is limited to two eighths by comparisons, and is zero at the end lanes and where the parabola is not
       concave. A no-path flag holds SS.
     - Model tests at SEARCH_SPAN 24, 28 and 32; bench run first_path at the design's span of 24 and at 32
       (make bench-span32).
   * - R4
     - medium
     - With the command ready low for 300 cycles the fifth command finds the FIFO full, but the state was already
       written as if it had been sent.
     - FIFO occupancy after E13 enters the decision. A command that cannot enter is dropped and counted, and the state
       keeps its loop fields.
     - Bench run stall.
   * - R5
     - medium
     - Firmware writes a user's state between the pipeline's read and its write-back, and the write-back erases it. A
       32-bit write into a 64-bit word with the bit mask tied high needs a read-modify-write that races the same way.
     - OAM writes to an entry in flight are held until the write-back. The bit-mask pins carry the write strobes.
     - Bench run oam_inflight.
   * - R6
     - medium
     - An OAM read of a profile bank during traffic has no register but the pipeline's old-profile register, so either
       the reply or the update is corrupted.
     - A separate OAM read register on each bank's output, each loaded only by its owner's reads.
     - Bench run oam_inflight (reads of all eleven banks during traffic).
   * - R7
     - medium
     - A one-cycle core pulse can fall between two AXI4-Lite clock edges and be missed, and a one-cycle AXI4-Lite pulse
       is seen by two core edges and acts twice.
     - Every crossing signal is a level held until acknowledged.
     - Bench runs oam_inflight and reset_phases, with the bench's check that each request gets exactly one response.
   * - R8
     - medium
     - Channels of 130 um start near 68% cell density and each west mouth carries about 416 signals against about 309
       tracks a layer.
     - Channels S1 and S2 widened to 200 um. Lane compares and partial reductions move into the slices.
     - Global-route runs of the designed floorplan with their overflow, in run r06.
   * - R9
     - medium
     - An SRAM clock offset of 0.3 ns plus a register-tree spread of 0.33 ns exceeds the 0.6 ns skew limit, and the
       plan's input hold figure was below the Liberty's.
     - SRAM clock pins balanced with the registers, one delay cell planned per driven SRAM input, hold figures taken
       from the Liberty.
     - Clock-tree run with the insertion and skew report over registers and SRAM clock pins, and the hold-buffer area
       report (make clock-tree-check and hold-area-check, run r08).
   * - R10
     - medium
     - The corridor was drawn at the core's centre line, where a script would cover half of the west column.
     - The corridor is placed 784.48 um east of the west column, and the clock pin follows it.
     - Floorplan check in CI (macro positions, keep-outs, pin sides).
   * - R11
     - medium
     - During a long core reset every address is in the core domain, so firmware cannot read anything.
     - A status register in the AXI4-Lite domain shows the core's reset and initialization state at all times. Core
       addresses still wait, because no port may accept a transfer while the logic behind it is in reset.
     - Bench run reset_core (status polled during reset, a core access in the first cycle after initialization).
   * - R12
     - high
     - An OAM write held for a write-back waits forever when the window was read at beat 16 and then failed its tlast
       check, was cut by an estimator reset, or belongs to a disabled user that writes no state.
     - The banks are read at E2, after the window has passed its checks, and the hold ends at the fixed write-back
       edge (E6 or E15) whether or not a write occurs.
     - Bench run oam_inflight (writes to disabled users' entries and to users whose window fails its checks).
   * - R13
     - medium
     - With ALPHA 7 the profile update's plain shift leaves a dead zone: a noise lane of 100 under a cleared profile
       stays at 0, the noise floor reads 0 and the SIR far too high.
     - A pseudo-random dither from 0 to 2^ALPHA - 1 is added before the shift, from a specified shift register with
       a reset seed, so the model stays bit-exact.
     - Model test of the dead-zone example; every bench run compares the dithered profile bit-exactly.
   * - R14
     - medium
     - The divided clock can reach its port later than the core clock, and a hold-critical path between the clocks
       fails in silicon although it signs off with aligned ports.
     - A maximum skew of 0.10 ns between the clock ports is an integration requirement, and it is added to the setup
       and hold uncertainty between the two clocks in every mode.
     - The func and shift constraints, timed by sign-off's slack check (run r08).
   * - R15
     - medium
     - With the clock gates' test enable driven by scan_en or test_mode, every gate stays open in capture, and a stuck
       functional enable cannot be detected.
     - The test enable is scan_en alone, so the gates follow their functional enables during capture.
     - Scan check (make scan-check, run r08): every clock gate's test enable is driven from scan_en.
   * - R16
     - high
     - The AXI4-Lite side sees the core reset one AXI4-Lite cycle late, so it can accept a core request while the core
       is already in reset, with no defined outcome.
     - The core reset raises a warning first and asserts four core cycles later. The AXI4-Lite side lowers its ready
       signals on the warning, and a request accepted before that ends with SLVERR.
     - Bench run reset_phases (core reset at every cycle of a transfer).

2. Production revision
======================

The production ECO brought the hazards below to light. Each gives the failing case, its severity, the fix or the reason
for none, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 7 34 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - high
     - Timing repair on the routed base may resize a register or a clock-tree buffer, or the legalizer may move one
       to make room, which changes the signed-off clock tree and the scan order.
     - The ECO marks registers, clock gates, the lockup latch, the clock-tree cells and the macros dont-touch and
       fixed before any repair, and legalizes only the cells that it added or resized.
     - Sign-off's frozen check and the own frozen-cell check (make prod-frozen-check, refusing a moved register, a
       resized clock buffer and a flipped macro), run r11.
   * - P2
     - medium
     - Sizing drivers up for the transition limit speeds short paths, so a hold fix done first can be undone. On the
       base the worst hold slack at 60 ps fell from 0.106 to 0.087 ns after the transition repair alone.
     - Hold is measured and repaired after the transition repair in each round, on the extracted wires.
     - Sign-off's slack check at 60 ps (hold +0.090 ns at the fast corner), run r11.
   * - P3
     - medium
     - A hold delay cell costs setup on a path that is also near its setup limit.
     - Hold repair keeps a setup margin of zero and no hold end needed a cell, so no setup was spent. Setup WNS rose
       to +0.484 ns because the slowest edges lay on the worst paths.
     - Sign-off's slack check at the slow corner, run r11.
   * - P4
     - medium
     - The corridor carries a placement blockage, so a miss next to it would have its buffer legalized far away.
     - The measurement gives the free share around each miss. Every miss had 20% or more free sites within its
       40 um tile, so the blockage stays.
     - make prod-measure (reports measured_slew_misses and measured_hold_misses), run r11.
   * - P5
     - low
     - The incremental router rewires neighbours of changed nets, clock nets among them, which could shift clock
       arrivals after sign-off of the base.
     - None needed: no clock net changed connection, and the clock tree is timed again on the production layout.
     - Own clock-tree check on sign-off's SPEF (2.144 ns insertion, 0.384 ns skew) and sign-off's clock check,
       run r11.

3. Spare cells and the metal revision
=====================================

The plan for spare cells in the base and the metal-only change of ``ulsc_prod_m1`` was reviewed once by reading,
against the design as released in 1.0 (findings S1 to S4). The specification change and the spare plan were then read
again against the RTL, the spare step, the floorplan check and the metal map by a reviewer with no part in them
(findings V1 to V16). Each finding gives the failing case, its severity, the fix, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 7 34 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - The released bench reads IDENT in every run and expects revision 0x01, and its workload already has users with
       two windows without a path in a row. On the metal netlist every run fails, most of them outside the changed
       cases, and the bench stops at its 20th error.
     - Differential check: the model gives each case's expected values at both revisions, the patched bench passes on
       the metal netlist, and the released bench on the metal netlist must fail with each failing line accounted for
       as an IDENT read or an item where the revisions differ (``scripts/bench_diff.py``). The cut-off is stated.
     - make bench-diff on the metal netlist and make bench-diff-bad (a stray line, an IDENT-only design and the
       released design refused), run r16; sign-off's bench and gatesim on the patched bench, run r15.
   * - S2
     - high
     - Rule 1 was stated both as "the previous window found no path" and as "LAST_NO_PATH of the state read", which
       differ for a disabled user, while RESTART stays set, after a framing error and after an OAM write of the state.
     - Rule 1 is defined by the state read alone, with its consequences for each case (specification, section 4.6).
     - Bench run no_path_tpc (two and more windows without a path, one, RESTART held, a disabled user, a bad window,
       a dropped command and OAM writes between) against the model at the metal revision, and the model's tests of
       revision 2, run r15.
   * - S3
     - high
     - LAST_NO_PATH is not captured at E3 and the SRAM output can change before E14, so the change needs a register
       and a hold mux. A spare flop off the tree, or one with its scan enable tied, or one added after stitching,
       fails the frozen clock-tree or the scan check.
     - Spare registers are the design's scan flop, clocked from the tree, created between global placement and
       stitching with D and reset tied, each paired with a spare mux, within a reach bound (specification, 7.4).
     - Base sign-off with spares (frozen N/A, equiv, crossings), run r13; scan shift through all chains on the three
       revisions; make check-floorplan and check-spares-bad; metal map record of distances and timing, run r15.
   * - S4
     - medium
     - A miss of the metal revision could stand in signoff/pending while the release bars allow nothing open.
     - One rule: v1.1 is tagged when all three revisions pass with the release bars.
     - The release run of make signoff from a clean clone, run r17.
   * - V1
     - high
     - The metal patch held the RTL and model changes only, so the case generator rejected ``--revision 2``.
     - One patch, ``eco/ulsc_prod_m1.patch``, holds the RTL, the model, the case generator and the bench.
     - make metal-sources from a clean clone, run r17.
   * - V2
     - medium
     - The reach was derived from the NOR2, but the OAI21 is weaker (0.75 ns at 48 fF), and the input slew was not
       given.
     - The reach is given for every spare output at a stated input slew. The XOR2, AOI21 and OAI21 drive wires
       beyond their reach through the spare buffer.
     - make check-spare-reach and check-spare-reach-bad (a 250 um bound refused).
   * - V3
     - medium
     - The bound limits transition on one wire and gives no setup allowance, while a change joins several nets.
     - The specification gives the delay of a NOR2 at the bound and the setup slack that two spare stages need. The
       metal record gives the reach of every joined pin and the slack of the changed paths.
     - Metal map record and sign-off's slack check on the metal revision, run r15.
   * - V4
     - medium
     - The metal map chose the nearest spare group without looking at its register's clock.
     - The map takes only groups whose register is on the clock that the change needs, traced through the tree.
     - make metal, run r15 (the TPC change on a ``core_clk`` group).
   * - V5
     - medium
     - The floorplan check read the routing points of a routed DEF as connections, so tie nets seemed to have up to
       90 loads.
     - Connections are read ahead of the first option of each net, and the tie rule covers the spare ties.
     - make check-free-sites on the routed base, run r13.
   * - V6
     - low
     - The check held only the register's D and reset, not the gate inputs and outputs.
     - Every spare input must be on its group's tie nets and every output open, and the register on the scan enable
       tree.
     - make check-spares-bad (a spare NAND2 joined to scan_en refused).
   * - V7
     - low
     - The grid alone does not bound the reach when a group is placed off its box centre.
     - The spare step stops when a group's register or mux lies too far from its box centre, and the check measures
       the reach.
     - make layout and make check-floorplan, run r13.
   * - V8
     - low
     - Two groups on ``axil_clk`` had replaced core groups, so 20 core registers lay beyond reach of a core spare.
     - The ``axil_clk`` groups stand beside the core groups, and the check holds reach for each clock.
     - make check-floorplan (spare clocks), run r13.
   * - V9
     - low
     - The limits of the set for an unknown change were not stated.
     - Section 7.4 states what the set serves and what needs a base-layer change.
     - None needed: a statement of scope.
   * - V10
     - low
     - Section 10.1 said the state written is the same in every revision, but TPC_TOTAL differs.
     - The fields and their rules are the same, and TPC_TOTAL follows the TPC sent.
     - Bench run no_path_tpc (final state reads), run r15.
   * - V11
     - low
     - "While RESTART is set" did not say which RESTART sample counts.
     - RESTART is the window's configuration read at E2.
     - Model tests of revision 2 (RESTART held and released), run r15.
   * - V12
     - low
     - "Up once and then down" is untrue when a dropped command or an OAM write comes between.
     - The sentence refers to those cases.
     - Bench run no_path_tpc (users 206, 215, 64, 113), run r15.
   * - V13
     - low
     - The spare registers were called scan cells, which the size table uses for the scan-enable tree.
     - They are called registers added to the chains.
     - None needed: wording.
   * - V14
     - low
     - A comment named five regions where six are listed, and the spare count was a setting, not the rule.
     - The comment is corrected, and the check computes the count from the grid rule.
     - make check-floorplan and check-spares-bad.
   * - V15
     - low
     - The metal map finds its nets by structure, so its correctness rests on equivalence.
     - The map stops on any structure it does not expect, and make signoff runs the equivalence proof of the metal
       netlist against the patched RTL, and against the frozen RTL, which must fail.
     - make equivalence-metal and equivalence-metal-bad, run r15.
   * - V16
     - low
     - The used spare register captures functional data, so the production scan patterns no longer hold.
     - Section 10.3 says the patterns and chain map are generated again for the metal revision.
     - Scan shift check on the metal netlist, run r15.

4. Compact derivative
=====================

The plan of the compact derivative ``ulsc_compact`` was reviewed once by reading, against the requirements and the
released layouts, before its layout (findings C1 to C5). Specification section 11, as the final floorplan builds it,
was then read by a reviewer with no part in it, against the requirements, the specification and the run records of
the released and compact layouts (findings K1 onwards). Each finding gives the failing case, its severity, the fix or
the reason for none, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 7 34 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - high
     - If the compact ends three floorplans at a small setup miss, the miss stands in a pending list, and under the
       release bars nothing may be open, so the release run fails and release 1.2 could never be tagged, although a
       missed target is meant to stay listed while the work goes on.
     - The rule is stated: after three well-founded floorplans that miss, the miss stays pending with its best figures
       and cause, the three released revisions are signed off with the release bars, the compact runs without them and
       its best routed database is handed off, and the README says that it is not signed off. The compact passed
       sign-off on its third floorplan (F5), so the release runs all four revisions with the bars.
     - Compact sign-off, run r22; the release run of make signoff from a clean clone, run r24.
   * - C2
     - high
     - The base's pin, grid and spare scripts are written around the base's macro rows. Making them serve the compact
       re-hashes the base's stages, and one moved pin rebuilds ``ulsc_prod`` and ``ulsc_prod_m1`` on new base layers
       while the metal revision's frozen check still passes against the rebuilt production DEF.
     - The compact has its own settings, floorplan, pin, grid, spare and clock-trunk files in ``flow/compact/`` and
       shares only the library procedures and the stages that read no outline. The routed DEFs of the three released
       revisions built on main must equal those of a clean build of release 1.1 by content hash.
     - make released-defs-check (the hashes of a clean v1.1 build at eight threads) and released-defs-check-bad (a
       moved cell refused), in make signoff; runs r23 and r24.
   * - C3
     - medium
     - Section 7.2 counted about 416 tracks a layer on Metal2 to Metal5 at a 200 um mouth, but only the layers that run
       east to west cross a west mouth, after the router's adjustments and the grid stripes: about 4.3 tracks per um,
       half the stated figure. A channel sized on the old basis overflows, as S2 did in run r10 with all four slices
       leaving through one mouth.
     - Section 7.2 is corrected. Section 11.6 counts tracks per layer that crosses each boundary, at its pitch, after
       adjustments and stripes, and counts signals from the compact's unit placement with all four slices of a
       channel through one mouth.
     - The placed F5 layout's nets across each boundary (``scripts/cut_usage.py``) and its global route with usage and
       overflow by layer, run r20.
   * - C4
     - medium
     - CI placed and checked only the base, so a change to a shared step could put the compact's estimate pins off
       their range or a spare group beyond 200 um, unseen until the next whole sign-off.
     - CI places the compact through global and detailed placement, runs sign-off's early check on its placed layout,
       and runs the floorplan and outline checks with its settings, with a bad compact layout that each refuses.
     - CI steps compact-place, compact-early, compact-floorplan, compact-floorplan-bad, compact-outline and
       compact-outline-bad.
   * - C5
     - medium
     - The locked pending list holds one row ``*``, so a row for a released revision also passes the lock check, and an
       ordinary make signoff could report SIGNOFF OPEN for it.
     - Not taken: the locked pending list stays open to the project while the bench is locked. The released revisions
       are held by the release bars, under which nothing may be open, and by the DEF comparison of C2. No pending
       list is committed.
     - The release run of make signoff from a clean clone, run r24, and the DEF comparison of C2.
   * - K1
     - high
     - Section 11.6 planned 84 and 116 signals in the corridor against 175 tracks, but left out the bank controls to
       every slice, the loop's wires to the state bank and slice 6's wires from S3. The routed layout carries 176 to
       193 nets there, 100% to 110% of the estimate, and Metal2 holds 84 to 88 of its 96 tracks. No check applied the
       85% rule to the corridor alone.
     - Not fixed in the layout: it routed with no overflow and no violation and passed sign-off (runs r21, r22), and a
       wider corridor means a new floorplan. Section 11.6 gives the routed counts and says that the 85% rule is not met
       in the corridor, that a later metal-only change has no free track along it, and that about 61 um taken from the
       column (which uses at most half of its tracks) would meet the rule. ``scripts/cut_usage.py --routed`` counts
       the nets across each boundary of a routed layout. The README lists the miss.
     - ``scripts/cut_usage.py --routed`` on the routed layout, run r21; sign-off's routing and DRC, run r22.
   * - K2
     - medium
     - The plan put est_rx and the combiner (76,200 um2 of cells in run r13) at the column's foot, which has 69,216 um2
       of open sites. Two fifths of their registers spread into the south band and S3, which raised S3's mouth to 207
       nets against 57 planned and the column cut at R5's foot to 90% of the column's own tracks.
     - Section 11.4 gives them the foot together with the west ends of the south band and S3, and section 11.6
       explains the counts at S3's mouth and R5's cut from that spread.
     - ``scripts/unit_regions.py`` and ``scripts/cut_usage.py`` on the placed layout, run r20.
   * - K3
     - low
     - The worst case counted from the slice ports (406 signals a mouth) is exceeded in the routed layout: 476 nets at
       S2's mouth and 370 at S1's, because the column's and the south band's units have cells on both sides.
     - Section 11.6 judges the mouths by the routed count as well (44% to 55% of their tracks).
     - ``scripts/cut_usage.py --routed``, run r21.
   * - K4
     - medium
     - Section 11.9 promised delay buffers ahead of a late tap by ECO, but the ECO stage freezes the clock tree, no
       flow stage stops on skew, and the margin left on the base's 0.49 ns was about 0.01 ns, not 0.1 ns.
     - The claim is removed. Section 11.9 says that skew is judged on the routed layout by the own clock-tree check on
       sign-off's extraction, and that a layout that missed would need a new tree. F5 measured 0.277 ns.
     - make compact-clock-tree-check, run r22.
   * - K5
     - low
     - Several figures of section 11 disagreed with the files: the unit areas of 11.2 summed to 140,700 um2 against
       143,300, the corridor's width and the east banks' position, the base's channel densities, Metal1 said to carry
       no routes, the south pins' spans and ``core_clk``'s x, the farthest clock sink, and figures attributed to run
       r20 whose record did not hold them.
     - Each figure is corrected against the layout, and run r20's record holds the placed densities, the spare reach
       and the registers by region.
     - ``flow/compact/plan.py``, the pin-order tables of the integration notes, and run r20's record.

5. Speed grade
==============

The plan of the 150 MHz speed grade ``ulsc_150`` was reviewed once by reading, against the requirements, the locked
limits, the bench and the released design, before its layout (findings G1 to G5). Specification section 12, as the
first layout built it, was then read by a reviewer with no part in it, against the requirements, the specification,
the released runs and the signed-off layout, with timing of its own on the layout (findings H1 onwards). Each finding
gives the failing case, its severity, the fix or the reason for none, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 7 34 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - high
     - A pending list with the one row ``*`` matches a released revision's items as well as the speed grade's. A change
       that breaks a released revision's bench could be listed as a narrowing of ``*``, CI's function checks would end
       SIGNOFF OPEN with exit 0, and the break would land.
     - The locked list holds ``ulsc_150:*`` for sign-off's items and ``ulsc_150_*`` for the own checks' keys. The
       project lists nothing, so every revision's items must pass.
     - Sign-off's lock check in CI (signoff-function and speed-function) and in every sign-off run.
   * - G2
     - high
     - No compact hash was on record, and a reference written after an RTL edit or a change to a shared stage would
       match moved DEFs.
     - The reference was the first commit of the speed grade's work, from a clean build of commit 719f027 at eight
       threads, with the full SHA-256 of the four routed DEFs; it equals the digests of a clean build of da80700 and is
       not rewritten. The flow's new settings default to the base's behaviour.
     - make released-defs-check over four revisions and released-defs-check-bad (a moved cell in the base and in the
       compact refused, the others taken), in make signoff; the release run.
   * - G3
     - medium
     - At 6.666 ns the read path leaves about 0.45 ns for the DOUT wire and any lag of the bank's clock. A tree with
       read registers at 1.70 ns and their bank at 2.25 ns meets the 3.0 ns and 0.6 ns limits and fails the read path.
     - Section 12.3 lists every term with the register's own setup, and the clock plan holds each bank's clock back
       against its earliest read register (section 12.4). The own clock-tree check reports each bank's lag.
     - make speed-clock-tree-check and its bad case; sign-off slack, run r26 (banks -0.098 to +0.012 ns).
   * - G4
     - medium
     - An added stage moves the FIFO-full decision from after E13 to after E14. With four commands queued and
       ``m_cmd_tready`` low through E13 and high at E14, the released design drops the window and the changed one sends
       it, and the released stall case never ends a stall at E14.
     - No stage is added, so the drop is decided from the occupancy after E13 as released. The stall case gains three
       windows whose stall ends at E13 and three at E14 of a window that finds the FIFO full, generated and confirmed by
       the model, and every revision runs them.
     - The stall run of the bench on the five revisions' RTL and gate netlists, in each sign-off run; make
       stall-case-bad, in which a FIFO that reports full from its occupancy after E12, and one after E14, each fail
       the stall run alone (the stall case of release 1.2 passed both).
   * - G5
     - medium
     - The metal revision's patch anchors on the loop's E3 read registers and E14 decision, which a retimed speed grade
       would change, so the patch would fail or apply with fuzz.
     - rtl/, model/ulsc_model.py and model/test_model.py are unchanged, and the speed grade needs no RTL change
       (section 12.1). The case generator gained the stall windows, so the patch's three hunk headers after the stall
       case moved; its RTL hunks are unchanged. Every patch in eco/ applies with no fuzz and no offset.
     - make patch-check and patch-check-bad in CI; make metal applies with --fuzz=0; the released-DEF check.
   * - H1
     - medium
     - The SRAM input class has no budget, yet it is the layout's worst path: the write data of profile bank 0 from
       ``u_profile.write_pending`` keep +0.137 ns, below the flow's 0.15 ns routed margin. The bank is clocked 0.258 ns
       ahead of the register, and four hold buffers on a segment shared with a short path cost about 0.5 ns while the
       pin's hold has +0.202 ns. The budget formula of section 12.2 did not hold for a macro with a negative setup.
     - Section 12.3 budgets the input window (hold after the bank's clock, one period less uncertainty plus the
       macro's -0.88 ns setup) with the bank's lead, and the class is measured on sign-off's extraction. A hold repair
       that keeps 0.15 ns of setup was tried and gave the same layout to the byte, so the hold buffers came from an
       earlier stage; the path stands at +0.137 ns.
     - make speed-classes-signoff (SRAM setup +0.137 ns, run r26); sign-off slack.
   * - H2
     - medium
     - The own check's lag bound of 0.15 ns did not follow from section 12.3: the check compares late with late
       arrivals while setup takes the bank late and the register early (about 0.14 ns of derates), the register's setup
       at the DOUT slew is 0.385 ns, the loads reach 50 fF, and the configuration bank's read passes an enable mux. At
       0.15 ns of lag its read into ``u_loop.target[6]`` would fail by 0.067 ns while the check passed.
     - Section 12.3 states each term from the layout for a profile bank and the configuration bank, and derives the
       bound: 0.074 ns for the configuration bank and 0.187 ns for a profile bank. The check's bound is 0.05 ns for
       every bank, to be derived again for a new layout.
     - make speed-clock-tree-check (bound 0.05 ns, worst bank +0.012 ns) and its bad case, run r26.
   * - H3
     - low
     - Section 12.4 promised each bank no later than its target, but whole delay buffers land a bank up to 0.039 ns
       after it, and after routing two banks stood 0.007 and 0.012 ns after their earliest read registers.
     - Section 12.4 states the rounding and that routing moves the arrivals; the check's bound is what holds.
     - make speed-clock-tree-check, run r26.
   * - H4
     - low
     - Section 12.5 counted the clock's insertion into the command outputs' share, which the constraints cancel by
       timing from the mean register arrival, and treated the outputs as registered, while they pass the FIFO's read
       mux (2.01 ns). Sign-off and the port timing give +0.745 and +0.575 ns on the same ports.
     - Section 12.5 counts from the reference, gives the measured time to the pin, and says which figure the
       neighbours get.
     - make port-budgets PORT_REVISION=speed (doc/port_budget_150_east.rst) and sign-off's output_setup, run r26.
   * - H5
     - low
     - Section 12.1 and run r25 said that every class missed by less than the base's 0.30 ns margin, but the SRAM read
       class missed by 0.362 ns.
     - Both are reworded: the logic classes miss by less, and the SRAM read class by about its bank's lag.
     - Run r25's record.
   * - H6
     - low
     - The flow's final report headed with -0.752 ns and listed only shift paths that sign-off does not time in the
       functional mode; the real worst path appeared in no flow report.
     - Where the scan controls are held for setup, each timing report also writes the setup paths with them held
       (reports/STAGE_setup_held.txt).
     - build/speed/reports/final_setup_held.txt, whose core_clk group starts with the write data path at +0.138 ns.
   * - H7
     - low
     - The claim that a drop decided one edge off fails the new stall case rested on a run that no record or target
       held.
     - The two designs are patches in tests/cases/stall_bad, and a make target runs the bench on each.
     - make stall-case-bad, in make signoff.

6. Low-power revision
=====================

The plan of the low-power revision ``ulsc_lp`` was reviewed once by reading, against the requirements, the locked
limits, the bench and the released design, before its design (findings L1 to L5). Specification section 13, as first
written with the patch and a first trial layout, was then read by a reviewer with no part in it, against the
requirements, the specification and the released runs, with runs of its own on the trial layout (idle power, gate
enable timing, netlist traces, and a lockstep of the patched RTL beside the frozen RTL under the bench): findings M1
onwards. Each finding gives the failing case, its severity, the fix or the reason for none, and the test or run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 7 34 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - L1
     - high
     - ``u_oam`` loads ``access_write`` only when an access starts and keeps it, so after any OAM write the profile
       banks' shared write line stays high while no bank is selected, and all eight sit at A_MEN = 0, A_WEN = 1:
       8 x 0.5268 pJ a clock, 0.56 mW with the clock running and about 0.38 mW over the workload. The idle figure
       then depends on the last transfer. The plan had also given the banks' 4.3 mW as the scheduled accesses alone,
       while about 0.6 mW is the bank clear after reset.
     - The patch qualifies each profile bank's write pin with its select, counted as a measure (section 13.5). The
       budget splits the banks' energy by cause and carries the clear as a fixed term (0.647 mW). Idle is measured
       after an OAM write to profile bank 0 as the last transfer.
     - Run r29 (banks by cause); make idle-power-lp and idle-power-prod; the bind file's write-pin assertions and
       make lp-bind-bad; sign-off power of the revision.
   * - L2
     - medium
     - Most of the registers "with no enable" are already behind gates that open with every streamed beat, so an RTL
       enable on them saves nothing while streaming; by the RTL 2,759 registers were gated, not about 2,000.
     - Registers are classified by netlist clock and measured load rate (2,754 gated, 1,223 free-running, 457 of
       those with no enable). The RTL enables are u_loop's E4 terms and SIR products and the input registers, each
       saving weighted by the share of the run in which it acts (64.8% streaming).
     - Run r29's register classification; the comparison record of the two revisions.
   * - L3
     - medium
     - The fallback named the three parts of the one design as its three attempts, so a design ending at 3.5 mW
       idle would have been released unsigned with no measure outside the plan tried.
     - An attempt is a complete layout judged at clock-tree synthesis and recorded. The first design, then two
       further attempts each adding a different measure beyond it, before a miss may stand.
     - The run record of the revision's layouts, which lists every layout with its workload and idle figures.
   * - L4
     - low
     - The idle check runs on ``ulsc_prod`` too, whose free-running registers alone draw several mW idle; with the
       bar there, make signoff would fail, and the lock refuses a pending row of a released revision.
     - ``make idle-power-prod`` reports its figure only (11.959 mW); the 3.0 mW bar and the key
       ``ulsc_lp_idle_power`` apply to ``ulsc_lp`` alone.
     - make signoff from a clean clone.
   * - L5
     - low
     - A tree is already grown under each gate in the base, and by their activity only 36 of the 714 buf_16 switch
       every cycle, so "buf_16 throughout" overstated the tree's saving.
     - The tree's saving is predicted only from the cells that switch every cycle, by size and activity, on the
       free-running tree (418 cells, 4.603 mW).
     - Run r29's tree census; the comparison record.
   * - M1
     - high
     - The plan's own figures left the free-running tree at about 2.4 mW, which with 1.0 mW of registers and
       0.23 mW of gate clock pins predicts about 3.6 mW idle; the first trial layout of the patch read 4.414 mW,
       with 351 free-running clock cells drawing 3.235 mW.
     - The clock plan of section 13.7: the gated trees keep sizes of their own loads, each gate stands beside its
       tap, the trunk and taps take smaller cells, and the balancing chains take delay cells of 0.25 ns. The free
       running clock fell from 3.41 to 1.79 mW at clock-tree synthesis over six layouts, and section 13.6 now
       gives the idle figure of the laid-out revision.
     - make idle-power-lp on the revision's sign-off run; the layout record lists each layout's idle figure.
   * - M2
     - high
     - The trial layout lost both ``axil_clk`` spare groups (56 groups, none on ``axil_clk``), because the spare
       step counted a register as an AXI4-Lite one only where its clock pin sits on the port's net, and the request
       registers now hang behind ``u_gate_request``.
     - The spare step traces each register's clock back through the gates ahead of it to its port. The base has no
       gate on ``axil_clk`` registers, so its groups are unchanged; the revision has 58 groups, two on ``axil_clk``.
     - The revision's floorplan check with the base's regions and spares; make released-defs-check over the five
       released DEFs.
   * - M3
     - medium
     - ``make lp`` laid out the frozen RTL where the patched sources were missing, and a first layout did so.
     - ``make lp`` and its stage targets make the patched sources first, and refuse to run without them.
     - make lp from a clean clone (make signoff, CI).
   * - M4
     - medium
     - In the trial layout the gated subtrees were deeper than the base's, the free-running registers sat 15
       buffers deep, and 189 of the 377 free-running cells were one-buffer chain steps that balance them against
       the gates: insertion 2.409 to 2.794 ns, 0.21 ns under the limit.
     - The gates stand beside their taps and the gated trees are built with a skew bound of their own, so the
       chains shrink; section 13.7 gives the revision's insertion and skew from its layout.
     - The own clock-tree check on the revision's layout.
   * - M5
     - medium
     - The bank saving in sign-off's figure (about 2.5 mW) follows the write pin's static probability, while the
       energy of the profile banks' actual accesses is unchanged; the physical prediction is the one by cause.
     - Section 13.6 gives both, and judges the 16.0 mW margin on the prediction by cause. The census of the
       revision's sign-off run gives its banks by cause beside sign-off's figure.
     - make power-census on the revision's sign-off run (in make signoff); the comparison record.
   * - M6
     - low
     - The census's register energy includes each clock pin's share of its net, which the tree line removes again:
       about 0.3 mW counted twice.
     - Section 13.6 takes the register savings from the registers' own power and leaves the net to the tree; the
       laid-out figures replace the prediction.
     - The comparison record.
   * - M7
     - low
     - The gate-enable budget assumed 0.3 to 0.8 ns of lead; the gates lead their registers by up to 1.1 to 1.3 ns,
       and the port enable of ``u_gate_input`` carries hold cells, so its slack is about 1.1 to 1.5 ns, not over
       3 ns.
     - Section 13.8 gives the slack and lead of the layout. The gate enables are a path class of their own in the
       flow's class report.
     - make lp-classes on the globally routed layout, and sign-off slack.
   * - M8
     - low
     - A gate left closed in shift: none found. All 98 gates take ``scan_en`` as test enable and all registers are
       scan flops.
     - None needed.
     - make lp-scan-check through all eight chains.
   * - M9
     - medium
     - No narrowed register was found read when it does not load, but nothing in the project checked it; the mutant
       check sets aside mutants that change only a RAM's idle pins, so it cannot see the write-pin change.
     - The bind file (section 13.4) holds a shadow of each narrowed register, loaded as the frozen RTL loads it, and
       asserts equality whenever a reader takes the register, and the write pin's equality whenever its bank is
       selected, in all ten runs.
     - make lp-function (the bench with the bind file); make lp-bind-bad, four patched copies that each stop on
       their own assertion, two of which the locked bench alone does not catch.
   * - M10
     - low
     - OAM requests that meet with the changed pins: every outcome of the interface specification holds, since the
       write pin equals the frozen one whenever its bank is selected.
     - None needed.
     - The bind file's write-pin assertions in all ten runs; make idle-power-lp (macro group).
   * - M11
     - low
     - The plan's costs omitted the hold cells and the area of the trial layout.
     - Section 13.6 gives area and hold share from the revision's layout.
     - make lp-hold-area-check.
   * - M12
     - low
     - Mutant 109 survives as on the frozen RTL; draws with other seeds leave three more control survivors, one of
       them in a patched block and equivalent.
     - Listed as open in the README; the bench is locked, and the seed of the project's mutant check finds no
       survivor in the new logic.
     - make lp-function (mutants, seed 1).

7. 480-user derivative
======================

The plan of the 480-user derivative ``ulsc_480`` was reviewed once by reading, against the requirements, the locked
limits, the released specification, interface and RTL, and the kit's SRAM Liberty, LEF and model, before its design
(findings D1 to D4). The reading also found sound the single-cycle read budget against the two-cycle one, the 512-deep
macros' input setup and hold, the kit model's DOUT behaviour with the wrapper's A_REN, the widths, the address map and
IDENT 0x554C1018, the outline and stack arithmetic, the west mouths' tracks, the pins per edge and the cell ceiling.
A review of the trial layout and its records found five more faults (D5 to D9) and one in the released interface
(I1).
Each finding gives the failing case, its severity, the fix now in the specification, and the test or run that covers
it. Every cover named below has been run unless its row says otherwise, and the runs that measured a figure are
named.

.. list-table::
   :header-rows: 1
   :widths: 5 7 34 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - high
     - The first plan moved the pipeline's reads to E1 and refused OAM ahead of an E0 predicted from the beat count.
       Idle cycles may fall between beats, so once 31 beats are taken any edge may be E0. With beats 0 to 30 of user
       300 at edges 1 to 31 and the stream then idle for 100 cycles, an OAM read of configuration entry 300 accepted
       near edge 30 waits until about edge 135, far past the 32-cycle bound, and never completes if the stream stops
       there.
     - The reads stay at E2, decided from the check result registered at E0, and the read registers load at E4,
       first used at E5, so the latency stays 16. OAM is refused at E1, E3, E5, E13 and E14 only, each known from
       registers one cycle ahead, and no rule predicts E0 (section 14.5).
     - Bench run pause (the stream paused for 100 cycles after 31 beats, with OAM reads and writes of that user's
       configuration, state and profile entries during the pause, each answered within the bound); bench run edges
       (OAM requests ready at every edge from E0 to E16).
   * - D2
     - medium
     - Row R5 with three banks is 784.48 + 60 + 784.48 + 416.64 = 2,045.6 um wide, so in a core about 2,390 um wide
       the west column narrows to about 344 um over R5's height, under half of the 760 um counted on. Every
       north-south wire between the column, channel S3 and the south band passes that neck.
     - The log bank's place is chosen from the wires that each place carries. Beside the configuration bank it leaves
       a neck of 346 um with about 1,101 tracks for about 570 nets, and in the west column it sends 77 nets across
       channel S3's west mouth, so it stands in the south-east corner under S3, where its nets cross no boundary and
       the column keeps 772.8 um beside every row (section 14.9).
     - The floorplan check, which holds the column's least width, the channel heights and the log bank's corner, and
       its bad case with the log bank beside the configuration bank (make ulsc_480-floorplan-check-bad); the wire
       counts of each place on the placed trial layout (run r35).
   * - D3
     - low
     - The core reset asserts just after an edge and the clear starts at once. A reset at a read's edge sends the
       first clear write at the next edge, so the assertion that no access follows a read would fire in one phase of
       the mid-traffic reset test, although the reset discards the read.
     - Both read-path assertions of the bind file are off while the core domain is in reset or clears its banks
       (section 14.3).
     - Bench run reset_core, with a reset at a read's edge and the first window after the 512-cycle clear checked;
       the bind file's assertions in all twelve runs.
   * - D4
     - low
     - The first plan put the insertion delay 0.3 ns over the base's 2.25 ns. The base and compact trees give about
       0.8 ns per mm of clock path, and the spine to the S1 taps is about 206 um longer and the farthest west-column
       sinks about 449 um farther from their tap, about 0.5 ns more.
     - The insertion is estimated at about 2.8 ns against the 3.0 ns limit. The tree takes no detour, and the bank
       clock pins stay at the register mean. The trial layout T5's tree measured 1.776 to 2.085 ns on sign-off's
       extraction, so the estimate was high (section 14.10).
     - The own clock-tree check on sign-off's extraction (make ulsc_480-signoff-clock-tree-check): T5 had a skew of
       0.309 ns (run r35), and the layout of run r37 1.778 to 2.079 ns of insertion with 0.301 ns of skew.
   * - I1
     - low
     - The released interface counts CMD_DROPS at E14 in section 4.2 and at E15 in section 7. The drop decision is
       registered at E14 and the counter takes its new value at the next edge, E15. The same sentence of section 4.2
       also put WINDOWS, FRAME_ERRORS and RANGE_DROPS at E0 and COMMANDS at the accepting edge, each one edge early.
     - Interface section 4.2 now gives CMD_DROPS at E15 of the dropped window, the window counters at E1 and COMMANDS
       at the edge after acceptance, and names the seven revisions for which this holds. The derivative's patch changes
       neither the drop register, the counters nor any pipeline edge from E13 on, and the low-power patch only gates
       each counter's clock with its own increment.
     - A reading of the RTL and of the three patches, and a simulation of the released bench's stall and malformed runs
       and of the derivative's, with a probe that printed each counter change against E0. CMD_DROPS changed at E15
       for each of the ten drops of both stall runs, WINDOWS at E1, FRAME_ERRORS and RANGE_DROPS at the edge after a
       window's last beat, and COMMANDS at the edge after acceptance. The probe is not kept as a check, and the
       low-power revision was read but not simulated.
   * - D6
     - medium
     - A read register capturing from a 512-deep bank in a scan capture cycle sees the two-cycle read in one cycle. A
       bank may be read at the last shift edge, its word settles about 6.8 ns later, and the banks are not scanned, so
       the captured value is unknown, and a chip test pattern that expects a value there fails on the tester.
     - Specification section 14.13 and integration section 14.6 list the 1,128 read registers in 17 patterns of the
       routed netlist, which the chip's test patterns must mask, and say that a second capture pulse is not safe by
       itself, because each load enable is a scan register set apart from its bank's enable.
     - The capture-mask check on the routed netlist, which finds every register that a bank's DOUT pins reach and no
       other endpoint (make ulsc_480-capture-mask), and its bad case, a netlist with the RESTART read register
       renamed, refused for the unnamed register and the empty pattern (make ulsc_480-capture-mask-bad). No test
       pattern has been generated or run.

   * - D5
     - medium
     - Trial T5's first extraction had no miss, so no repair round ran, and with a routed hold floor of 0 it ended at
       +0.015 ns of hold at the fast corner and 0.775 ns of transition against 0.8 ns. A small change in extraction or
       fill turns either into a miss at sign-off.
     - The derivative's settings give a routed hold floor of 30 ps and a core-net transition target of 0.72 ns for the
       repair rounds on the extracted wires. A second round then ran, hold rose to +0.121 ns and the worst core net fell
       to 0.571 ns at sign-off, for 1,215 more hold buffers and a hold share of 3.80% of cell area against 8%.
     - Sign-off run r37, and the hold-share check with its bad case (make ulsc_480-hold-area-check, run r37).
   * - D7
     - low
     - Sign-off's rtl check of each revision compares about 50 points on random cycles rather than by proof, and the
       records said that the equivalence tool's proof covers them without stating that it proved every point.
     - The equivalence job prints the compare points proven, undecided and unproven from the tool's report and fails on
       any point left undecided, even with a pass from the tool. The release record's table gives the counts of all
       seven revisions from the release run's own logs. A pass shows every port and macro pin equal; registers are
       compared freely, so the combiner's power registers are not compare points of their own (run r39).
     - The seven equivalence jobs of the release run, the derivative's routed proof and its bad cases, a netlist with
       one gate changed and a report with an undecided point (make ulsc_480-equivalence-bad,
       ulsc_480-equivalence-summary-bad), and the table's bad case (make equivalence-table-bad).
   * - D8
     - low
     - The derivative's bench copy does not see a repeated OAM access (mutant 17, ``~oam_done`` stuck at 1). Only the
       bind file's one-access assertion stops it, and sign-off's mutant runs have no assertions.
     - None in the bench. The repeated access writes the same word again or reads it again with the result discarded,
       so no port shows it, and sign-off's bench may not reach inside the design, so it cannot count accesses at the
       bank wrappers. The count stays in the bind file, whose assertions run with the bench's twelve runs.
     - The bind file's runs (make ulsc_480-bind-runs) and its bad patch oam_access_repeated (make ulsc_480-bind-bad),
       in CI and in make signoff.
   * - D9
     - low
     - Two makes hashing the same RTL at once failed once, on the content stamps' shared temporary file. make signoff
       and CI start steps side by side, so a release run could fail without a cause in the design.
     - Each stamp is written to a temporary file of its own and renamed into place, and the patched sources, synthesis
       and layout stages run under a lock, so that a second make waits and then finds the target current.
     - make build-race-check, two makes started together three times on an empty build folder, and its bad case with
       the old rules (run r36).

A second reading of specification section 14, by a reviewer who had no part in it, worked the edges E0 to E16 against
OAM requests to every bank kind, the read and input path budgets with the kit's Liberty, the outline, stack, column
and channel arithmetic, and the clock tree on the larger die through the section and the first measurement (run
r34). It found the grant rule, the holds, the bound of 32 core cycles, the latency, the reset lengths, the address map,
IDENT and the command word sound, and five faults, N1 to N5. The section was then brought to the measured layout.

.. list-table::
   :header-rows: 1
   :widths: 5 7 34 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - N1
     - high
     - The clock plan estimated only the insertion delay. On the first floorplan the tree's sinks arrived at 1.770 to
       2.422 ns (run r34), a spread of 0.652 ns against the 0.6 ns limit, with the west column twice the base's width.
     - Section 14.10 gives the measured tree and how its skew is held. r34's spread and the 0.715 ns read on a
       globally routed DEF are on the placement estimate, which prices clock wire at about 2.5 ohm per um; on
       sign-off's extraction of the routed trial T5 the sinks arrive at 1.776 to 2.085 ns, 0.309 ns of skew.
     - The own clock-tree check on the routed trial layout T5 and sign-off's clocks check on it (run r35, 0.309 and
       0.294 ns). The check on the signed-off layout has not been run.
   * - N2
     - medium
     - The macro input paths stay single-cycle and had no budget. The write data fan out from one register to eight
       banks over a stack about 1,100 um tall, and run r34 measured profile bank 1's A_DIN[43] at -0.036 ns.
     - Section 14.3 gives the input-path budget, with the 512-deep macros' setup and hold equal to the 256-deep ones
       and the hold met by the delay cells of section 6.2.
     - The trial layout's bank input paths (run r35, worst +1.224 ns at profile bank 2's A_MEN on T5) and sign-off's
       slack check on the routed T5 (setup +0.436 ns, hold +0.015 ns, a thin hold margin that the closure must
       widen).
   * - N3
     - low
     - Section 14.6 said that nothing reads the pipeline's read registers between E3 and E4, but the loop registers
       its terms (accumulator base, incremented counts and totals) from them at E4 in the base.
     - Section 14.6 now says that these terms follow at E5 and are first read at E14, so the move costs no stage.
     - Bench runs workload and oam_inflight (latency 16); the bind file's load assertion and its bad patch
       pipeline_load_early (make ulsc_480-bind-bad).
   * - N4
     - low
     - The section kept the plan's estimates where r34 had measured: 561,218 um2 of placed cells against 540,000, which
       gives 52.65% on the estimated outline, and 37,252 instances against the plan's 35,500.
     - Sections 14.3, 14.8, 14.10 and 14.11 take the measured figures, and section 14.12 derives the outline from the
       trial layout's placed cell area.
     - The outline check and its bad case, an outline derived from the synthesized area (make
       ulsc_480-outline-check, ulsc_480-outline-check-bad).
   * - N5
     - low
     - The region table gave the west column as 758 um wide and also 341 um beside row R5, and channel S3 both from
       x 341 and from x 758, so its density and the neck could not both be read from it.
     - Section 14.9 gives each region as a box in um. With the log bank in the south-east corner there is no neck,
       and the column is 772.8 um wide beside every row.
     - The floorplan check and its bad case (make ulsc_480-floorplan-check-bad).

The derivative's bench is the locked bench with the derivative's changes, made by the derivative's patch. The table
lists each difference. None removes or loosens a check.

==================== ==================================================================================================
Part                 Change
==================== ==================================================================================================
widths               ``s_est_tuser`` 10 bits (the reset scrambler too), ``m_cmd_tdata`` 24 bits, command tables 24 bits
cases                read from tests/cases/ulsc_480/, stream lines of 44 hex digits, command lines of 6
windows              a good window has a cell of 0 to 11 and a slot of 0 to 4, user addresses 0 to 479, enables for 512
                     entries
command check        USER from bits [16:8], and a new check that bits [23:17] are zero beside the whole-word compare
address map          the derivative's bank bases and core ranges, scratch and pending words in configuration entries 511
                     and 510, the register-map check on the derivative's gaps, strobe checks on entry 509, the bank sweep
                     of reset_phases over 512 entries with its watchdog doubled for twice the words
IDENT                bits [31:8] must read 0x554C10
clear                512 cycles until ``s_est_tready`` rises, with the released slack of 32 cycles
runs                 edges and pause added, twelve in all; reset_core gains core resets at E1, E2 and E3 of a window
                     and at clear cycles 53 and 289, each followed by zero reads and a checked window
own windows          commands of the windows that the bench streams itself are checked for user, zero bits, sequence
                     and a latency of 16 to 18
==================== ==================================================================================================

Sign-off's mutants on the derivative's RTL left two survivors in the derivative's own logic with the project's seed,
numbered 17 and 23 in that draw. The table gives each survivor of the project's seed and of seed 2, and the test that
now catches it or the reason that none can.

========== ============================================= =============================================================
Mutant     Change                                        Test or reason
========== ============================================= =============================================================
23         a slice's OAM read register loads one edge    caught by bench run pause since the macros' two-cycle
           early (``oam_waiting`` inverted)              simulation model (section 14.3) spoils the early word
17         ``~oam_done`` stuck at 1 in the profile       the repeated access writes the same word or reads it again
           banks' OAM grant, so a request makes a        before any pipeline access, so no output changes in the
           second access in the cycle after it ends      bench; the bind file's one-access assertion stops it (bad
                                                         patch oam_access_repeated, make ulsc_480-bind-bad), but
                                                         sign-off's mutant runs are built without assertions
106        the abort condition of a core request         the released survivor 109 of the frozen RTL: the abort answer
           (``core_busy_seen`` stuck at 0)               comes 9 core edges after the warning instead of 7, inside the
                                                         interface's limit of 19
96, seed 2 ``old_pending`` without its reset             it reloads only the dither and alignment registers during
                                                         reset, which every window loads again at E3 before use; read
                                                         from the RTL, not proved
========== ============================================= =============================================================

With the two-cycle model and the bind file before its one-access assertion, the project's seed caught 29 of 30 mutants
over all modules (17 surviving) and 19 of 20 in control logic, and seed 2 caught 30 of 30 and 19 of 20. The
one-access assertion's connections renamed two nets of the loop in sign-off's reading of the RTL list, which redrew
the project's seed: the new draw no longer holds mutant 17's change and catches 30 of 30 and 19 of 20, with 106 the
only survivor. Mutant 17's change stays covered only by its bad patch and the bind file.
