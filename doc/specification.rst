.. ============================================================================
.. specification.rst  ULSC functional and physical specification
.. ============================================================================

=====================================================
ULSC uplink synchronization controller: specification
=====================================================

1. Design
=========

The ULSC is the uplink synchronization controller of a TD-SCDMA baseband chip in IHP SG13G2. One instance serves six
carrier-sectors of an eight-antenna array, each with five uplink slots of eight users, so 240 users in all. The joint
channel estimator streams one half-chip sample position for all eight antennas per beat. Each user's window is 32
beats, a cell-slot is 256 beats, and the stream runs at one beat per core cycle with no backpressure.

For every window the block forms the power of each sample, averages the user's 32-sample window into its stored
power-delay profile, finds the first path to an eighth of a chip, and sends one command word with the SS step and the
TPC bit to the downlink burst builder. The command is accepted at most 18 core cycles after the window's last beat
while the burst builder is ready. The typical latency is 16 cycles.

The block is one flat level, ``ulsc``, clocked at 133 MHz (``core_clk``) with an AXI4-Lite port on a 66.5 MHz clock
(``axil_clk``). It has about 34,500 instances of function as placed, 986 spare cells and eleven SRAMs. The production
revision ``ulsc_prod`` is an ECO of the routed ``ulsc`` database, and the metal revision ``ulsc_prod_m1`` a metal-only
change of the routed ``ulsc_prod`` database (section 10). The compact derivative ``ulsc_compact`` lays the production
function out on a smaller die (section 11), and the speed grade ``ulsc_150`` closes it at 150 MHz on the base's die and
pins (section 12). The ports, the command word and the register map are given in
the interface specification (ULSC interface specification).

The plan estimated about 32,000 instances. The count at ``SEARCH_SPAN`` 24, the lowest span that the function allows, is
8% above that, and the estimate is corrected here rather than the design padded or cut. The table splits the count by
kind, at placement in the span sweep (run r03, RTL before the freeze) and at placement and after routing of the
signed-off layout of release 1.0 (run r08) and of release 1.1 with its spare cells (run r13). The instance target counts
the function's cells, so the spares stand in a row of their own (section 7.4). Buffers are the repair and hold buffers,
scan cells are the scan-enable buffer tree and the lockup latch, and clock-tree cells are those that the clock ports
reach through buffers, inverters and clock-gate clock pins. The figures are counted by ``scripts/cell_census.py`` from
each layout's DEF.

============ ============ ============ ============ ============ ============
Kind         r03, placed  r08, placed  r08, routed  r13, placed  r13, routed
============ ============ ============ ============ ============ ============
logic        27,794       25,951       26,166       25,933       26,507
buffers      3,748        3,236        5,923        3,169        4,620
tie          99           550          550          550          550
scan         689          695          860          809          841
registers    3,617        3,919        3,919        3,919        3,919
clock gates  74           76           76           76           76
clock tree   0            0            1,400        0            1,387
macros       11           11           11           11           11
function     36,032       34,438       38,905       34,467       37,911
spares       0            0            0            986          986
total        36,032       34,438       38,905       35,453       38,897
fill         0            0            98,821       0            98,920
============ ============ ============ ============ ============ ============

The clock tree and repair add 13% to the placed count. The tie cells rose from 99 to 550 because each tie cell now
drives at most eight nearby loads, in place of one tie cell and a buffer tree of 629 cells across the die (run r08).

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

Both clocks come from one source. ``axil_clk`` is exactly two ``core_clk`` periods with rising edges aligned, so the
paths between the two clocks are timed as synchronous single-cycle paths of one core period. No synchronizer is used
between them. The table gives the clock figures.

============ ========== ============ =========================================
Clock        Period     Frequency    Source
============ ========== ============ =========================================
core_clk     7.518 ns   133 MHz      core_clk port
axil_clk     15.036 ns  66.5 MHz     axil_clk port, divided from the same source
============ ========== ============ =========================================

A signal that crosses between the clocks is a level held until the other side acknowledges it. A one-cycle core
pulse could be missed by the slower side, and a one-cycle ``axil_clk`` pulse would be seen twice, so neither is used.

The clock ports of the chip may arrive at the block up to 0.10 ns apart in either direction, because the divided
clock leaves a divider. This skew is an integration requirement on the chip's clock network. The block's constraints
add it to the setup and hold uncertainty of every path between the two clocks, in every mode.

2.2 Resets
----------

Each reset port reaches only the first stage of a two-flop synchronizer in its own domain (``ulsc_reset_sync``). The
domain reset therefore asserts and releases on an edge of the domain's own clock, and the clocks run during reset. Each
domain sees the other's reset state through a register of its own domain, timed as a synchronous path. The core's
request start also takes the AXI4-Lite domain reset itself, a register of the ``axil_clk`` domain, so that it starts no
request in the cycle in which that reset has cleared the request toggle. In test mode the port drives the domain reset
directly.

The core domain reset is delayed behind a reset warning. The synchronized core reset raises the warning at once and
asserts the core domain reset four core cycles later. The warning stays raised through reset, and bank initialization
follows it. The AXI4-Lite side samples the warning and lowers its ready signals for core addresses within two core
cycles, so no request is accepted while the core logic is in reset. A request that the AXI4-Lite side accepted before
its ready fell, and that has not completed, ends with SLVERR. Its access may or may not have reached the core, and the
reset and the bank initialization clear any effect it had.

The table gives what each reset alone does.

========================= ============================================================================================
Reset                     Effect
========================= ============================================================================================
core_rst_n alone          All core registers are reset, the command FIFO is emptied and ``m_cmd_tvalid`` falls. The
                          banks are zeroed (section 6.3). ``s_est_tready`` is low until initialization ends. OAM
                          requests to core addresses end with SLVERR or wait, as above. The status register stays
                          readable.
axil_rst_n alone          The AXI4-Lite slave is reset and its valid and ready outputs are low. The core keeps
                          processing windows. A core request in flight gets no response. Its access is made at its
                          usual edge, a held write at the end of its hold, or not at all if the core had not started
                          it. A write already made in a bank stays.
both                      Both of the above. The order in which they release is free.
========================= ============================================================================================

The minimum reset lengths cover both synchronizers in each direction and the AXI4-Lite abort handshake. A shorter pulse
may be missed.

============ ============================= ==================================================================
Reset        Minimum length                Reason
============ ============================= ==================================================================
core_rst_n   3 core_clk periods (22.6 ns)  one period to be captured, two for the synchronizer; the AXI4-Lite
                                           side then sees the warning and bank initialization in turn
axil_rst_n   3 axil_clk periods (45.1 ns)  two for the synchronizer, one for the core to see it through its
                                           register
============ ============================= ==================================================================

2.3 Modes
---------

The timing modes are named ``func`` and ``shift``. Scan capture is timed in ``func``.

====== ========= ========= ======================================
Mode   core_clk  axil_clk  Case analysis
====== ========= ========= ======================================
func   7.518 ns  15.036 ns scan_en = 0, test_mode = 0
shift  20 ns     20 ns     scan_en = 1, test_mode = 1, in phase
====== ========= ========= ======================================

3. Units
========

The RTL has one module per file. SRAMs, clock gates and synchronizers are used only through their wrappers.

======================= ======================================================================================
Module                  Function
======================= ======================================================================================
ulsc                    top level
ulsc_est_rx             input registers, beat count, window framing, tag and tlast checks, user address
ulsc_combiner           16 squarers, adder tree, programmable shift with saturation to a 16-bit power sample
ulsc_profile            eight profile slices, the dither generator and the read-modify-write schedule
ulsc_profile_slice      one profile bank and its lanes: window register, old-profile register, update, partial
                        maximum and sum, lane compares against the broadcast threshold, OAM read register
ulsc_peak               peak with the earliest index, lane sum, noise floor, threshold
ulsc_first_path         earliest lane above threshold, neighbour fetch, parabolic interpolation
ulsc_loop               configuration and state banks, timing error, SS and TPC decision, state write-back
ulsc_cmd_tx             four-entry command FIFO and the valid/ready port
ulsc_oam                register file, OAM access to all eleven banks, log bank
ulsc_axil               AXI4-Lite slave in the axil_clk domain, status register
ulsc_sram_256x64        wrapper of RM_IHPSG13_1P_256x64_c2_bm_bist
ulsc_sram_256x32        wrapper of RM_IHPSG13_1P_256x32_c2_bm_bist
ulsc_clock_gate         wrapper of sg13g2_slgcp_1
ulsc_reset_sync         two-flop reset synchronizer with test-mode bypass
======================= ======================================================================================

The only sizing parameter is ``SEARCH_SPAN`` (L), the number of sample positions searched and averaged, from 24 to
32. A window always has 32 beats, so throughput does not depend on L. Lane l holds beat l of the window. Lane l is
stored in profile bank l mod 8 at field l div 8, so bank b holds lanes b, b + 8, b + 16 and b + 24. Each lane is
16 bits. Fields of lanes at or above L are written with zeros.

4. Processing
=============

All arithmetic below is on integers. ``>>`` on a signed value is an arithmetic shift (rounding toward minus infinity).

4.1 Window framing
------------------

A beat is accepted when ``s_est_tvalid`` and ``s_est_tready`` are both high. Idle cycles may occur between beats. After
bank initialization the receiver discards beats up to and including the first beat with ``tlast``, so that the first
window it takes is whole.

From then on a window is the run of accepted beats that ends with a beat carrying ``tlast``. A window is good when it
has exactly 32 beats, ``tlast`` is set on its last beat only, ``tuser`` is equal on all its beats, and its cell and
slot are in range (cell 0 to 5, slot 0 to 4). A window that reaches 32 beats without ``tlast`` has a framing error and
continues, with all its beats discarded, until the next ``tlast``. A window that ends early, or whose ``tuser``
changes, also has a framing error. Each window with a framing error increments FRAME_ERRORS once. A well-framed window
whose cell or slot is out of range increments RANGE_DROPS. Only good windows update any bank or send a command, and
WINDOWS counts them. Beats discarded before the first ``tlast`` are not counted, and a window with both a framing
error and a tag out of range counts only as a framing error.

The user address is ``(cell x 5 + slot) x 8 + user``, from 0 to 239.

4.2 Power
---------

For beat k of a window, with I and Q of antenna a as 10-bit two's complement numbers, the power sample is

.. code-block:: text

   raw(k)   = sum over a = 0..7 of I(a)^2 + Q(a)^2          (23 bits, at most 4,194,304)
   power(k) = min(65535, raw(k) >> POWER_SHIFT)           (POWER_SHIFT from CONTROL, 0..7)

4.3 Profile update with dither
------------------------------

For each lane l < L, with old(l) the stored lane and p = power(l) of the window:

.. code-block:: text

   diff(l)  = p - old(l)                                  (17-bit signed)
   new(l)   = old(l) + ((diff(l) + dither(l)) >> ALPHA)   (ALPHA from CONTROL, 0..7)

``new(l)`` always lies between ``old(l)`` and ``p``, so it needs no saturation. A plain shift leaves a dead zone in
which a small difference never moves the stored lane, so a noise lane of 100 under a cleared profile would stay at
zero with ALPHA = 7. The dither is a pseudo-random value from 0 to 2^ALPHA - 1 that makes the rounding unbiased on
average, with no fraction bits stored.

The dither comes from one 32-bit shift register S, shared by all lanes:

.. code-block:: text

   dither(l) = (rotate_right(S, l) & 0x7F) & (2^ALPHA - 1)
   S_next    = {S[30:0], S[31] ^ S[21] ^ S[1] ^ S[0]}

S is reset to 0x9E3779B9 by the core reset. Every good window uses the current S for all its lanes and then advances
S by one step. Bad windows leave S alone.

4.4 Peak, noise floor and threshold
-----------------------------------

After the update, over the new lanes P(0) to P(L-1):

.. code-block:: text

   peak      = max P(l)                                   (the earliest index wins a tie)
   sum       = sum of P(l)                                (21 bits)
   noise     = min(65535, (sum x NOISE_SCALE) >> 10)      NOISE_SCALE = floor(1024 / L + 1/2)
   threshold = max((peak x PEAK_FRACTION) >> 4, (noise x NOISE_FRACTION) >> 2)

NOISE_SCALE is 32 at L = 32, 37 at L = 28 and 43 at L = 24. PEAK_FRACTION (0 to 15, in sixteenths) and
NOISE_FRACTION (0 to 63, in quarters) come from CONTROL.

4.5 First path and interpolation
--------------------------------

Lane l is above the threshold when P(l) > threshold. The first path f is the lowest such lane. When no lane is above
the threshold, the no-path flag is set, the position is 0, and SS is held. An all-zero window and a saturated window
in which noise floor and peak meet both give no path.

The interpolation uses the neighbours of f, with a missing neighbour taken as 0:

.. code-block:: text

   ym = P(f - 1),  y0 = P(f),  yp = P(f + 1)
   n  = yp - ym                                           (17-bit signed)
   d  = 2 x y0 - ym - yp                                  (18-bit signed)

The vertex of the parabola lies n / 2d lanes from f, and one lane is four eighths of a chip. The offset is that value
in eighths, rounded and limited to two eighths (half a lane) either way. It is found by comparisons, with no divider:

================================================ ==============
Condition, in order                              Offset
================================================ ==============
f = 0, f = L - 1, or d <= 0                      0
4 x abs(n) < d                                   0
4 x abs(n) < 3 x d                               +1 if n > 0, -1 if n < 0
otherwise                                        +2 if n > 0, -2 if n < 0
================================================ ==============

The position is ``4 x f + offset`` eighths of a chip, from 0 to 4 x (L - 1). A first path on a rising edge, with lane
f - 1 near zero and lanes f, f + 1 and f + 2 at 3000, 6000 and 8999, gives d = 0 and an offset of 0.

4.6 Loop
--------

Each user has a configuration entry and a state entry (interface specification, section 5). A user whose enable is
clear still updates its profile and log, but its state is not written and it sends no command. For an enabled user the
loop reads the state entry, or zeros in its place while RESTART is set, and decides:

.. code-block:: text

   sir_low  = not no_path and (peak x 4 < noise x SIR_FLOOR)
   trusted  = not no_path and not sir_low
   tpc_up   = tpc_none if no_path else (peak x 4 < noise x SIR_TARGET)
   error    = position - TARGET                           (8-bit signed)

   if trusted:   acc' = acc + error,  count' = count + 1
   else:         acc' = acc,          count' = count

   if SS_PERIOD = 0:                          ss = hold,  acc' = 0,  count' = 0
   elif trusted and count' = SS_PERIOD:
       if 2 x acc' >= SS_PERIOD x SS_STEP:    ss = advance
       elif 2 x acc' <= -(SS_PERIOD x SS_STEP): ss = retard
       else:                                  ss = hold
       acc' = 0,  count' = 0
   else:                                      ss = hold

ACC and COUNT wrap at their field widths (12 and 4 bits), and acc' is compared after the wrap. With RESTART set, the
values read are the zeros that replace the stored state. A positive error means that the path arrives later than its
target, so the user equipment is told to advance its transmission. SS is held while the SIR is too low to trust or no
path is found.

The command is offered to the FIFO. When the FIFO is full (section 5.2) the command is dropped, CMD_DROPS is
incremented, and the state is written as if no command had been sent: acc, count, SS_TOTAL and TPC_TOTAL keep the
values read. Otherwise the command enters the FIFO with the next sequence number, SS_TOTAL moves by +1 for advance and
-1 for retard, and TPC_TOTAL by +1 for up and -1 for down. In both cases LAST_POSITION, LAST_NO_PATH and LAST_DROPPED
are written and WINDOW_COUNT is incremented.

The TPC bit of a window without a path (``tpc_none``) depends on the revision, as the table gives. LAST_NO_PATH is
the bit of the state read, so it is zero while RESTART is set. RESTART here, as for the rest of the state read, is the
value of the window's configuration read at E2, so an OAM write of RESTART after E2 takes effect from the next
window.

============== =========================================================
Revision       tpc_none
============== =========================================================
ulsc           1 (up)
ulsc_prod      1 (up)
ulsc_prod_m1   not LAST_NO_PATH, so 0 (down) when it is 1 and 1 (up) when it is 0
ulsc_compact   1 (up)
ulsc_150       1 (up)
============== =========================================================

In ``ulsc_prod_m1`` a window without a path sends TPC up when the last window that wrote the state found a path or
the state is zero, as after initialization, and down when that window found none. A run of windows without a path
therefore sends TPC up once and then down until a window finds a path again, unless a dropped command or an OAM write
of the state entry comes between, as the next paragraph gives. While RESTART stays set, every window
without a path sends TPC up, because the state read is zero. These windows still store LAST_NO_PATH, so once RESTART
is cleared the next window without a path sends TPC down if the last window under RESTART found no path.

The pipeline writes LAST_NO_PATH only with the state, at E15 of a good window of an enabled user. A window of a
disabled user and a window that fails its checks leave it as it was, so they do not count between two windows. A window
whose command is dropped writes LAST_NO_PATH as any other window does, so it counts although its command was not sent.
An OAM write of the state entry sets the LAST_NO_PATH that the next window reads, and section 5.3 gives when such a
write lands. TPC_TOTAL follows the TPC bit sent in every revision. A window that finds a path decides TPC from
SIR_TARGET in every revision.

The table gives the TPC sent for a run of windows of one enabled user, starting from a zero state with RESTART clear
and every command sent. SIR marks a TPC decided from SIR_TARGET.

========================= ====== ====== ====== ====== ====== ======
Window                    1      2      3      4      5      6
========================= ====== ====== ====== ====== ====== ======
path found                no     no     no     yes    no     no
TPC in ulsc, ulsc_prod    up     up     up     SIR    up     up
TPC in ulsc_prod_m1       up     down   down   SIR    up     down
========================= ====== ====== ====== ====== ====== ======

4.7 Log
-------

Every good window writes its user's log entry with the position, the no-path flag, the peak and the upper byte of the
noise floor, whether the user is enabled or not.

5. Pipeline and latency
=======================

5.1 Schedule
------------

Edge E0 registers the window's last beat in the input register. The table gives the work registered at each later
core edge. A bank access is listed at the edge at which the macro captures it.

====== ==================================================================================================
Edge   Work registered at this edge
====== ==================================================================================================
E0     last beat in the input register; window checks complete
E1     16 squares
E2     power sum, shift and saturation; read of the eight profile banks, configuration and state
E3     power sample broadcast to the lanes; bank read data in the pipeline's read registers; each lane's dither
E4     window register of the last lane
E5     L lane updates, the profile write data; dither register advances
E6     profile write to all eight banks; partial maxima and sums in each slice
E7     peak, earliest peak index and the scaled lane sum (sum x NOISE_SCALE) >> 10
E8     noise floor (saturated) and threshold, the larger of the two scaled fractions
E9     above-threshold vector from the L lane compares
E10    earliest lane above the threshold, no-path flag
E11    three neighbour values
E12    interpolation numerator and denominator, SIR products
E13    position in eighths, log write data
E14    log bank write; timing error, SS and TPC decision, state write data
E15    state bank write; command word into the FIFO, m_cmd_tvalid high
E16    command accepted when m_cmd_tready is high
====== ==================================================================================================

The command reaches the port at E15 and is accepted at E16, which leaves two cycles of the 18-cycle budget. A stage
that grows must be paid for by another.

Lane l's window register loads at the edge E4 - (31 - l) of its window, four edges after its beat. Lane 0 of the next
window loads at E5, the same edge at which the update registers take the lane values of the current window.

5.2 Command FIFO
----------------

The FIFO has four entries. A command is dropped when the FIFO holds four commands after edge E13 of its window. A
command enters at E15, and one command leaves at each edge at which ``m_cmd_tvalid`` and ``m_cmd_tready`` are both
high. Queued commands leave in order. The latency of a command is the number of core edges from E0 of its window to
the edge that accepts it, and with the burst builder ready it is 16.

5.3 Bank schedule
-----------------

Every SRAM has one port, and the banks are scheduled by edge so that no bypass is needed. The table gives the
pipeline's accesses relative to E0 of a good window.

================== ================ ===================
Bank               Read             Write
================== ================ ===================
profile 0 to 7     E2               E6
configuration      E2               none
state              E2               E15 (enabled users)
log                none             E14
================== ================ ===================

Consecutive good windows are at least 32 edges apart, so a read at E2 always follows the previous window's writes,
even for the same user. Reading after E0, once the window has passed its checks, means that a window that fails its
checks reads nothing and writes nothing.

Pipeline accesses have priority. An OAM access takes the next edge at which its bank is free. An OAM write to a
profile or state entry whose user has a good window between its E2 read and its write-back (E6 for a profile bank,
E15 for the state bank) is held until that write-back edge, so that it lands after the pipeline's write and is not lost.
The hold ends at E6 or E15 whether or not the pipeline writes, so every accepted write completes in bounded time. OAM
writes drive the bank's bit-mask pins from the AXI4-Lite write strobes, so a 32-bit write into a 64-bit word is one
masked write. OAM read data lands in its own register on each bank's output, beside the pipeline's, and each register
is loaded only by its owner's reads.

6. Memories
===========

6.1 Banks
---------

The block has eleven single-port SRAMs.

================ ================================= ===== ==========================================================
Bank             Macro                             Count Contents
================ ================================= ===== ==========================================================
profile 0 to 7   RM_IHPSG13_1P_256x64_c2_bm_bist   8     four 16-bit lanes of every user, address = user address
configuration    RM_IHPSG13_1P_256x64_c2_bm_bist   1     target, SIR target and floor, SS step and period, enable,
                                                         restart
state            RM_IHPSG13_1P_256x64_c2_bm_bist   1     loop accumulator and counters, last results
log              RM_IHPSG13_1P_256x32_c2_bm_bist   1     last first-path result of every user
================ ================================= ===== ==========================================================

6.2 Timing budgets
------------------

Read data appears 5.15 ns after the clock at the slow corner, so every data output pin feeds a register with no logic
between. The read path budget at the slow corner is 7.518 - 5.15 - 0.25 (uncertainty) - 0.26 (5% derate on the read)
- 0.1 (register setup) = 1.76 ns for wire, skew and margin, so the SRAM clock pins need no offset and the whole 0.6 ns
skew limit stays with the register tree.

The kit characterizes the SRAMs' fast corner at 1.32 V and -55 C, while the cells' fast corner is 1.32 V and -40 C, so
fast-corner timing pairs the two views. A read at -55 C is at least as fast as at -40 C, so the hold checks on read
data, which leave the macro 1.77 ns after its clock at the earliest and hold by 1.62 ns, are read pessimistically. The
hold requirements at the macro inputs (about 0.4 ns at the fast corner) have no -40 C figure to compare, so the hold
slack at those pins, +0.15 ns in the base revision and about +0.13 ns with the production revision's 60 ps, rests on
the -55 C characterization.

Input hold at the macro pins is 1.1 to 1.4 ns at the slow corner and about 0.4 ns at the fast corner. Each driven SRAM
input is therefore planned with one delay cell, about 13,000 um2 for the eleven banks, or 2.5% of cell area against
the 8% limit on hold buffers. The bit-mask pins carry the write strobes, the BIST pins are tied to their functional
values, and A_DLY is tied high as the macro's datasheet asks.

6.3 Initialization
------------------

The banks power up with unknown contents. After every core reset the core writes zeros to all eleven banks in
parallel, one address per cycle for 256 cycles, before it raises ``s_est_tready``. ``s_est_tready`` rises 262 core
cycles after ``core_rst_n`` rises (518 in ``ulsc_480``): two for the synchronizer, four for the warning and 256 (512)
for the clear. The user enables in the configuration bank are then clear. OAM requests to core addresses wait until
initialization ends.

7. Floorplan
============

7.1 Outline
-----------

The outline is a rectangle of 1.4:1, width to height, at 52% starting utilization of standard cells and macros over the
core. The eleven macros hold 981,294 um2 (ten of 784.48 x 118.78 um and one of 416.64 x 118.78 um). The plan's
estimate of 525,000 um2 of cells gave a core of about 2,014 x 1,438 um. At RTL freeze the outline was fixed from the
cell area measured after placement, 530,313 um2 (run r05): the core area is (981,294 + 530,313) / 0.52 = 2,906,937
um2, which on the row grid of 3.78 um rows and 0.48 um sites is 381 rows of 4,201 sites. The table gives the fixed
outline.

============ ======================== ========= =====================================================
Outline      Size                     Ratio     Derivation
============ ======================== ========= =====================================================
core         2,016.48 x 1,440.18 um   1.4002:1  381 rows x 3.78 um, 4,201 sites x 0.48 um, 52.05%
die          2,036.64 x 1,462.86 um   1.3922:1  core and a margin of 10.08 um on each side
============ ======================== ========= =====================================================

The west column is then 2,016.48 - 2 x 784.48 - 59.84 = 387.36 um wide, and the south band 162.54 um high.

7.2 Regions
-----------

Every macro stands in its normal orientation or mirrored about the x axis, so that its Metal4 supply pins run north
to south under Metal5 straps. Macros block Metal1 to Metal4, so no signal crosses a macro row from north to south.
Every bank's pin edge faces a logic channel. Macros stay clear of the port regions, which are the whole west and south
edges and the east edge at channel S3. The table lists the regions from north to south.

=========================== ========================================================================
Region                      Contents
=========================== ========================================================================
row R1, north edge          profile banks 0 and 1, pins down
channel S1 (200 um)         slices 0 to 3
row R2                      profile banks 2 and 3, pins up
row R3                      profile banks 4 and 5, pins down
channel S2 (200 um)         slices 4 to 7
row R4                      profile banks 6 and 7, pins up
row R5                      configuration and state banks, pins down
channel S3 (130 um)         ulsc_loop, log writes, ulsc_cmd_tx at its east mouth
row R6                      log bank, pins up, west half only
south band                  ulsc_axil, ulsc_oam, clock and reset entry
west column (387 um wide)   ulsc_est_rx, ulsc_combiner, ulsc_peak, ulsc_first_path
=========================== ========================================================================

Rows R2 and R3, and R4 and R5, stand back to back 10 um apart. The two banks of a row stand side by side with a 60 um
vertical corridor between them, and the rows end at the east core edge. The corridor therefore starts 784.48 um east
of the west column, and the west column takes the rest of the core width (387.36 um in the fixed outline). The stack
is 6 x 118.78 + 200 + 200 + 130 + 2 x 10 = 1,263 um, which leaves a south band of about 175 um that joins the free
east part of R6. The corridor joins all channels to the south band.

Each slice compares its own lanes against the broadcast threshold and reduces them to a partial maximum and sum, so
only partial results, above-threshold bits and the neighbour values leave a channel's west mouth.

The corridor holds no cells. A placement blockage covers it beside the macro rows and reaches 20 um into each channel
mouth, so that its tracks are left to the wires between the channels and the south band. Metal2 is reserved for pin
access only over rows that hold cells. During the first placement the peak and first-path registers are anchored in
the west column between the channel mouths, because without that the placer drew them south towards the loop and the
channels' partial results through the corridor (run r06).

Only the layers whose preferred direction runs east to west cross a west mouth: Metal3 and Metal5, at their 0.42 um
pitch. Global routing keeps 15% of Metal3 for detailed routing, and the Metal5 grid stripes take about 5% of Metal5, so
the router grid gives about 4.3 tracks per um at a west mouth (2.0 on Metal3 and 2.2 on Metal5), or about 830 tracks
at a 200 um channel less its two halos. The plan's estimate was about 300 signals a mouth. Counted from the slice
ports, a channel whose four slices all leave through one mouth needs about 406 (section 11.6).

Part of slice 6 is placed in channel S3, west of the corridor and below the configuration bank: 141 of its registers
(the old, update and window values of its lanes, with their dither and align registers and four clock gates) and the
logic between them. Their wires reach slice 6's bank through the west column, so slice 6 has 142 mm of signal wire
against 71 to 93 mm for slices 4, 5 and 7. Its timing does not suffer, because its worst setup slack of 0.61 ns lies
within the 0.57 to 0.68 ns of the other three slices of channel S2, and channel S3 west keeps 51% of its sites free.
Anchoring slices 4 to 7 in channel S2 during the first placement sent all of slice 6's partial results out through the
west mouth of S2, and global routing then overflowed there by 455 tracks with the setup slack at -7.9 ns (run r10). The
registers therefore stay in S3, where they share the load of the west mouths between the two channels.

7.3 Pins
--------

The estimate pins sit on the west edge level with the combiner, the command pins on the east edge at channel S3, and
the AXI4-Lite, scan, clock and reset pins on the south edge. ``core_clk`` enters at the corridor's x.

7.4 Spare cells
---------------

The base layers carry spare cells, so that a late functional change can be made in the metal and via layers alone.
The set is designed for a change that is not known in advance. It comes in groups of 17 cells, each holding what a
small change of the control logic needs: a register with a hold mux for new state, and gates to decode and merge
terms. The table gives a group's contents.

============================ ===== ===============================================================
Cell                         Count Use
============================ ===== ===============================================================
sg13g2_sdfrbpq_1             1     register, the design's own scan flop
sg13g2_mux2_1                1     hold or select ahead of the register
sg13g2_inv_1                 2     inversion
sg13g2_nand2_1               2     NAND
sg13g2_nor2_1                2     NOR
sg13g2_a21oi_1               1     AND-OR with inverted output
sg13g2_o21ai_1               1     OR-AND with inverted output
sg13g2_xor2_1                1     compare or parity
sg13g2_buf_2                 1     a wire longer than a gate's reach, or a hold delay
sg13g2_antennanp             1     antenna diode for a rerouted net
sg13g2_tiehi                 1     register reset held high
sg13g2_tielo                 3     every other input held low, at most eight loads each
============================ ===== ===============================================================

A metal-only change cannot add a diode, so each group carries one for a new net that breaks the antenna rule after
rerouting. Every input is tied, because a floating gate input draws current. The gates and ties are marked
dont_touch, so that timing repair neither sizes nor removes them. A change lifts the mark from the cells that it
takes. The registers stay free of it because the tree builder refuses a dont_touch sink.

Each register is clocked from the clock port's net before the tree is built, with D tied low and the reset high, so
the tree balances it and the scan chains take it like any other register. The spare registers add 58 registers to the
eight chains.

The reach is at most 200 um, measured in x plus y, from any logic cell to the nearest spare register and mux. It is
set by the transition limit of the production revision, because a spare gate of drive 1 joined to distant logic is
limited by its output slew before its delay matters. The table gives each spare output's longest wire at the slow
corner for a transition of 0.64 ns, which is 80% of the 0.8 ns limit, with an input transition of 0.3 ns, 5 fF of pin
load, 0.173 fF/um of wire at the slow corner's capacitance scale of 1.12, and routes 10% longer than the x-plus-y
distance (``make check-spare-reach``).

==================== ======== =========
Output               Load fF  Reach um
==================== ======== =========
register, mux, INV   100      445
NAND2                68       294
NOR2                 48       203
XOR2                 47       198
AOI21                47       197
OAI21                40       163
buffer               200      918
==================== ======== =========

The register, the mux and the simple gates reach the bound. The XOR2, AOI21 and OAI21 drive a wire longer than their
reach through the group's buffer. The wire adds delay as well: a NOR2 of drive 1 into 48 fF takes 0.62 ns at the slow
corner, so a change that puts two spare stages and their wires into a path needs about 1.2 ns of setup slack there.

Each region that holds logic is cut into nx by ny equal boxes with a group at the centre of each, taking the fewest
groups for which w / 2nx + h / 2ny stays within 190 um. The other 10 um are left for the place of the register and
the mux inside their group, and the spare step stops if a group's place would break the bound. Every box gets its
group, because timing repair also puts buffers into stretches that hold no other logic. The table gives the grid of
each region.

=========================== ================== ======= =======
Region                      Size (um)          Grid    Groups
=========================== ================== ======= =======
channel S1                  1,629 x 203        10 x 1  10
channel S2                  1,629 x 203        10 x 1  10
channel S3                  1,629 x 131        7 x 1   7
west column                 387 x 1,278        2 x 7   14
south band                  2,016 x 163        10 x 1  12
free east part of R6        1,212 x 119        5 x 1   5
total                                                  58
=========================== ================== ======= =======

The registers of the grid's groups are on ``core_clk``. Where AXI4-Lite registers make up a third or more of the
registers within reach of a box centre, a second group on ``axil_clk`` stands beside the first, which gives two such
groups in the south band, within reach of every AXI4-Lite register.

The groups are placed between the first global placement and scan stitching, two rows of cells each on the nearest
free rows to the box centre, and are fixed there so that the later placement steps work around them. The 58 groups
hold 986 cells and 11,471 um2, which is 2.1% of the cell area of the logic (run r13). The floorplan check holds the
count against the grid rule, the mix of every group, the groups in every region, the reach to every logic cell, the
reach from every register to a spare register on its own clock, and the tied inputs and open outputs.

The set serves a change of a few registers and gates in one neighbourhood. A wider change, such as a counter or a
comparison of eight bits, takes cells from several groups up to 400 um apart. A third register on ``axil_clk``, a
register with a reset from the reset tree, a clock gate or a hold fix of more than one delay per group needs a change
of the base layers.

8. Power and clock structure
============================

8.1 Power grid
--------------

Signals are routed on Metal1 to Metal5. The grid has Metal1 rails, Metal5 stripes and TopMetal1 stripes, and its block
pins are the TopMetal1 stripes. Metal5 straps cross each bank's Metal4 supply pins. TopMetal2 belongs to the chip.
Static IR drop is within 3% on each rail, the block's share of the chip's budget.

8.2 Clock tree
--------------

The core clock enters on the south edge at the corridor's x. Its trunk runs north in the corridor with a branch into
each channel, east and west, and the west column is fed from the channel mouths. Insertion delay is at most 3.0 ns and
skew at most 0.6 ns at the slow corner, over all registers and SRAM clock pins, with the SRAM clock pins balanced with
the registers. With the Liberty fanout limit of 8, about 4,000 sinks need five levels below the trunk, log8(4,000) =
4.0 rounded up, plus the trunk, so the tree is about six levels deep and the trunk uses the strongest buffers.

The trunk is a buf_16 at the clock pin and a spine of buf_16 up the corridor to eight taps, one on each side of the
corridor in the south band and in channels S3, S2 and S1. A tree is grown under each tap and under each clock gate.
The taps' trees differ in depth, so each shallow tap gets a chain of balancing buffers, and each SRAM clock pin gets
one as well, because the macro's own clock delay would otherwise make it early. The first routed layout measured an
insertion delay of 1.62 to 2.06 ns and a spread of 0.44 ns over all registers and SRAM clock pins, with the SRAM pins
at 1.72 to 1.84 ns against a register mean of 1.79 ns (run r06). That is deeper than the plan's six levels, with up to
eight tree levels below a tap, and still within the limits.

8.3 Clock gates
---------------

Clock gates (``ulsc_clock_gate``) enable each lane's window register at its beat, the old-profile and update registers
once a window, and the pipeline stages by their valid bits. Their test enable is ``scan_en`` alone, so the gates open
for shift and follow their functional enables during capture, where a stuck enable can be detected.

9. Scan and production revision
===============================

Eight chains are stitched by location after global placement, balanced within 10 flops. A chain that passes from
``axil_clk`` to ``core_clk`` registers gets a lockup latch. No chain lets a synchronizer's first stage feed anything
but its second stage. Shift runs at 50 MHz. The SRAMs are not scanned. The 480-user derivative's bank read registers
must be masked in capture (section 14.13).

The production revision is a script on the routed ``ulsc`` database with a hold uncertainty of 60 ps and a core-net
transition limit of 0.8 ns. The clock tree, macros, pins and registers stay frozen, at most 4% of instances are added,
resized or moved, and hold buffers stay within 8% of standard-cell area. The base layout therefore keeps free sites in
every region and channel.

Between the two clocks the production hold uncertainty is 0.16 ns, the 60 ps and the 0.10 ns of port skew. Clock nets
keep their limit of 0.5 ns. The frozen cells are the registers, clock gates and lockup latches, every buffer, inverter
and clock gate that the clock ports reach before a register or macro, and the macros. Their masters, places and
orientations stay as in the base. The 4% counts against the base's instances less its fill cells (38,905 instances,
macros included, so at most 1,556 changes), because the fill is removed and placed again around every change and
carries no function.

The ECO measures first, at the production constraints on the extracted base: every net over 0.8 ns with its driver,
every hold end under 0.02 ns at the fast corner, and the free share of the sites around each. It then sizes drivers
and buffers core nets for transition, keeping 10% of the limit in hand for the rerouted wires, and puts delay cells at
the failing hold ends. Only the cells that it added or resized are legalized, the changed nets are routed
incrementally, and fill, extraction and the GDS follow. The corridor keeps its placement blockage, because no miss
needs a cell there. A round repeats while a miss remains, at most three times.

10. Metal revision
==================

The metal revision ``ulsc_prod_m1`` is the first metal-only change of the production layout. It changes the TPC of a
window without a path and the revision field of IDENT, and is otherwise the same as ``ulsc_prod``. The change is made
in the metal and via layers of the ``ulsc_prod`` layout only. Its base layers stay as they are, and the new logic is
built from spare cells that were placed in the base layers (section 7).

10.1 Changes
------------

The table gives the behaviours that differ between the revisions.

================================ ================== ============================================================
Behaviour                        ulsc, ulsc_prod    ulsc_prod_m1
================================ ================== ============================================================
TPC of a window without a path   up                 down when LAST_NO_PATH of the state read is 1, else up
IDENT[15:8]                      0x01               0x02
================================ ================== ============================================================

Section 4.6 gives the TPC rule in full. Windows that find a path, the SS decision, the fields of the state entry and
the rules by which they are written, and the layout of the command word are the same in all three revisions.
TPC_TOTAL follows the TPC sent, so its value differs wherever the TPC bit does.

10.2 Reason
-----------

With the base rule a user without a path is told to raise its power on every window. A user that has left the slot
or has faded would therefore keep raising its power, which raises the uplink interference for every other user of the
slot. In ``ulsc_prod_m1`` such a user is told to raise its power once and then to lower it on each further window
without a path. The revision field lets firmware tell which rule the block follows.

10.3 Implementation
-------------------

The decision at E14 needs LAST_NO_PATH of the window's state read (state word bit 39). A register beside the other
read registers of the loop captures the bit at E3 and holds it to E14. The bit cannot be taken from the state bank's
output at E14, because an OAM read of the state bank between E3 and E14 changes that output. RESTART zeroes the
captured bit like the rest of the state read. The register has no reset, like the other E3 read registers, because
every window loads it before its decision uses it.

The TPC bit of ``ulsc_prod_m1`` is the production bit with one term masked, where ``captured`` is the register's
value, so the change is one register and a few gates on the TPC net:

.. code-block:: text

   tpc_up (ulsc_prod_m1) = tpc_up (ulsc_prod) and not (no_path and captured and not RESTART)

The IDENT change inverts bits 9 and 8 of a constant (0x01 to 0x02).

The spare register that holds the captured bit is in a scan chain and now captures functional data, so the scan test
patterns and the chain map of ``ulsc_prod`` must be generated again for ``ulsc_prod_m1``. The chains themselves, their
order and their length are unchanged.

The metal revision leaves the frozen sources of ``ulsc`` and ``ulsc_prod`` as they are. The RTL and the reference model
of ``ulsc_prod_m1`` are the frozen ones with one unified patch (``eco/ulsc_prod_m1.patch``) applied to a copy at build
time, which also holds the bench and case generator of the metal revision. The model selects the rule with its revision
setting, 1 for ``ulsc`` and ``ulsc_prod`` and 2 for ``ulsc_prod_m1``, which is the value that IDENT[15:8] reads.

11. Compact derivative
======================

The compact derivative ``ulsc_compact`` is the production function, at the frozen RTL and IDENT revision 0x01, laid out
anew on a die a fifth smaller than the base's, for a cost-down variant of the baseband chip. Its netlist is the base's
synthesis, and its constraints are the production revision's: 60 ps of hold uncertainty on every clock and mode, 0.8 ns
transition on core nets and 0.5 ns on clock nets, from the first run. Clocks, modes, port names and port sides are the
base's. This section is its floorplan plan (floorplan F5), as the scripts in ``flow/compact/`` build it.
``flow/compact/plan.py`` prints the planned figures of sections 11.1 and 11.3 to 11.10 from the base's settings and the
compact's over them, with the cell areas of the routed base (run r13). Every figure measured on a layout names the run
that made it, and the record of that run holds the reports.

11.1 Outline
------------

The outline is a rectangle of 1.4:1 at 65% starting utilization of standard cells and macros over the core, from the
figures that fixed the base: (981,294 + 530,313) / 0.65 = 2,325,549 um2 of core.

============ ======================== ========= =====================================================
Outline      Size                     Ratio     Derivation
============ ======================== ========= =====================================================
core         1,804.32 x 1,288.98 um   1.3998:1  341 rows x 3.78 um, 3,759 sites x 0.48 um, 64.99%
die          1,824.48 x 1,311.66 um   1.3910:1  core and a margin of 10.08 um, 11.34 um (three rows) north and south
============ ======================== ========= =====================================================

The die is 2,393,097 um2, within the specification's 2,384,000 to 2,394,000 um2 and 19.7% less than the base's 2,979,319
um2. The margin is the base's: 10.08 um on the site grid east and west, and 10.08 um rounded up to three rows north and
south.

11.2 Why the base floorplan does not fit
----------------------------------------

Two wide banks side by side take 1,568.96 um of the 1,804.32 um core width. With the base's 60 um corridor between them
the west column shrinks from 387 to 175 um, and the base's stack of six macro rows, three channels and two row gaps
(1,263 um) leaves a south band of 26 um, too little for the AXI4-Lite and OAM logic and the south ports. The base's west
column held 143,300 um2 of cells, which would fill 175 um to 64% before any wire crossing the rows found room. Measured
by unit in the routed base (run r13), that area is the combiner with its squarer array (48,700 um2), est_rx (27,500),
peak (13,900), the profile's shared logic (7,800), first path (6,500), loop cells (4,200) and spares (2,900), with
29,200 um2 of slices 0 and 4 that spread out of their channels and 2,600 um2 of other units.

The compact keeps the base's data flow and rearranges the stack around it. The log bank, which only the loop writes and
the OAM unit reads, moves to the south-east corner under channel S3, so that the AXI4-Lite and OAM logic stand in a
south band beside it and no band is needed below the macros. The corridor narrows to 46.40 um, which leaves the west
column 188.64 um wide. The estimate receiver and the combiner move from the middle of the column down to its foot, with
the estimate pins beside them, because their only output to the channels is the power sample (22 signals), and the
column's tracks between the channel mouths are left to the wires of the peak and first path.

The corridor is kept because the floorplan without one failed (F1, run r18). F1 gave the corridor's width to the west
column and ran the clock spine there. Its placement used at most 67% of the tracks at any column cut, but global routing
overflowed by 14 tracks at -2.06 ns: the placer had pulled the channels' OAM read registers south toward the OAM unit,
and each profile read ran down the column and back. Anchoring those registers in their channels (F1b) moved the
congestion into the mouths, with 583 tracks of overflow at -3.07 ns. Every wire between a channel and the loop, the OAM
unit or the clock root crosses the macro rows, and without a corridor all of them share the column with the estimate and
power-sample wiring. With a 46 um corridor and the base's clock trunk in it (F2, run r19), global routing left 3 tracks
of overflow at -0.43 ns.

11.3 Macro rows
---------------

Every macro stands in its normal orientation (N) or mirrored about the x axis (FS), so that its Metal4 supply pins run
north to south under the Metal5 straps, and every bank's pin edge faces a channel at least 100 um high. The east bank of
each row stands at x 1,019.52, the core's width less the bank's rounded down to the site grid, so that it ends 0.32 um
inside the core's east edge. The west bank stands at x 188.64, rounded down to the site grid from the corridor's 46 um,
which leaves the corridor 46.40 um wide. Each row stands below the one above it by its channel or row gap, rounded down to the row grid. The table
gives the rows, with positions in um from the core's south-west corner.

====== ====================================== ================== ========== ====== ==================
Row    Banks                                  x                  y          Orient Pin edge faces
====== ====================================== ================== ========== ====== ==================
R1     profile banks 0 (west) and 1           188.64, 1,019.52   1,168.02   N      S1, down
R2     profile banks 2 and 3                  188.64, 1,019.52   842.94     FS     S1, up
R3     profile banks 4 and 5                  188.64, 1,019.52   706.86     N      S2, down
R4     profile banks 6 and 7                  188.64, 1,019.52   374.22     FS     S2, up
R5     configuration (west) and state banks   188.64, 1,019.52   238.14     N      S3, down
R6     log bank                               1,387.68           0.00       FS     S3, up
====== ====================================== ================== ========== ====== ==================

Channel S1 is 206.30 um high, S2 213.86 um and S3 119.36 um. S1 and S2 are set from their cells (section 11.5), and S3
takes the rest, because it joins the south band along its whole length west of the log bank. R1 ends 2.18 um below the
core's north edge, and the log bank stands flush with the core's east and south edges. The rows of each back-to-back
pair, R2 and R3, and R4 and R5, stand 17.30 um apart (a row gap of 14 um on the row grid). No cell row survives between
their halos, but the gap lets wires turn between the two rows at the column and the corridor. With 13.52 um between the
rows (a row gap of 10 um) and a 20 um anchor lane (F4), global routing left 2 tracks of overflow at -0.253 ns. With the
17.30 um gap and the 30 um lane of section 11.4 (F5) it left none, at -0.044 ns (run r20).

11.4 Regions and units
----------------------

The table gives the regions and the units that the plan puts in each. The channels run from the west column to the
core's east edge, across the corridor's mouths.

=========== ===================================== ===================================================================
Region      Box (um)                              Units
=========== ===================================== ===================================================================
channel S1  x 188.64 to 1,804.32,                 slices 0 to 3, and channel 0's OAM read register at the corridor
            y 961.72 to 1,168.02
channel S2  x 188.64 to 1,804.32,                 slices 4 to 7, and channel 1's OAM read register at the corridor
            y 493.00 to 706.86
channel S3  x 188.64 to 1,804.32,                 ``ulsc_loop``, and the command FIFO (``ulsc_cmd_tx``) at the east end
            y 118.78 to 238.14                    beside the command pins
south band  x 0 to 1,387.68, y 0 to 118.78        ``ulsc_axil``, ``ulsc_oam``, both reset synchronizers, the clock root,
                                                  and at its west end part of ``ulsc_est_rx`` and ``ulsc_combiner``
west column x 0 to 188.64, y 118.78 to 1,288.98   ``ulsc_est_rx`` and ``ulsc_combiner`` with its squarer array at the
                                                  foot, up to R4's top (493.00), ``ulsc_first_path`` level with S2,
                                                  ``ulsc_peak`` and the profile's shared logic between R3's foot and
                                                  R2's top (706.86 to 961.72)
corridor    x 973.12 to 1,019.52, beside every    no cells, but the clock trunk and the wires of the OAM unit's accesses
            row                                   to the profile banks and of the channels' read registers
=========== ===================================== ===================================================================

A placement blockage covers the corridor beside each row and each back-to-back pair. At every mouth it reaches 20 um
into the channel and 20 um beyond the corridor's sides, so that the corridor's wires turn into the channel over free
rows. S3 and the south band meet along S3's whole south side west of the log bank, and the column's foot opens onto
both, so the three form one placement area.

During the first global placement only, four groups of cells are held in boxes, and no cell has a fence after it:

* ``u_peak`` in x 13.64 to 153.64 from R3's foot to R2's top, and ``u_first_path`` in the same x from R4's top to R3's
  foot. The anchors are 140 um wide and leave a lane of 30 um along the banks' west ends, where the wires from the
  mouths turn north and south and the west bank of R3 takes its first pins. With the anchors at the halo, global routing
  overflowed there by three tracks (run r19), and F4's lane of 20 um left two (run r20).
* The OAM read register and multiplexer of each channel (``u_profile.g_channel[0]`` and ``[1]``) in x 796.12 to
  1,196.12, 200 um either side of the corridor, in S1 or S2 clear of the halos, so that a profile read does not leave
  its channel (run r18).

The placed F5 layout holds the units' registers as the next table gives (scan registers counted by region of their
centres by ``scripts/unit_regions.py``, run r20).

=================================== ========== ===================================================================
Unit                                Registers  By region
=================================== ========== ===================================================================
``ulsc_est_rx``                     196        column 113, south band 43, S3 40
``ulsc_combiner``                   319        column 193, south band 92, S3 34
slices 0, 1 and 3                   271 each   S1
slice 2                             271        S1 181, column 90
slices 4, 5 and 7                   271 each   S2, but 3 of slice 4
slice 6                             271        S3 186, S2 78, south band 6, column 1
channel read registers              32 each    at the corridor, x 936 to 1,080, in their own channels
rest of ``ulsc_profile``            153        S2 48, column 38, S3 35, S1 32
``ulsc_peak``                       81         column 62, S2 19
``ulsc_first_path``                 52         column 43, S2 9
``ulsc_loop``                       479        S3 319, south band 160
``ulsc_cmd_tx``                     71         S3, x 1,621 to 1,741
``ulsc_oam``                        229        south band 135, S3 92, S2 2
``ulsc_axil``                       99         south band, x 668 to 1,061
reset synchronizers                 8          south band
=================================== ========== ===================================================================

The estimate receiver and the combiner need 76,200 um2 of cells (run r13), and the column's foot below R4's top has
69,216 um2 of open sites, so the plan gives them the foot together with the west ends of the south band and S3, which
join it. The placer put two fifths of their registers there. As in the
base (section 7.2), two thirds of slice 6's registers stand in S3, below R5 and R4, so their wires to slice 6's bank in
R4 cross both rows in the column or the corridor. A third of slice 2's registers stand in the column beside S1.

11.5 Capacity
-------------

Each region's cell area is the base's measured cell area of the region that holds the same units (routed layout of run
r13, fill taken as free), so the planned density is that after the tree, repair and spares. Open area is counted as the
floorplan check counts it: the sites of the rows left by the halos, less the corridor's blockage. The table gives the
plan and the used share of the open sites in the F5 layout after placement (run r20) and after the ECO stage (run r21).

=========== ============ ============ ========== ============ ============
Region      Open um2     Cells um2    Planned    Placed r20   Routed r21
=========== ============ ============ ========== ============ ============
channel S1  309,185      152,600      49.4%      47.8%        53.7%
channel S2  321,399      171,300      53.3%      48.8%        55.2%
channel S3  179,049      96,700       54.0%      51.9%        58.7%
south band  161,990      44,700       27.6%      43.6%        46.9%
west column 217,536      143,300      65.9%      41.2%        44.3%
total       1,189,158    608,600      51.2%      46.9%        52.2%
=========== ============ ============ ========== ============ ============

The west column alone is planned above the placement density of 0.60, because it keeps the base's column cells in half
the base's width. S3, the south band and the column form one placement area at 51.0%, and the placer used it: the column
came out at 44.3% after routing and the south band at 46.9% (run r21). The base's routed layout ran at 9.6% to 56.1% by
region, 48.6% to 56.1% in its channels (run r23). The placement density target stays at 0.60.

11.6 Tracks
-----------

Only the layers whose preferred direction crosses a boundary are counted, at their own pitch, after the global router's
adjustments and the grid stripes. Across a west mouth run Metal3 (0.42 um pitch, 15% kept for detailed routing: 2.02 per
um) and Metal5 (0.42 um pitch, less the stripes and their spacing: 2.22 per um), 4.25 per um in all. Down the west
column run Metal2 (0.48 um pitch, 35% kept for pin access where cells stand: 1.35 per um) and Metal4 (2.08 per um), 3.44
per um in all. The corridor holds no cells, so Metal2 keeps all of its 2.08 per um there, 4.17 per um with Metal4. The
via stacks under a TopMetal1 pair close about 18 tracks of Metal2 and Metal4, and three pairs stand over the column and
one over the corridor. Metal1 carries the rails and a few short routes, which the track count leaves out (13 to 29 nets
at each west mouth of the routed layout). The macros block Metal1 to Metal4, so a signal crosses a
macro row only in the column or the corridor.

Signals are counted from the compact's unit placement (section 11.4):

* A channel's west mouth is counted in the worst case, with all four slices leaving through it (the case that overflowed
  the base's S2 by 455 tracks in run r10). Out go 56 signals a slice (partial maximum, field and sum, compares,
  neighbour) and the 32 bits of the channel's OAM read register. In come 136 broadcast signals (power sample, loads,
  alpha, the channel's dither state, bank controls and write data, compare load, threshold, first lane, word select),
  the bank enable and OAM capture of each slice, and about 6 scan and reset nets. That makes 406 in all.
* S3's west mouth carries the loop's inputs from the column (the window's end, state and user, peak and noise, the path
  result: 51) and about 6 scan and reset nets, 57 in all.
* The corridor was planned for the OAM unit's requests and write data to the profile (50), the done bit, the read
  register of each channel above it (32 each) and the clock spine: 84 beside R2 and R3, and 116 beside R4 and R5. That
  count left out the bank controls that run to every slice, the loop's wires to the state bank and the wires of slice
  6's registers in S3, which the routed layout shows there.
* A column cut carries, besides the buses between the column's units and the channels, the local nets of every unit that
  stands across it, so the cuts are judged by measurement. A net with pins on both sides of a cut can cross it in the
  column or in the corridor beside it, so it is set against both.

``scripts/cut_usage.py`` counts on a placed layout the nets that join a channel's cells to cells west of it and the nets
with pins on both sides of each cut. No make target runs it. The table gives the tracks and the planned signals with the
nets that it counted on the placed F5 layout (run r20).

================================= ======= =========== ======== ========= ======== ========
Boundary                          Open um Tracks      Planned  Placed    Planned  Placed
                                                      signals  nets r20  use      use
================================= ======= =========== ======== ========= ======== ========
S1 west mouth                     196.3   834         406      293       49%      35%
S2 west mouth                     203.9   866         406      315       47%      36%
S3 west mouth                     109.4   465         57       207       12%      45%
corridor beside R2 and R3         46.4    175         84                 48%
corridor beside R4 and R5         46.4    175         116                66%
column cut at R5's foot, y 238.14 188.6   595 + 175            536                70%
column cut at R4's top, y 493.00  188.6   595 + 175            486                63%
column cut at R3's foot, y 706.86 188.6   595 + 175            503                65%
column cut at R2's top, y 961.72  188.6   595 + 175            459                60%
column cut at R1's foot, y 1,168  188.6   595 + 175            65                 8%
================================= ======= =========== ======== ========= ======== ========

The corridor's nets are counted with the column's at each cut, since the placement does not say which of the two a
net takes. The plan's rule is that no boundary exceed 85% of its tracks, judged at placement, and that global routing
show no overflow before detailed routing. F5's global route showed none (run r20). Against the column alone the cut at
R5's foot would be at 90%, because est_rx and the combiner stand across it and so do the wires of slice 6's registers
in S3. S3's mouth carries 207 nets against 57 planned signals, for the same reason.

The routed layout shows where the nets went. ``scripts/cut_usage.py --routed`` counts the nets whose wires cross each
boundary in the routed F5 layout (run r21). The table gives them beside the tracks.

================================= =========== ========== ========== =================================================
Boundary                          Tracks      Nets, r21  Use        By layer
================================= =========== ========== ========== =================================================
S1 west mouth                     834         370        44%        Metal3 216, Metal5 131, Metal1 27, Metal2 3
S2 west mouth                     866         476        55%        Metal3 271, Metal5 178, Metal1 29, Metal2 3
S3 west mouth                     465         238        51%        Metal3 135, Metal5 87, Metal1 13, Metal2 2
corridor beside R2 and R3         175         176 to 177 100, 101%  Metal2 87 to 88, Metal4 84 to 85
corridor beside R4 and R5         175         191 to 193 109, 110%  Metal2 84 to 86, Metal4 98 to 100
column beside R2 and R3           595         243 to 260 41, 44%    Metal4 160, Metal2 83 to 101
column beside R4 and R5           595         267 to 299 45, 50%    Metal4 164 to 197, Metal2 103
================================= =========== ========== ========== =================================================

The mouths carry more nets than the worst case counted from the slice ports (up to 476 against 406), because the
units of the column and the south band have cells on both sides of each mouth, and stay at 44% to 55% of their tracks.
The corridor is full: the router fitted about 176 to 193 nets on Metal2 and Metal4 where the estimate gave 175 tracks,
with no violation and no overflow (runs r21 and r22). The 85% rule is not met there, and a later metal-only change has
no free track along the corridor. The column beside it uses at most half of its tracks. A corridor of about 61 um, for
about 200 nets at 85% with its via stacks, taken from the column, would meet the rule.

11.7 Pins
---------

Pins lie on Metal3 on the west and east edges and on Metal2 on the south edge, at least two tracks apart and 20 um clear
of the corners. The table gives each edge's ports and the span that the pin script allows them, in um from the core's
south-west corner.

======== =========================================== ======================================= =======================
Edge     Ports                                       Span                                    Beside
======== =========================================== ======================================= =======================
west     ``s_est_*`` (172)                           y 20.00 to 493.00, from 20 um above the ``ulsc_est_rx`` and the
                                                     core's south edge to R4's top           combiner
east     ``m_cmd_*`` (18)                            y 123.78 to 233.14, S3 between the      ``ulsc_cmd_tx``
                                                     halos of the log bank and R5
south    ``s_axil_*`` (114), ``scan_in``,            x 20.00 to 1,362.68, west of the log    ``ulsc_axil``, reset
         ``scan_out``, ``scan_en``, ``test_mode``,   bank, 20 um clear of the corner and     synchronizers
         ``core_rst_n``, ``axil_rst_n``,             of the halo
         ``axil_clk`` (21)
south    ``core_clk``                                x 996.32, the corridor's centre         clock root
======== =========================================== ======================================= =======================

In the F5 layout the pins stand at y 27.72 to 492.24 on the west edge, y 137.76 to 206.64 on the east edge and x 20.16
to 1,362.24 on the south edge (run r20). The AXI4-Lite pins stand at x 640.32 to 911.04, level with the AXI4-Lite
registers (x 668 to 1,061). Four scan inputs stand at the band's west end and four at its east end, with the scan
outputs, resets and ``test_mode`` just west of the AXI4-Lite pins. ``core_clk`` stands at x 996.48, 0.16 um east of
the corridor's centre, on the pin grid.

11.8 Power grid
---------------

The grid is the base's (section 8.1), built by a copy of its script: Metal1 rails, Metal5 stripes of 1.6 um midway
between rails every 20 rows (75.6 um), TopMetal1 stripe pairs of 2.2 um, 4.0 um apart, every 75.6 um as block pins, and
Metal5 straps of 2.2 um at 12.6 um over each bank's Metal4 supply pins. One TopMetal1 pair is centred on the corridor (x
996.32), so that the corridor's short rails reach a stripe. The core carries 24 pairs from x 10.42, three of them over
the west column.

The IR drop is estimated from the base's. The block draws about the base's power, 21.43 mW at sign-off (run r13), or
about 17.9 mA at 1.2 V. Each TopMetal1 pair carries its share of the current along its length, so the drop scales with
the current a pair (26 pairs in the base, 24 here) and with the stripe length (1,289 um against 1,440 um). The estimate
is the base's 0.091% (run r13) times 0.97, about 0.09% against the 3% allowed on each rail. Sign-off measured 0.061% on
VDD and 0.078% on VSS (run r22).

11.9 Clock tree
---------------

The tree plan is the base's (section 8.2) in the compact's outline. ``core_clk`` enters on the south edge at the
corridor's centre, x 996.32. A buf_16 root 5 um above the core's south edge drives a spine up the corridor, with a
buf_16 tap 12 um either side of it at each level: the south band (y 59.39, half the log bank's height), S3 (178.46), S2
(599.93) and S1 (1,064.87). A sink joins the tap of its side and level: S1 from y 834.29 (midway between R3 and R2), S2
from 365.57 (midway between R5 and R4), S3 from the log bank's top (118.78) and the south band below it. The west column
hangs on the west taps through the mouths. A tree is grown under each tap and each clock gate, the shallow taps and the
``axil_clk`` tree are held back by chains of buffers to the mean arrival of the latest tap, and each SRAM clock pin gets
a chain to the registers' mean.

The insertion delay is estimated from the base's. The spine runs about 1,060 um from the root to the S1 taps, against
about 1,210 um in the base, and the farthest sinks, at the west ends of the S2 tap's bounds, lie about 1,220 um from
their tap, against about 1,410 um. The base measured 1.62 to 2.25 ns over its registers (runs r06 and r13), so the compact's
estimate is about 1.6 to 2.2 ns at the slow corner, within 3.0 ns.

The skew budget is 0.6 ns. The base's tree spread its sinks over 0.44 ns in its first routed layout (run r06) and its
registers over 0.49 ns with the spares (run r13), and the compact's taps are balanced the same way on estimated wires.
Routes that come out longer or shorter than the estimate can move a tap by about 0.1 ns, which the tree cannot follow
once it is built. Taken on the base's 0.49 ns, that leaves no margin, so the skew is judged on the routed layout: the
flow reports it at the tree and after routing, and the own clock-tree check on sign-off's extraction holds the 0.6 ns.
No flow stage stops on skew, and the compact's ECO stage leaves the tree as it is, so a layout that missed would need a
new tree. On the routed F5 layout the own check measured an insertion delay of 1.696 to 1.973 ns and a register
skew of 0.277 ns on ``core_clk`` and 0.069 ns on ``axil_clk`` (run r22).

11.10 Spare cells
-----------------

The spare rule of section 7.4 holds unchanged: groups of 17 cells, 200 um reach, each region cut into nx by ny boxes
with w / 2nx + h / 2ny within 190 um, and a second group on ``axil_clk`` where AXI4-Lite registers make up a third of
the registers within reach of a box centre. The regions are those of the floorplan check: the channels from the column
to the core's east edge, the west column from R6's top, and the south band west of the log bank. The table gives the
grid of each region.

=========== ================== ======= ======== =======
Region      Size (um)          Grid    Reach    Groups
=========== ================== ======= ======== =======
channel S1  1,615.68 x 206.30  10 x 1  183.9 um 10
channel S2  1,615.68 x 213.86  10 x 1  187.7 um 10
channel S3  1,615.68 x 119.36  7 x 1   175.1 um 7
west column 188.64 x 1,170.20  1 x 7   177.9 um 7
south band  1,387.68 x 118.78  6 x 1   175.0 um 6
total                                           40
=========== ================== ======= ======== =======

The compact's south band lies beside S3, so the share of AXI4-Lite registers near a box centre stays near a third, and
the AXI4-Lite unit can fall between two centres. Where a register on ``axil_clk`` is then left beyond 190 um of every
spare register on its own clock, the spare step adds an ``axil_clk`` group (``spare_axil_N``) at the centre of those
registers, at most three times, and stops with an error if any register is still beyond. In the F5 layout one south band
box took a second group, 25 AXI4-Lite registers were left beyond it, and ``spare_axil_0`` stands at their centre (x
1,017, y 14). The layout carries 42 groups, 2 of them on ``axil_clk``: 714 cells and 8,306 um2, 1.51% of the logic's
cell area. The farthest logic cell lies 187.3 um from a spare register and mux, on the placed and on the routed layout
(runs r20 and r22).

11.11 Flow files and checks
---------------------------

The compact has its own settings, floorplan, pin, grid, first-placement, spare, clock and final scripts in
``flow/compact/``, which find the banks by instance name, and its own make rules (``flow/compact/compact.mk``). The grid
script is a copy of the base's, which centres a TopMetal1 pair on the corridor wherever the banks stand. The compact
shares the stages that read no outline (scan swap, scan stitching, detailed placement, global and detailed routing, the
final stage), which take their sizes from the base's settings with the compact's over them. ``make compact`` builds it
into build/compact/. The base, production and metal revisions build from the files they built from in release 1.1, and
their routed DEFs must equal those of a clean build of release 1.1.

The table gives the compact's settings that differ from the base's or that only the compact reads, by stage.

======================== ==================== =================================================================
Setting                  Value                Use
======================== ==================== =================================================================
``CORE_WIDTH``,          1,804.32, 1,288.98   outline (section 11.1)
``CORE_HEIGHT``          um
``CHANNEL_S1``,          205, 212 um          channel heights before the row grid, with S3 taking the rest
``CHANNEL_S2``
``ROW_GAP``              14 um                gap of the back-to-back rows, 17.30 um on the row grid
``CORRIDOR_WIDTH``       46 um                corridor, 46.40 um on the site grid
``ANCHOR_WIDTH``,        140, 30 um           peak and first-path anchors, and the lane east of them
``ANCHOR_LANE``
``CHANNEL_ANCHOR_WIDTH`` 200 um               half the width of the channel read registers' anchors
``UTILIZATION_MIN``,     60, 72%              placed utilization window of the floorplan check
``UTILIZATION_MAX``
``START_UTILIZATION``,   65%, 530,313 um2     starting utilization of the outline check
``START_CELL_AREA``
``ROUTED_REPAIR_ROUNDS`` 0                    no repair rounds after detailed routing, which the ECO stage does
======================== ==================== =================================================================

The global router keeps the base's shares, 0.35 of Metal2 where cells stand, 0.15 of Metal3 and none above, and the
placement density is the base's 0.60. Lower shares (0.30 and 0.10, 0.34 and 0.14) and more router iterations were tried
on F2 and withdrawn, because they only moved the congestion into detailed routing (run r19).

The flow's repair rounds after detailed routing legalize every cell and reroute, and on this outline they diverged. F5's
first extraction gave -0.071 ns with 86 pins over the 0.8 ns limit, and by the seventh round the slack was -1.418 ns
(run r21). The compact's flow therefore stops after the first extraction, and an ECO stage repairs the routed layout as
the production revision does on the base (section 9): ``eco/fix.tcl`` and ``eco/final.tcl`` run in build/compact/eco on
a copy of the routed database, through ``flow/compact/final.tcl``. Its rounds freeze the registers, clock gates, lockup
latches, clock tree and macros, legalize only the cells that they add or resize, and reroute only the nets that changed.
On F5 three rounds reached +0.077 ns with no pin over 0.8 ns. Two hold ends stayed below the stage's 0.02 ns margin at
+0.015 ns, so the stage ended with those two listed as misses (run r21).

The compact's own checks: the outline (1.4:1 and 65%, computed), the floorplan check with the compact's regions (macros,
halos, pin sides, free sites, spare count, mix, spread, reach and ties), the no-overflow gate ahead of detailed routing,
the clock tree's insertion and skew by register, the hold-buffer share, scan shift through all eight chains, and
equivalence of its routed netlist with the frozen RTL. The frozen-cell checks of the ECO revisions do not apply, because
the compact is a new layout.

12. 150 MHz speed grade
=======================

The speed grade ``ulsc_150`` is the production function closed at 150 MHz, for a variant of the baseband chip that
runs the channel estimator and the burst builder at that clock. Its ports, register map, resets, command word and
IDENT (revision 0x01) are those of ``ulsc_prod``, and it takes the base's die and pin positions, so that it fits the
same slot in the chip. It is synthesized and laid out anew at 6.666 ns with the production rules from its first run:
60 ps of hold uncertainty on every clock and mode, 0.8 ns transition on core nets and 0.5 ns on clock nets. The clocks
and modes keep their names, and their periods are given in the table.

============ ========== ============ =========================================
Clock        Period     Frequency    Source
============ ========== ============ =========================================
core_clk     6.666 ns   150 MHz      core_clk port
axil_clk     13.332 ns  75 MHz       axil_clk port, divided from the same source
shift        20 ns      50 MHz       both clock ports, scan shift
============ ========== ============ =========================================

The port budgets stay as they are in nanoseconds (3.0 ns on the estimate stream, 3.75 ns on the command stream,
6.8 ns on AXI4-Lite), because the neighbours' shares are their own logic and wires and do not shrink with the period.

12.1 Source and schedule
------------------------

The speed grade's RTL is the frozen RTL of the other revisions, file for file, with no patch and no module of its own.
The frozen netlist, timed at 6.666 ns on the base's placed and globally routed layout, misses by at most 0.362 ns in any
path class (run r25). The logic classes miss by less than the 0.30 ns of setup margin that the base's repair kept in
hand at 133 MHz, and the SRAM read class misses by 0.362 ns with its bank's clock 0.364 ns behind its read
register. Synthesis at the new period and the clock plan of section 12.4 close every class without a new stage, so
the schedule of section 5 holds unchanged. The edge table, the bank schedule, the FIFO and its drop rule (the occupancy
after E13 of the window), the OAM holds at E6 and E15, and the latency of 16 cycles with the burst builder ready are
those of the production revision. The interface specification, section 7, gives the speed grade's edges.

Had a stage been needed, the changed modules would have been speed-grade copies in files of their own, which the
speed grade's file list takes in place of the released ones. A patch would have had to touch the loop's E3 read
registers and E14 decision, the lines on which the metal revision's patch anchors its hunks, and the two patches would
then no longer apply exactly to the same tree.

The stall case of the testbench has windows whose ``m_cmd_tready`` stall ends at E13 and at E14 of a window that finds
the FIFO full (three of each). A design that decided the drop one edge late, or one edge early, sends or drops the
wrong window and fails the case, while the earlier stall case passed both. The model's case generator writes and
confirms them, and every revision passes them.

12.2 Path classes and budgets
-----------------------------

Every register-to-register path at the slow corner has the period less 0.25 ns of uncertainty, 0.40 ns of clock to
output and 0.31 ns of setup of the scan flop, and 0.10 ns for the launch and capture clocks' difference, which leaves
5.61 ns for logic and wire. The table gives each path class with its budget, the figure of the frozen netlist on the
base layout (run r25), and the speed grade's own figures at global routing (GR) and on sign-off's extraction (SO) of the
routed layouts of runs r26 and r46, all as the worst slack of the class at 6.666 ns. A class whose endpoints all have
over 1 ns of slack shows a dash.

================================= ============================= ======== ======== ======== ======== ========
Path class                        Budget at 6.666 ns            r25      r26, GR  r26, SO  r46, GR  r46, SO
================================= ============================= ======== ======== ======== ======== ========
SRAM read                         section 12.3                  -0.362   +0.160   +0.163   +0.163   +0.159
SRAM setup                        section 12.3                  +0.336   -        +0.137   +0.867   +0.578
squarers and power sum            5.61 ns                       -0.169   +0.447   +0.497   +0.527   +0.649
broadcast and lane update         5.61 ns                       -0.253   +0.308   +0.347   +0.423   +0.380
peak compare tree                 5.61 ns, channel to peak      -0.240   +0.341   +0.211   +0.276   +0.222
noise floor and threshold         5.61 ns                       -0.080   +0.428   +0.634   +0.350   +0.445
above-threshold and earliest lane 5.61 ns                       +0.014   +0.718   +0.677   +0.720   +0.717
interpolation and SIR products    5.61 ns                       -0.079   +0.583   +0.548   +0.602   +0.473
loop decision and state write     5.61 ns                       +0.543   +0.789   +0.649   +0.804   +0.874
command FIFO and ports            section 12.5                  +0.328   +0.657   +0.546   +0.761   +0.665
AXI4-Lite and OAM                 13.332 ns, or 6.666 ns across -        -        -        -        -
clock-gate enables                5.61 ns, gate's own setup     +0.483   -        -        -        -
reset and scan-enable trees       recovery in one core period   -        -        -        -        -
================================= ============================= ======== ======== ======== ======== ========

The setup figures of the flow and of this table hold ``scan_en`` and ``test_mode`` at 0, as sign-off's functional mode
does. The flow's hold repair times them free, so that the shift paths get hold buffers.

12.3 SRAM paths
---------------

The read data of a profile bank go straight to their read registers, and those of the configuration bank through the
enable mux of their register, so the read path is the macro's access, the DOUT wire and the register's setup in one
period. The table gives each term of the worst read path of a profile bank and of the configuration bank, as sign-off's
extraction of the layout of run r26 gives them at the slow corner. The bank's clock is taken late and the register's
early, so the derates on the unshared clock paths stand in the clock term.

=============================================== ================ ==================
Term                                            profile bank 6   configuration
=============================================== ================ ==================
period                                          6.666            6.666
setup uncertainty                               -0.250           -0.250
bank clock, late, after read register, early    -0.148           -0.089
access, derated, at 0.054 to 0.057 ns slew      -5.467           -5.492
DOUT wire, inverters and mux                    -0.257           -0.382
register setup at the data slew                 -0.385           -0.305
clock reconvergence pessimism                   +0.016           +0.016
slack                                           +0.175           +0.164
=============================================== ================ ==================

The clock term holds the difference of the arrivals that the own clock-tree check reports (late against late, +0.012
and -0.089 ns here) and about 0.14 ns of derates on the unshared clock paths, which cancel where the two arrivals are
compared alike. The register's setup is 0.31 ns at a sharp edge and 0.385 ns at the 0.23 ns that a DOUT net gives,
and the macro's access at the loads of this layout (up to 50 fF) is 5.47 to 5.52 ns derated. On these figures the
configuration bank, with its mux, keeps its read path with a lag of at most 0.074 ns in the own check, and a profile
bank with one of up to 0.187 ns. The own check's bound is therefore 0.05 ns for every bank, which leaves 0.024 ns on the
configuration bank's read. A new layout must derive the bound again from its own read paths. On the layout of run
r46 the worst read of each bank keeps +0.159 to +0.390 ns on sign-off's extraction at lags of -0.111 to +0.020 ns in
the own check, so every bank keeps its read with a lag of at least 0.125 ns (profile bank 2, worst read plus lag), and
the bound of 0.05 ns stands.

The inputs of a bank (address, data, bit mask and enables) must arrive within a window that opens the macro's hold
after its clock (about 0.40 ns at the fast corner, with 0.06 ns of uncertainty) and closes one period less 0.25 ns
after it, plus the macro's setup of -0.88 ns, since the macro samples its inputs after its clock pin. A bank clocked
ahead of its launching registers narrows the window from the setup side by its lead. The worst input path is the write
data of profile bank 0, from ``u_profile.write_pending`` through the fan-out of the 512 write-data muxes of the eight
banks: the bank is clocked 0.258 ns ahead of the register, the fan-out takes 5.6 ns of buffering, and four hold
buffers on the segment that it shares with a short path from the lane registers take 0.5 ns. It keeps +0.137 ns, the
worst slack of the layout of run r26, while that pin's hold has +0.202 ns at the fast corner. On the layout of run r46
the bank inputs keep +0.578 ns and the worst slack is a read of profile bank 2, +0.159 ns. The class is measured on sign-off's
extraction by ``make speed-classes-signoff``.

Section 6.2's read budget of 1.76 ns at 133 MHz assumed 0.1 ns of register setup; the scan flop's own Liberty setup is
0.31 ns at a sharp edge. In the base layout the read path gave 0.506 ns to a long DOUT wire with a weak inverter and
clocked the bank 0.364 ns after its read register (run r25).

12.4 Clock plan
---------------

The trunk, the taps and the trees are the base's (section 8.2), as are the chains that hold the early taps back. The
SRAM clock pins are placed differently. In the base each bank's clock pin is held back to the mean arrival of all
registers, but a bank's read registers stand behind their slices' clock gates and arrive earlier than the mean. At
6.666 ns each bank's clock pin is therefore held back to no later than its earliest read register less 0.05 ns, and
to the register mean where that comes first. The read registers of a bank are those that its DOUT pins reach.

A bank clocked early costs its input paths the same amount (section 12.3), and it takes its share of the 0.6 ns skew
limit over registers and SRAM clock pins. The clock pin takes whole delay buffers of 0.13 ns, and a buffer is added
where at least 0.7 of its step is wanting, so a bank can land up to 0.039 ns after its target at the tree stage, and
routing and repair move the arrivals further.

The own clock-tree check reports, for every bank, its clock arrival, its earliest read register and the lag between
them on the signed-off layout, and fails a bank whose clock arrives more than 0.05 ns after its earliest read register
(section 12.3).
Insertion delay stays within 3.0 ns and skew within 0.6 ns over all registers and SRAM clock pins.

12.5 Ports at 150 MHz
---------------------

The port budgets are those of the other revisions, and the block's share shrinks with the period. The constraints time
each port from the mean clock arrival of the registers, so the clock's insertion cancels and the share covers the
block's own path from that reference. The estimate inputs had 0.99 ns of slack at 133 MHz (run r14) and lose 0.852 ns
of it. The command outputs keep 6.666 - 3.75 - 0.25 = 2.67 ns for their path from the reference to the pin, which runs
from the FIFO's registers through its read mux, 2.01 ns at the slow corner in run r26. AXI4-Lite has 13.332 - 6.8 -
0.25 = 6.28 ns inside the block. Paths between the two clocks are timed as single-cycle paths of one core period with
0.35 ns of setup uncertainty (section 2.1).

Sign-off and the port timing of the integration notes take the reference from different register sets, so their slack
on one port group can differ: +0.745 and +0.575 ns on the command outputs in run r26. The integration notes give the
port timing's figures, the lower of the two there.

12.6 Floorplan, pins and flow
-----------------------------

The die, the macro rows, the channels, the corridor, the grid and the spare groups are the base's (sections 7 and 8),
since no class needs a different floorplan. The pin stage places no pins of its own: it takes each port's shape and
position from the base's pin stage, because the base's pin placer orders the ports by the netlist's connections and
would give the speed grade's netlist other positions. The pin-order check holds every port to the base's tables.

``make speed`` builds the speed grade into build/speed/ with the base's make rules and scripts, from its own synthesis
at 6.666 ns. ``flow/speed/`` holds only what differs: the settings over the base's and the pin script. The table gives
the settings.

========================= ========= ==================================================================
Setting                   Value     Use
========================= ========= ==================================================================
``SCAN_HELD_FOR_SETUP``   1         setup repair and setup figures hold ``scan_en`` and ``test_mode`` at 0
``MACRO_CLOCK_PLAN``      read      each bank's clock pin held back against its earliest read register
``MACRO_CLOCK_LEAD``      0.05 ns   lead of the bank's clock target on its earliest read register
========================= ========= ==================================================================

The settings default to the base's behaviour where they are not given, and the routed DEFs of the four released
revisions built on this tree equal those of a clean build of release 1.2 by content hash.

12.7 Checks
-----------

The speed grade is signed off with its own limits at 6.666 ns. Its own checks are the outline, the floorplan check with
the base's regions (macros, halos, pin sides, free sites and the spare count, mix, spread, reach and ties), the pin
order against the base's tables, the clock tree's insertion and skew with the per-bank lag of section 12.4, the
hold-buffer share, scan shift through all eight chains with the spares in them, and the equivalence of its routed
netlist with the frozen RTL. The path-class table of section 12.2 is made by ``make speed-classes`` on any globally
routed layout.

13. Low-power revision
======================

The low-power revision ``ulsc_lp`` is the production function for a variant of the baseband chip that allots the
block 16.0 mW on its sustained workload and also budgets its idle power: estimates arrive in bursts of 256 beats per
cell-slot, so the block waits between bursts for most of each subframe with both clocks running. Its ports, register
map, resets, command word and IDENT (revision 0x01) are those of ``ulsc_prod``, and it takes the base's die and pin
positions, so that it drops into the same slot. It runs at 133 MHz with the production rules from its first run (60 ps
of hold uncertainty, 0.8 ns transition on core nets, 0.5 ns on clock nets). The clocks, modes and port budgets are
those of sections 2 and 7.3.

Its power on the bench's workload, taken by sign-off at the typical corner in the functional mode over the whole run,
is at most 16.0 mW, where the production revision draws 21.434 mW (run r29). Its idle power is at most 3.0 mW. Idle
means both clocks at their periods, resets released, the bank clear finished, an OAM write to a core bank as the last
transfer (the worst case for pins that the last access holds), then ``s_est_tvalid`` low, no AXI4-Lite transfer,
``m_cmd_tready`` high and ``scan_en`` and ``test_mode`` low. The idle power is averaged over at least 2,000 core
cycles that start 300 cycles after the last activity, at the typical corner, with the activity of a gate-level
simulation of the routed netlist and the parasitics of its sign-off run (section 13.9).

13.1 Power measured
-------------------

The production revision's power on the workload is 21.434 mW: 8.821 mW sequential, 6.230 mW clock, 4.317 mW macro
and 2.066 mW combinational, leakage (0.011 mW) inside each group (run r29). Most of it is spent on the clock, in the
tree and at the registers' clock pins. The table gives the figures on which the plan rests.

=============================================== ================ =========================================
Part                                            Power on r29     What acts on it
=============================================== ================ =========================================
free-running registers with a load enable, 766  3.729 mW         each loads in under 1% of its cycles
free-running registers without an enable, 457   2.833 mW         E4 terms and SIR products (177) load every
                                                                 cycle for one value a window; the input
                                                                 registers (173) for each beat; 58 spares
registers behind the 76 gates, 2,754            2.257 mW         the gates open with their stage
free-running clock tree, 418 cells              4.603 mW         every cell switches every cycle
gated subtrees, 969 cells, and the 76 gates     1.627 mW         they switch when their gate opens
profile banks, 8                                4.05 mW          A_WEN high in 24,592 deselected clocks each
configuration, state and log banks              0.266 mW         write pin a term of the select
combinational                                   2.066 mW         follows the registers' loads
=============================================== ================ =========================================

The workload runs 35,557 core cycles: 64.8% streaming, 25.9% final reads, 8.1% setup writes, 0.7% the bank clear
after reset and the rest polling and drain. A saving that acts only outside streaming is weighted by 35.2%.

13.2 Source
-----------

The RTL of ``ulsc_lp`` is the frozen RTL with one unified patch (``eco/ulsc_lp.patch``), which make applies with
``--fuzz=0`` to a copy at build time, as for the metal revision (section 10.3). The patch changes eight files:
``ulsc``, ``ulsc_est_rx``, ``ulsc_loop``, ``ulsc_cmd_tx``, ``ulsc_oam``, ``ulsc_axil``, ``ulsc_profile`` and
``ulsc_profile_slice``. The model, the testbench and its cases are the released ones, and the revision must pass the
testbench unchanged on its RTL and on its gate netlists.

The patch takes three measures. It puts 22 clock gates in front of 1,049 registers that ran on the free clock, it
narrows the load of 350 registers that loaded at every edge although only one value a window is read, and it qualifies
the write pin of each profile bank with the bank's select. It adds one register (``u_loop.terms_load``) and no port of
``ulsc``. The latency, the edge schedule of section 5, the bank schedule, the register map, IDENT (revision 0x01) and
the reset behaviour are those of ``ulsc_prod``. Every output of ``ulsc`` and every selected bank access (select,
write, address, data and bit mask) is the same as in the frozen RTL at every clock edge.

The revision's RTL is therefore not provable against the frozen RTL register for register: the narrowed registers
hold older values between their loads, which no output shows (section 13.4). Its routed netlist is proved equal to its
own RTL, which is the frozen RTL with the patch applied.

13.3 Clock gates
----------------

Each new gate is an instance of ``ulsc_clock_gate`` with ``scan_en`` as its test enable, exactly as the base's gates
(section 8.3), so every register behind a new gate shifts with the scan chains and follows its functional enable
during capture. Each register keeps its own load condition inside its block. It therefore holds its value in a cycle
in which its gate is open for shift, or open on a wider enable, and the gate removes only the clock edges on which the
register would have held.

The gate's enable must be settled before the gate's own clock edge, which leads the registers behind it by the
insertion of its subtree. Every enable is therefore taken from registers through at most two levels of logic, or from
an input port. Where the load condition is a longer expression, the gate takes a wider condition from registers
(``oam_issued``, ``access_active``, the two accept phases of ``u_axil``), and the condition inside the block keeps the
load exact. Two enables start at ports: ``s_est_tvalid`` and the first-beat condition of ``u_est_rx``, within the
3.0 ns input budget of the estimate stream. The enable of ``u_oam.u_gate_access`` holds ``request_toggle`` from the
``axil_clk`` domain, timed as a synchronous path (section 2.1).

Registers with an asynchronous reset sit behind a gate whose enable also holds the core reset, so the gate is open
while the reset is asserted. The reset itself needs no clock. A simulation, however, sees no rising edge of a reset
that is high from time zero, and it then resets such a register only at its clock edges, which a closed gate would
withhold. This is the reason that the released dither registers stayed on the free clock. With the reset term they
take a gate of their own in each channel, and no dither bit crosses the corridor.

The table gives every new gate. Instance names are below ``ulsc``.

=========================================== ================================== ================================================ =======
Gate                                        Enable                             Registers                                        Bits
=========================================== ================================== ================================================ =======
u_est_rx.u_gate_input                       s_est_tvalid                       beat_data, beat_index, window_user               173
u_est_rx.u_gate_first_user                  accept and beat_count = 0          first_user                                       9
u_loop.u_gate_user                          window_end and window_good         user                                             8
u_loop.u_gate_oam_read                      oam_issued                         config_oam_data, state_oam_data                  128
u_loop.u_gate_read                          read_capture                       E3 read registers, target to window_count_word   72
u_loop.u_gate_terms                         terms_load                         E4 terms, acc_base to window_count_next          97
u_loop.u_gate_products                      threshold_valid                    target_low, target_high, floor_low, floor_high   80
u_loop.u_gate_decision                      path_valid                         state_wdata, command_word                        80
u_cmd_tx.u_gate_entries                     push or reset                      entries 0 to 3                                   64
u_oam.u_gate_init                           init_active or reset               init_active, init_address                        9
u_oam.u_gate_access                         start                              serving_toggle, access_write, access_target,     53
                                                                               access_address, access_wdata, access_wstrb
u_oam.u_gate_control                        control_write or reset             power_shift, alpha, peak_fraction,               16
                                                                               noise_fraction
u_oam.g_count_gate[0].u_gate_count          range_drop or reset                range_drops                                      16
u_oam.g_count_gate[1].u_gate_count          frame_error or reset               frame_errors                                     16
u_oam.g_count_gate[2].u_gate_count          command_drop or reset              command_drops                                    16
u_oam.g_count_gate[3].u_gate_count          window_end and window_good,        windows                                          16
                                            or reset
u_oam.g_count_gate[4].u_gate_count          command_counted or reset           commands                                         16
u_oam.u_gate_log_read                       log_issued                         log_oam_data                                     32
u_oam.u_gate_response                       access_active                      response_rdata                                   32
u_axil.u_gate_request                       phase is WRITE_ACCEPT or           request_write, request_target,                   52
                                            READ_ACCEPT                        request_address, request_wdata, request_wstrb
u_profile.g_dither[0].u_gate_dither         update_pending or reset            dither_state[0]                                  32
u_profile.g_dither[1].u_gate_dither         update_pending or reset            dither_state[1]                                  32
total                                                                                                                           1,049
=========================================== ================================== ================================================ =======

Of the free-running registers that have a load enable, 67 stay on the free clock. The response, valid and ready
registers of ``u_axil`` (45 bits) are loaded in several branches of the transfer state machine with no one condition
to gate on. The pointers and occupancy of the command FIFO (7 bits), the framing registers of ``u_est_rx`` (8 bits),
the sequence number and OAM hold of ``u_loop`` (4 bits) and the toggles of ``u_oam`` (3 bits) come in groups of fewer
than four bits of one enable, for which a gate draws about as much as it saves.

Synthesis's own inference of clock gates (with ``sg13g2_slgcp_1`` as the gate cell) was tried on the
frozen RTL first: it took 192 register bits as candidates and gated 36 of them, and with the register policy that the
logic check needs it gated none (SEQ-011). The gates are therefore instantiated in the patch, where their enables,
their test enable and their registers are the RTL's.

13.4 Load enables
-----------------

Three groups loaded at every edge in the frozen RTL, although their readers take them only on a qualifier. Each now
loads only when its reader can need a new value, and sits behind a gate of section 13.3. The table gives each group
with the edge at which it loads and the reader that takes it.

=============================== ===== =================================== =================================================
Registers                       Bits  Loads                               Read
=============================== ===== =================================== =================================================
u_loop E4 terms                 97    at E4, on terms_load                at E14, in the cycle with path_valid high
u_loop SIR products             80    at E9, on threshold_valid           by the SIR compares, which E14 reads
u_est_rx input registers        173   with each beat, on s_est_tvalid     under beat_valid (u_combiner) and window_end
                                                                          and window_good (u_profile, u_loop)
=============================== ===== =================================== =================================================

The E4 terms (``acc_base``, ``acc_kept``, ``count_kept``, ``count_next``, ``period_reached``, ``period_zero``,
``step_span``, ``ss_total_kept``, ``ss_total_up``, ``ss_total_down``, ``tpc_total_kept``, ``tpc_total_up``,
``tpc_total_down``, ``window_count_next``) are functions of the E3 read registers, which load only at E3 of a good
window. In the frozen RTL the terms therefore change only at the edge after E3, and loading them at that edge gives
the same value at every later edge. The new register ``terms_load`` is ``read_capture`` delayed by one edge, with a
reset like the other valid bits. The only reader is the E14 decision (``state_wdata``, ``command_word`` and the SS
and TPC terms), in the cycle in which ``path_valid`` is high. Consecutive good windows are at least 32 edges apart, so
the next window's E4 comes after this window's E14, and a window whose checks fail loads nothing. After a core reset
no window reaches E14 without its own E3 and E4.

The SIR products (``target_low``, ``target_high``, ``floor_low``, ``floor_high``) multiply the noise floor, which
``u_peak`` registers at E8, by SIR_TARGET and SIR_FLOOR from the E3 read. ``threshold_valid`` is high in the cycle
after E8, so the products load at E9 from the window's own noise and SIR fields and hold until E9 of the next good
window. Their only readers are the two SIR compares (``below_target``, ``below_floor``), which stay on the free clock.
Their inputs, the peak from E7 and the products from E9, are held, so the compares are current from E10. The E14
decision reads them in the cycle with ``path_valid`` high, for TPC, SIR_LOW and the trusted term. Neither the noise
floor nor the SIR fields change between E9 and E14, because the next window's E3 and E8 come at least 32 edges later.

The input registers of ``u_est_rx`` (``beat_data``, ``beat_index``, ``window_user``) load at each edge at which
``s_est_tvalid`` is high. ``beat_data`` and ``beat_index`` are read only by the squarer registers of ``u_combiner``,
whose gate opens on ``beat_valid``. ``window_user`` is read only by ``u_profile.user_address`` and ``u_loop.user``,
whose loads need ``window_end`` and ``window_good``. ``beat_valid`` and ``window_end`` are registered at the same edge
as the input registers, from an accepted beat, which needs ``s_est_tvalid``. So every cycle in which a reader takes
these registers follows an edge at which they loaded.

13.5 Profile bank write pins
----------------------------

``u_oam`` loads ``access_write`` when an access starts and keeps it, so the shared ``bank_write`` of ``ulsc_profile``
(``init_active``, ``write_pending``, or ``oam_write`` outside a read edge) stays high after any OAM write while no
bank is selected. All eight profile banks then sit at A_MEN = 0 with A_WEN = 1 between accesses, which the SRAM
Liberty charges 0.5268 pJ per clock each. Each ``ulsc_profile_slice`` now drives its macro's write pin with
``bank_enable and bank_write``. The pin equals the frozen expression at every clock on which the bank is selected,
and A_REN, which the wrapper forms as select and not write, is unchanged.

The other three banks need no change, because each one's write expression is a term of its own select, so each
write pin is low whenever its bank is deselected. For the configuration bank ``config_write`` is ``init_active`` or an
OAM write issue. For the state bank ``state_write_pin`` is ``init_active``, the E15 write or an OAM write issue. For
the log bank ``log_write`` is ``init_active`` or ``path_valid``.

13.6 Predicted savings
----------------------

Each saving is predicted from run r29's figures and weighted by the share of the run in which it acts. A register's
clock costs 0.036 to 0.046 pJ a cycle at its pin (the Liberty's CLK energy and the pin's share of its net; the 319
free-running registers that never toggle draw 0.022 to 0.049 pJ, median 0.042 pJ, in sign-off's figures), so a
register that sits behind a closed gate saves about 5.6 uW. A gate draws 2.39 uW on the mean of the 76 gates.

======================================= ========== ================================================================
Measure                                 Predicted  Arithmetic
======================================= ========== ================================================================
gates on 699 registers with an enable   3.6 mW     the census's energy times cycles not loaded: 4.01 mW for all 766,
                                                   of which 699 take a gate, less 22 gates at 2.39 uW
E4 terms and SIR products, 177          0.89 mW    177 of u_loop's 187 unenabled registers (0.953 mW), loading
                                                   once in 49 cycles (720 windows in 35,557 cycles)
input registers by s_est_tvalid, 173    0.34 mW    173 x 5.6 uW of clock, in the 35.2% of cycles outside streaming
profile bank write pins                 0.39 mW    24,592 deselected clocks a bank at 0.5268 pJ, eight banks, by
                                        (2.5 mW)   cause; in sign-off's figures a profile bank draws 0.506 mW at a
                                                   write-pin probability of 0.719 and the state bank, with the same
                                                   stream accesses, 0.192 mW at 0.028, so the eight banks are
                                                   predicted to fall by about 2.5 mW there
free-running tree, leaf levels          1.7 mW     the 197 buf_2 and 122 buf_4 (2.425 mW) drive 1,310 sinks, which fall
                                                   to 283 (174 registers, 98 gates, 11 banks): 1.90 mW, less the
                                                   leaves that move below the input gate and switch 64.8% of cycles
                                                   (0.21 mW)
free-running tree, upper levels         0.3 mW     36 buf_16 (1.169 mW) and 63 buf_8 (1.009 mW) switch every cycle;
                                                   with a fifth of the sinks the upper levels need fewer and smaller
                                                   buffers (section 13.7); only their internal power is counted
total                                   9.3 mW     21.434 mW predicted to fall to about 12.1 mW in sign-off's figure
                                        (7.2 mW)   (14.2 mW with the banks' saving by cause alone)
======================================= ========== ================================================================

Idle, the patch leaves 174 registers on the free clock (58 of them spares), 98 gates and 11 bank clock pins as sinks
of the free-running tree. The prediction is about 1.0 mW for the 174 registers, 0.23 mW for the gates' clock pins,
nothing for the banks (every pin low while deselected, 0 pJ a clock) and the free-running tree's share. That tree drew
4.60 mW for 1,310 sinks, and its upper levels (2.18 mW) reach every region where a sink stands, so the idle figure
hangs on how far the plan of section 13.7 shrinks them: 1.2 mW plus the tree, which must stay under 1.8 mW.

The register lines take each register's clock at 5.6 uW, which includes its pin's share of the clock net, and the
leaf line removes that share again, so about 0.3 mW is counted twice (design review M6). In sign-off's figure the
profile banks fall with their write pin's static probability, while the energy of their accesses is unchanged, so the
16.0 mW margin is judged on the prediction with the banks by cause, 14.2 mW (design review M5).

The laid-out revision (runs r30 and r31) draws 12.087 mW on the workload by sign-off's power: sequential 4.325,
clock 3.494, macro 1.712 and combinational 2.556 mW, 9.35 mW under the production revision. Its idle power by the own
check is 2.852 mW, of which the clock tree is 1.799 mW (the gates' clock pins 0.193 mW of it), the 175 free-running
registers 0.85 mW (the 58 spare registers 0.324 mW) and the banks 0.002 mW; the production revision reads 11.959 mW.
The free-running clock cells drew 1.85 mW at clock-tree synthesis, against 4.60 mW in the production revision: the
plan's idle figure of 1.2 mW plus the tree held, and the tree came to the 1.8 mW that it needed only with the clock
plan of section 13.7. The first clock plan left it at 3.41 mW and the idle figure at 4.41 mW (run r30).

The costs: 22 gates and their subtrees, enable paths that
end at a gate rather than at a register (section 13.8), and hold paths from free-running into gated registers, whose
capture clock comes later by the gate's delay. The narrowed registers keep their load condition, so little logic is
added but ``terms_load``; synthesis gave 30,623 cells against the frozen RTL's 29,406, mostly hold muxes of the 350
narrowed registers. The routed revision has 617,286 um2 of cells (the production revision 609,758 um2) and hold
buffers of 3.77% of cell area (2.06%), within the 8% limit.

13.7 Clock plan
---------------

The trunk, the eight taps and a tree below each tap and each gate are the base's (section 8.2); the cells and the
places of the gates change. In the base the taps' tree call resizes the gated trees, built first, to the largest
cell it may use, which made 558 of them buf_16, and the free-running tree then balances sinks against gated subtrees
that the placer had left beside their enable logic. Each change below was judged at clock-tree synthesis on the
patched netlist by the power of the free-running clock cells, which switch at every edge and set the idle figure
(run r30).

* Each gate stands beside the tap that its registers hang on, so that its subtree starts where the free-running trees
  start. Placed by its enable logic, one subtree detoured through the west column and led its registers by 1.46 ns.
* The gated trees are held as built while the taps' trees grow, so they keep sizes of their own loads, and are built
  with a skew bound of their own (0.20 ns).
* No buf_16 below the trunk: the gated trees take buf_2 to buf_8, the taps' trees buf_2 and buf_4, with a buf_4 at
  each tree's root. The trunk's root is a buf_8 and the taps are buf_4, for a fifth of the base's free-running sinks.
* The balancing chains take delay cells of 0.25 ns (sg13g2_dlygate4sd1_1) for the bulk of a gap, at about the energy
  of a buf_2 step of 0.12 ns, and buf_2 steps for the rest.

At clock-tree synthesis the free-running clock cells drew 1.85 mW, against 4.60 mW in the production revision (run
r29) and 3.41 mW for the first plan on the patched netlist. The own clock-tree check on the routed layout (run r31)
measured an insertion delay of 1.952 to 2.402 ns and a skew of 0.450 ns over all registers and bank clock pins, within
3.0 and 0.6 ns. The free-running trees hold 84 buf_4 and 115 buf_2, the gated trees 575 buf_8, 229 buf_4 and 403
buf_2, the chains 24 delay cells and 17 buf_2, and the trunk a buf_8 and eight buf_4.

13.8 Gate enables
-----------------

A gate's enable is timed to the gate's clock pin, which leads the registers behind it by the insertion of its
subtree, so an enable path has the period less that lead, the latch's setup and 0.25 ns of uncertainty. The enables of
section 13.3 come from registers through at most two levels of logic, ``start`` of ``u_gate_access`` through a toggle
compare and a five-input AND, and two from the ``s_est_tvalid`` port with 3.0 ns of input delay. With the gates
beside their taps the leads are up to 1.38 ns (``u_combiner.u_gate_square``, 296 registers). On the globally routed
layout (``make lp-classes``) the worst of the 98 enables has +1.280 ns, ``u_est_rx.u_gate_first_user`` from the port,
then ``u_gate_input``; the port path to ``u_gate_input`` also carries hold cells that protect the input registers'
hold. The first plan's figure of over 3 ns assumed leads of 0.3 to 0.8 ns (design review M7). The flow reports the
gate enables as a path class with each gate's lead, and sign-off times them with every other setup path.

13.9 Idle power
---------------

The own check ``make idle-power-lp`` drives the routed netlist through the idle sequence of this section's
introduction with a bench of its own (``tb/ulsc_idle_tb.sv``), writes the activity of the measured window, and takes
power at the typical corner with the SPEF of the revision's sign-off run. It fails where fewer than 95% of the pins
get their activity from the simulation, on a missing netlist, SPEF or report section and on an unparsed line, and it
fails ``ulsc_lp`` above 3.0 mW. ``make idle-power-prod`` runs it on the production revision, whose figure it reports
only.

13.10 Floorplan, pins and flow
------------------------------

The die, the macro rows, the channels, the corridor, the grid, the spare groups and the pins are the base's (sections
7 and 8), and the pin stage takes every port's position from the base's pin stage, as the speed grade's does (section
12.6). The spare step counts a register as an AXI4-Lite one by the clock that its gate, if any, takes, so the two
spare groups on ``axil_clk`` stand where the base's do. ``make lp`` makes the patched sources first, synthesizes them
with the production constraints and lays them out into build/lp/ with the base's make rules and scripts and the
settings of flow/lp/settings.mk over the base's; it refuses to run without the patched sources.

============================ ====================== ===============================================================
Setting                      Value                  Use
============================ ====================== ===============================================================
``SCAN_HELD_FOR_SETUP``      1                      setup repair and figures with the scan controls held, as sign-off
``CTS_GATE_PLACE``           taps                   each gate beside the tap of its registers
``CTS_KEEP_GATED_TREES``     1                      gated trees held at the sizes of their loads
``CTS_GATED_MAX_SKEW``       0.20 ns                the gated trees' own skew bound
``CTS_BUF_LIST``             buf_2, buf_4, buf_8    cells of the gated trees
``CTS_TAP_BUF_LIST``         buf_2, buf_4           cells of the taps' trees, which switch at every edge
``CTS_ROOT_BUF``             buf_4                  root of each tree
``CLOCK_ROOT_CELL``          buf_8                  trunk root
``CLOCK_TAP_CELL``           buf_4                  the eight taps
``CLOCK_COARSE_CELL``, step  dlygate4sd1_1, 0.25 ns bulk of a balancing chain
``CLOCK_DELAY_CELL``, step   buf_2, 0.12 ns         rest of a balancing chain
``ROUTED_HOLD_MIN``          0.02 ns                hold kept by the routed repair
============================ ====================== ===============================================================

Each setting defaults to the base's behaviour where it is not given, and the routed DEFs of the five released
revisions built on this tree equal those of a clean build of release 1.3 by content hash.

13.11 Checks
------------

``make lp-sources`` writes the patched sources and the design description under ``build/lp/src/``. The testbench's
ten runs pass on the patched RTL through sign-off's design and bench checks (``make lp-function``). The model's tests
(``make lp-model-tests``) and the four-state reset run (``make lp-xcheck``) pass on the patched copy.
``make lp-mutants`` runs sign-off's coverage and mutant checks. The patch applies with no fuzz and no offset
(``make patch-check``).

The bind file ``eco/ulsc_lp_bind.sv``, last in the revision's RTL list and read by the bench's runs only, holds for
each narrowed register a shadow that loads as the frozen RTL loads it, and asserts that the register equals its
shadow at every edge at which a reader takes it: the input registers under ``beat_valid`` and at a good
``window_end``, the E4 terms at ``path_valid``, and the SIR products in the cycle before ``path_valid`` through the
compares, which the decision reads there. It also asserts, in each profile slice, that the bank's write pin equals the
shared write line of ``u_profile`` at every edge at which the bank is enabled. The checks are armed by the first reset
and run in all ten runs (``make lp-bind-runs`` counts them). ``make lp-bind-bad`` applies four patches on top of the
revision's sources, each dropping a needed load or leaving a write pin wrong, and requires each to stop on its own
assertion; the locked bench alone misses two of them.

The hold arms of the load conditions behind a gate that opens on that condition alone are reached only with
``scan_en`` high, which the testbench never drives. Branch coverage therefore counts 18 such arms as missed (94%
of branches against 90%), and line coverage is 100%.

The revision is signed off with its own limits, the power goal among them. Its own checks are the outline, the
floorplan check with the base's regions and spares, the pin order against the base's tables, the clock tree's
insertion and skew, the hold-buffer share, scan shift through all eight chains with the spares and every new gate's
registers in them, the equivalence of its routed netlist with its own RTL, and the idle power of section 13.9.

14. 480-user derivative
=======================

The derivative ``ulsc_480`` is the production function for a variant of the baseband chip that serves twelve
carrier-sectors with one block, so 480 users (12 cells x 5 slots x 8 users). Every bank is 512 entries deep. It runs at
133 MHz with the production rules from its first run (60 ps of hold uncertainty, 0.8 ns transition on core nets,
0.5 ns on clock nets), on an outline of its own at 1.4:1 and 52% starting utilization. The clocks ``core_clk`` and
``axil_clk``, the modes ``func`` and ``shift``, the port names and the port sides are those of the base. The latency
stays 16 cycles with the burst builder ready, and the throughput one beat per cycle.

The derivative's sources are the frozen sources with one patch, ``eco/ulsc_480.patch``, which make applies with
``--fuzz=0`` to a copy in build/ulsc_480/src/, and files of its own in ``eco/ulsc_480/``: the 512-deep SRAM wrappers
``ulsc_sram_512x64`` and ``ulsc_sram_512x32``, and the bind file ``ulsc_480_bind.sv`` that holds the read-path
exception of section 14.3. The design description of the derivative is ``eco/ulsc_480/design.json``.

14.1 Function and ports
-----------------------

The cell tag grows to four bits, for cells 0 to 11. The user address is ``(cell x 5 + slot) x 8 + user``, from 0 to
479, and takes nine bits. A well-framed window whose cell is above 11 or whose slot is above 4 is dropped and counts
in RANGE_DROPS, as section 4.1 gives for the base's ranges. The span stays 24, and the processing of section 4 is
unchanged. The TPC bit of a window without a path is 1 (up), as in the production revision.

Two ports change width. The table gives them, and every other port is the base's. The block then has 337 port bits,
173 of them on the west edge and 26 on the east edge.

=============== ===== ==================== ==================================================================
Port            Width Released width       Contents
=============== ===== ==================== ==================================================================
s_est_tuser     10    9                    {cell[3:0], slot[2:0], user[2:0]}, constant over a window
m_cmd_tdata     24    16                   USER in [16:8], bits [7:0] as the production revision, [23:17] zero
=============== ===== ==================== ==================================================================

The command word grows to three bytes because AXI4-Stream data are whole bytes. The register map keeps the registers
at 0x0000 to 0x0027 and moves the banks, and IDENT reads REVISION 0x10, so that firmware can tell the map apart. The
interface specification (ULSC interface specification, section 8) gives the command word, the address map and the
outcome wherever requests meet.

14.2 Memories
-------------

The derivative has the base's eleven single-port banks, each 512 entries deep. Entries 480 to 511 are never addressed
by the pipeline, and they are cleared after reset and accessible over AXI4-Lite like the others. The table gives the
macros.

================ ================================= ===== ======================
Bank             Macro                             Count Size (um)
================ ================================= ===== ======================
profile 0 to 7   RM_IHPSG13_1P_512x64_c2_bm_bist   8     784.48 x 191.34
configuration    RM_IHPSG13_1P_512x64_c2_bm_bist   1     784.48 x 191.34
state            RM_IHPSG13_1P_512x64_c2_bm_bist   1     784.48 x 191.34
log              RM_IHPSG13_1P_512x32_c2_bm_bist   1     416.64 x 191.34
================ ================================= ===== ======================

The eleven macros hold 10 x 150,102 + 79,720 = 1,580,744 um2, against the base's 981,294 um2. The wrappers drive
A_REN as the select and not the write, as the released ones do, and the bit-mask, BIST and A_DLY pins are tied as
section 6.2 gives. The 512-deep macros have the same input setup and hold as the 256-deep ones at both corners, so the
input hold plan of section 6.2 holds, with one delay cell planned on each driven input.

14.3 Read path
--------------

The deeper arrays are slower. Read data appear 6.42 ns after the clock at the slow corner at a light load, against
5.15 ns for the 256-deep banks, and about 6.85 ns with the 5% derate at the loads of the base layout. A read captured at
edge N therefore loads its read register at N+2, and every bank read, by the pipeline or by the OAM unit, is a
two-cycle path.

The table gives the read budget at the slow corner. The first two rows are the plan's estimate for one cycle and for
two. The others are the worst read path of each kind of bank on global routes, with single-cycle reads on the frozen
RTL with 512-deep banks (run r34) and with two-cycle reads on the trial layout T5 (run r35). Every term is in ns. The
pessimism removed is added to the period allowed and every other term is subtracted from it. In the plan's rows the
last column is the time left for the DOUT wire, the mux and the lag of the bank clock.

=================================== ======= =========== ========= ======= ========= ======== ========= =========
Read path                           Period  Uncertainty Bank      Access, DOUT wire Register Pessimism Slack
                                    allowed             clock lag derated and cells setup    removed
=================================== ======= =========== ========= ======= ========= ======== ========= =========
one cycle, plan's estimate          7.518   0.25        -         6.85    -         0.31     -         0.11 left
two cycles, plan's estimate         15.036  0.25        -         6.85    -         0.31     -         7.63 left
one cycle, profile 2, r34           7.518   0.250       0.345     6.775   0.000     0.324    0.092     -0.085
one cycle, configuration, r34       7.518   0.250       0.359     6.786   0.131     0.308    0.113     -0.204
one cycle, state, r34               7.518   0.250       0.252     6.783   0.177     0.307    0.121     -0.131
one cycle, log, r34                 7.518   0.250       0.122     6.724   0.166     0.312    0.016     -0.040
two cycles, profile 6, r35 T5       15.036  0.250       0.175     6.809   0.690     0.410    0.081     +6.781
two cycles, configuration, r35 T5   15.036  0.250       0.089     6.787   0.772     0.328    0.016     +6.824
two cycles, state, r35 T5           15.036  0.250       0.111     6.775   0.767     0.311    0.145     +6.968
two cycles, log, r35 T5             15.036  0.250       0.230     6.741   0.715     0.309    0.016     +6.807
=================================== ======= =========== ========= ======= ========= ======== ========= =========

A single-cycle read would leave about 0.11 ns for the DOUT wire, the configuration bank's enable mux and the lag of the
bank clock on its read register, where the speed grade's layout spent 0.26 to 0.38 ns on wire and mux alone (section
12.3). The first layout bore this out. With single-cycle reads every kind of bank failed, by 0.040 ns at the log bank to
0.204 ns at the configuration bank, and 315 of the 318 failing endpoints of that layout were bank reads (run r34). The
access took 6.72 to 6.80 ns derated at the loads of that layout, and every bank clock arrived 0.12 to 0.36 ns after the
clocks of its read registers, because the clock plan holds a bank clock pin at the register mean while the read
registers hang on earlier branches. Clocking the banks early enough to recover that would spend most of the 0.6 ns skew
limit and take the same lead from the input paths of the banks. The measurement therefore confirms the two-cycle read,
and the schedule gives every read two cycles. On the trial layout the reads keep +6.781 to +6.968 ns, and their DOUT
wires, which the repair no longer shortens, take up to 0.772 ns.

Three rules make the two-cycle path safe.

* A read captured at edge N is followed by no access of any kind to that bank at N+1. The wrapper holds A_REN low for a
  write, which leaves DOUT alone, but the rule covers writes as well, so that it does not rest on the wrapper.
* The read's register loads at N+2 on its own load enable and at no other edge. The kit's SRAM model keeps DOUT until
  the next enabled read or write, so DOUT is stable from N plus the access time until the access at N+2 or later
  changes it.
* Each bank's read registers are the pipeline's and the OAM unit's registers that its DOUT pins reach. Each is loaded
  only by its owner's reads.

The constraints give each bank's read paths, from the bank's clock pin to the pipeline's and the OAM unit's read
registers, a setup of two cycles and a hold of one in mode ``func``, with this section's reason written beside them.
The hold check therefore stays at the launching edge, as for any single-cycle path. In mode ``shift`` the period is
20 ns and the read paths are timed as single-cycle paths. Scan capture is timed in ``func`` and takes the same
exception, although a bank may be read at the last shift edge, one edge before capture. A test pattern must therefore
treat a read register's capture from a bank as unknown, and section 14.13 lists the registers.

The bind file holds the exception in every bench run with two assertions: no access reaches a bank at the edge after a
read of that bank, and a read register loads only at the second edge after its bank's read. Both are off while the core
domain is in reset or clears its banks. A core reset that asserts at a read's edge sends the first clear write at the
next edge and discards the read, whose register is then never used. A third assertion holds the grant: each OAM request
makes at most one access to its bank. Each assertion is seen to fail on a bad patch, and the three are proved on the
whole design with the macros and clock gates cut.

The kit's SRAM model shows the read data right after the read edge, so in simulation a read register that loads one
edge early still takes the right word. Sign-off's simulations of the derivative therefore take a model of each macro
(``eco/ulsc_480/sram_two_cycle.v``) with the kit model's function whose read data are the inverted word until the edge
after the read, and an access at that edge spoils the read. A read register that loads early then fails the bench
without the bind file.

The bank inputs (address, enables, write data and bit mask) stay single-cycle paths in both modes. The kit's Liberty
gives the 512-deep macros the input setup and hold of the 256-deep ones at both corners, so the input window of section
12.3 applies at 7.518 ns. It opens at the macro's hold after its clock, about 0.40 ns at the fast corner with 0.06 ns of
uncertainty, and closes one period less 0.25 ns after the clock, extended by the macro's negative setup. The table
gives the worst input path of each layout at the slow corner on global routes.

======================================== ============================ ==========
Layout                                   Worst bank input             Slack (ns)
======================================== ============================ ==========
frozen RTL, single-cycle reads, r34      profile bank 1, A_DIN[43]    -0.036
derivative's RTL, trial layout T4, r35   profile bank 3, A_DIN[7]     +1.185
derivative's RTL, trial layout T5, r35   profile bank 2, A_MEN        +1.224
======================================== ============================ ==========

In run r34 that pin was the only failing input endpoint, and every bank's worst input lay between -0.036 and
+3.181 ns. On the trial layouts no bank input lies within 1 ns of failing, so the input paths need no stage of their
own. The hold side is met by the delay cells that section 6.2 plans on every driven input. Sign-off's worst hold slack
at the fast corner is +0.126 ns on the routed T4 layout and +0.015 ns on T5, whose routing took no repair round (run
r35), so the derivative's closure must widen it.

14.4 Schedule
-------------

E0 is the edge that registers a good window's last beat, as in section 5.1. The table gives the work registered at each
later edge. Only E3 and E4 differ from the base, because the pipeline's read registers load at E4 in place of E3.

====== ==================================================================================================
Edge   Work registered at this edge
====== ==================================================================================================
E0     last beat in the input register; window checks complete
E1     16 squares
E2     power sum, shift and saturation; read of the eight profile banks, configuration and state
E3     power sample broadcast to the lanes; each lane's dither
E4     window register of the last lane; bank read data in the pipeline's read registers
E5     L lane updates, the profile write data; dither register advances
E6     profile write to all eight banks; partial maxima and sums in each slice
E7     peak, earliest peak index and the scaled lane sum (sum x NOISE_SCALE) >> 10
E8     noise floor (saturated) and threshold, the larger of the two scaled fractions
E9     above-threshold vector from the L lane compares
E10    earliest lane above the threshold, no-path flag
E11    three neighbour values
E12    interpolation numerator and denominator, SIR products
E13    position in eighths, log write data
E14    log bank write; timing error, SS and TPC decision, state write data
E15    state bank write; command word into the FIFO, m_cmd_tvalid high
E16    command accepted when m_cmd_tready is high
====== ==================================================================================================

The reads at E2 are decided from the check result registered at E0, as released, so a window that fails its checks
reads and writes nothing. The loop's terms computed from the configuration and state read registers (the accumulator
base, the kept and incremented counts and totals) follow their read registers by one edge and are current from E5.
Their only reader is the E14 decision, and the SIR products take the SIR fields held since E4.

14.5 Bank schedule and OAM grants
---------------------------------

Pipeline accesses have priority, and the banks are scheduled by edge so that no bypass is needed. The table gives the
pipeline's accesses relative to E0 of a good window and the edges at which an OAM access to the bank is refused.

================== ====== ================ =================== ========================
Bank               Read   Read registers   Write               OAM refused
================== ====== ================ =================== ========================
profile 0 to 7     E2     E4               E6                  E1, E3, E5
configuration      E2     E4               none                E1, E3
state              E2     E4               E15 (enabled users) E1, E3, E14 (enabled users)
log                none   none             E14                 E13
================== ====== ================ =================== ========================

An OAM access to a bank is granted at edge N only when edge N+1 brings no pipeline access to that bank and N is not the
edge after a read of that bank. The refused edges of the table follow from that rule: E1 comes before the read, E3
after it, E5 before the profile write, E13 before the log write and E14 before the state write. A window of a disabled
user writes no state, so its E14 and E15 are free on the state bank. The edges that the pipeline takes (E2, E6, E14 and
E15) are not open to OAM either.

Each refusal is known from registers one cycle ahead, because the check result registered at E0 decides the read and
every later access follows from the stage valid bits. No path from a port reaches a bank pin, and no rule predicts E0
from the beat count. Idle cycles may fall between the beats of a window (section 4.1), so once 31 beats are taken any later
edge may be E0, and a rule that refused OAM ahead of an expected E0 would stall it for as long as the stream pauses.

The OAM unit makes one access at a time, and after its own read at edge N it makes no access to any bank at N+1. Its
read register loads at N+2. Together with the grant rule this keeps the edge after every read free.

An OAM write to a profile or state entry whose user has a good window between its E2 read and its write-back is held
until that write-back, as released (section 5.3). With the refused edges a held profile write is made at E7 and a held
state write at E16, whether or not the pipeline writes. The hold compares the entry's address with the window's user,
so it covers all eight profile banks alike. An OAM write to the configuration bank is not held.

Consecutive good windows are at least 32 edges apart, so a read at E2 always follows the writes of the previous window,
even for the same user, and the refused edges of two windows never meet. The slowest OAM access is the held state
write, made at E16 after waiting from E2, so a core request is still answered within 32 core cycles of its acceptance.

14.6 Latency and throughput
---------------------------

The read registers that load at E4 are first used at E5, where the lane updates start from them and from the window
register of the last lane, both registered at E4. In the base the loop registers its terms from the configuration and
state read registers at E4 (the accumulator base and the incremented counts and totals), and in the derivative they
follow at E5. Their only reader is the decision at E14, so the move costs no stage. The edges from E5 on, the FIFO's drop rule (the occupancy after E13 of the window)
and the command at E15 are those of the production revision. The latency is 16 cycles with the burst builder ready,
which leaves two cycles of the 18-cycle budget, and the throughput is one beat per cycle. The bench's workload run
reports both.

14.7 Initialization and resets
------------------------------

After every core reset the core writes zeros to all eleven banks in parallel, one address per cycle for 512 cycles,
before it raises ``s_est_tready``. STATUS shows CORE_INIT for those 512 cycles, and OAM requests to core addresses wait
with their ready signals low until the clear ends. A core reset during the clear restarts it at entry 0, and
``s_est_tready`` rises 518 core cycles after ``core_rst_n`` rises: two for the synchronizer, four for the warning and
512 for the clear.

The resets behave as section 2.2 gives, and their minimum lengths are unchanged: 3 ``core_clk`` periods (22.6 ns) for
``core_rst_n`` and 3 ``axil_clk`` periods (45.1 ns) for ``axil_rst_n``. Neither length depends on the clear. The core
reset's length covers its capture and the synchronizer, and the AXI4-Lite side sees the warning and then the clear
however long the clear is. The AXI4-Lite reset's length covers its synchronizer and the core's register that
sees it, and a request aborted by a core reset is answered within 8 ``axil_clk`` cycles of the warning, which does not
wait for the clear either. Only the time until ``s_est_tready`` and CORE_READY rise grows, by 256 cycles.

14.8 Outline
------------

The outline is a rectangle of 1.4:1 at 52% starting utilization of standard cells and macros over the core, derived
as in section 7.1 from the cell area measured after placement. It is fixed at the derivative's RTL freeze (section
14.12) from the trial layout T5, whose placement holds 563,400 um2 of cells (run r35). The core area is then
(1,580,744 + 563,400) / 0.52 = 4,123,354 um2. At 1.4:1 that is a height of 1,716.17 um, or 454.01 rows of 3.78 um,
which rounds to 454 rows (1,716.12 um). The width is 1.4 x 1,716.12 = 2,402.57 um, or 5,005.35 sites of 0.48 um, which
rounds to 5,005 sites (2,402.40 um). The core of 4,122,807 um2 starts at 52.01%. The die adds the compact revision's
margins (section 11.1), 10.08 um east and west and 10.08 um rounded up to three rows, 11.34 um, north and south. The
table gives the fixed outline.

============ ======================== ========= =========================================================
Outline      Size                     Ratio     Derivation
============ ======================== ========= =========================================================
core         2,402.40 x 1,716.12 um   1.3999:1  454 rows x 3.78 um, 5,005 sites x 0.48 um, 52.01%
die          2,422.56 x 1,738.80 um   1.3932:1  core, 10.08 um east and west, 11.34 um north and south
============ ======================== ========= =========================================================

The die is 4,212,347 um2, 41% more than the base's 2,979,319 um2.

The outline started from the plan's estimate of about 540,000 um2 of cells, taken before any synthesis of the
derivative, which gave a core of 2,386.56 x 1,704.78 um. The table gives each cell area that the outline has been
derived from, with the core area at 52% and the grid that it gives.

============================================== ============ ============ ==============
Cell area                                      um2          Core at 52%  Rows x sites
                                                            (um2)
============================================== ============ ============ ==============
plan's estimate, before synthesis              540,000      4,078,354    451 x 4,972
frozen RTL with 512-deep banks, placed, r34    561,218      4,119,158    454 x 5,005
trial layout T1, placed, r35                   562,205      4,121,056    454 x 5,005
trial layout T4, placed, r35                   566,044      4,128,438    454 x 5,005
trial layout T5, placed, r35                   563,400      4,123,354    454 x 5,005
============================================== ============ ============ ==============

The measured areas all round to the same grid, so every trial layout of run r35 stands on the fixed outline. The outline
check holds the starting utilization and derives the core again from the settings (make ulsc_480-outline-check), and
refuses an outline derived from the synthesized cell area (make ulsc_480-outline-check-bad).

14.9 Floorplan
--------------

The derivative takes the compact revision's arrangement (section 11.2) with the taller banks. Rows R1 to R4 hold the
profile banks and face channels S1 and S2 as in the base. Row R5 holds the configuration (west) and state banks, pins
down over channel S3. The log bank stands alone in the south-east corner at the core's foot, pins up towards S3, and
the south band lies beside it. The base's stack of six macro rows no longer fits, because 6 x 191.34 + 200 + 200 + 130
+ 2 x 10 = 1,698.04 um would leave 18.08 um of the core's height for the south band. The west column is 772.80 um wide
beside every row, about twice the base's. The table gives the regions in um from the core's south-west corner, with
the scan registers that the placed T5 layout put in each (run r35). The bank rows start at x 772.80.

=========== ============================ ==================================================================
Region      Box (um)                     Contents
=========== ============================ ==================================================================
row R1      y 1,523.34 to 1,714.68       profile banks 0 (west) and 1, pins down
channel S1  x 772.80 to 2,402.40,        slices 0 to 3 (544 of their 1,084 registers), channel 0's read
            y 1,321.56 to 1,523.34       register
row R2      y 1,130.22 to 1,321.56       profile banks 2 and 3, pins up
row R3      y 926.10 to 1,117.44         profile banks 4 and 5, pins down
channel S2  x 772.80 to 2,402.40,        slices 4 to 7 (527 of their 1,084 registers), channel 1's read
            y 724.32 to 926.10           register
row R4      y 532.98 to 724.32           profile banks 6 and 7, pins up
row R5      y 328.86 to 520.20           configuration (west) and state banks, pins down
channel S3  x 772.80 to 2,402.40,        ``ulsc_loop`` (376 of its 483 registers), ``ulsc_cmd_tx``, 89 of
            y 191.34 to 328.86           ``ulsc_oam``'s 232
log bank    x 1,985.76 to 2,402.40,      log bank, pins up
            y 0 to 191.34
south band  x 0 to 1,985.76,             ``ulsc_axil``, 142 of ``ulsc_oam``'s registers, the reset
            y 0 to 191.34                synchronizers
west column x 0 to 772.80,               ``ulsc_est_rx``, ``ulsc_combiner``, ``ulsc_peak``,
            y 191.34 to 1,716.12         ``ulsc_first_path``, and 1,097 of the slices' 2,168 registers
=========== ============================ ==================================================================

The log bank's place was chosen from the wires that each candidate place carries, counted on the placed T4 layout
(``scripts/cut_usage.py --style u480``), together with the bank's own 77 nets (32 read data, 32 write data, 9 address
bits, 3 controls and the clock). The bank takes about 84,000 um2 with its halo wherever it stands. The table gives the
boundary that each place loads.

================================== ======================================= ===== =========== =====
Place of the log bank              Boundary loaded                         Nets  Tracks      Use
================================== ======================================= ===== =========== =====
beside the configuration bank, R5  column beside R5, a neck 346.1 um wide  570   about 1,101 52%
west column                        S3 west mouth                           167   542         31%
south-east corner under S3         none                                    -     -           -
================================== ======================================= ===== =========== =====

In R5 the bank would narrow the column to a neck over the 191.3 um height of the row. The column carries 570 nets across
the top of R5, which take 23% of the 2,461 tracks of the full column but 52% of those of the neck, where the plan had
counted about 90 signals. The bank would also take its area from the column's foot, where the estimate receiver and the
combiner stand beside the estimate pins. In the column the bank's 77 nets would join the 90 that cross S3's west mouth,
and the bank would again take the column's area. In the corner the 77 nets land in S3, where the loop writes the log at
E14, and the OAM unit's read register stands in the south band beside it. That place crosses no boundary and leaves no
neck, and the south band keeps 89.3% of its sites free, so the log bank stands there. The derivative runs the compact
revision's outline, pin, grid, anchor, spare and clock scripts with the 512-deep macros, since the arrangement is the
compact's.

The channel heights follow from the nets that cross each west mouth on the routed T5 layout, at 4.25 tracks per um
(section 11.6), with no boundary above 85% of its tracks. The table gives the height that each channel needs and the
height it has.

========== =========== ============== ============= ========== =====
Channel    Nets at the Open mouth     Channel with  Height     Use
           west mouth  needed at 85%  its halos
========== =========== ============== ============= ========== =====
S1         500         138 um         148 um        201.78 um  61%
S2         598         166 um         176 um        201.78 um  73%
S3         99          27 um          37 um         137.52 um  18%
========== =========== ============== ============= ========== =====

S1 and S2 therefore keep their 200 um, which the row grid makes 201.78 um, and S3 takes the 137.52 um left between R5
and the log bank. The cells take 34.0% of S3's sites. The corridor keeps 60 um. Its nets were not counted on the trial
layout, so the global route judged it, and the global routes of T4 and T5 left no overflow in the corridor (run
r35).

Global routing overflowed on Metal2 at the west ends of the bank rows in the first three trial layouts, by 76 to 110
tracks (run r35). The wires between the channels turn north and south there, and Metal2 keeps only 65% of its tracks
over rows that hold cells. A lane of the column 20 um wide (x 747.80 to 767.80) is therefore kept free of cells beside
every bank row, reaching 20 um into the channels, so that Metal2 keeps all of its tracks there, as in the corridor. With
the lane and a placement density of 0.50 the overflow fell to 2 tracks on one gcell edge at R3's south-west corner,
beside the bank's halo (T4), where the wires from S2's top rows took the shortest way north up the halo. The lane's
mouths are therefore kept free of cells too, from the lane to 20 um past each west bank's west end and 20 um into the
channel (x 767.80 to 792.80), so that those wires reach the lane, and T5's global route has no overflow on any layer.
Detailed routing left no violation on either layout. The slices keep about half of their registers in the west
column, away from the east banks, which costs wire but no failing path.

The floorplan check holds the column's least width (700 um), the channel heights and the log bank's corner, and
refuses a layout with the log bank beside the configuration bank (make ulsc_480-floorplan-check-bad).

14.10 Clock plan
----------------

The clock plan is the compact revision's (section 11.9) on the derivative's outline. ``core_clk`` enters on the south
edge at the corridor's centre, and its spine runs north in the corridor with a tap on each side in the south band and
in channels S3, S2 and S1. The west column hangs on the west taps through the mouths.

The own clock-tree check measured the tree of the routed trial layout T5 on sign-off's slow-corner extraction. It
reached the 3,917 ``core_clk`` sinks in 1.776 to 2.085 ns, a skew of 0.309 ns, and the bank clock pins in 1.809 to
2.058 ns, within the limits of 3.0 ns of insertion and 0.6 ns of skew (run r35). The plan's estimate of about 2.8 ns
was high by about 0.7 ns. The table gives every reading of the derivative's tree with the parasitics it was taken on.

======================================================== ============== ========= ===============
Layout and parasitics                                    Insertion (ns) Skew (ns) Bank clock pins
                                                                                  (ns)
======================================================== ============== ========= ===============
first floorplan, global routes, estimated wires, r34     1.770 to 2.422 0.652     1.827 to 2.141
T4, globally routed, estimated wires, r35                2.153 to 2.868 0.715     -
T1, routed, the flow's extraction, r35                   1.838 to 2.140 0.302     -
T4, routed, the flow's extraction, r35                   1.847 to 2.175 0.328     -
T4, routed, sign-off's extraction, r35                   1.846 to 2.165 0.319     1.932 to 2.080
T5, routed, the flow's extraction, r35                   1.778 to 2.094 0.316     -
T5, routed, sign-off's extraction, r35                   1.776 to 2.085 0.309     1.809 to 2.058
======================================================== ============== ========= ===============

The two readings over 0.6 ns were taken on estimated wires, which price every clock wire at the platform's clock wire
resistance of about 2.5 ohm per um, well above that of the trunk's own layers. Sign-off reads the extraction, and so
does the own check. Sign-off's clocks check passed on the routed T4 and T5 layouts as well.

The skew is held as in the base. The tree takes no detour, and every bank clock pin is held at the register mean, since
the two-cycle read of section 14.3 needs no bank to lead its read registers. On the global routes of T4 the read
registers lead their bank clocks by 0.14 to 0.17 ns, and on those of T5 by 0.09 to 0.23 ns. The own clock-tree check measures insertion and skew over all
registers and bank clock pins on every layout of the derivative, the signed-off one included.

14.11 Size
----------

The plan counted about 35,500 instances of function, the base's 34,467 placed (run r13) with the wider user addresses,
the delayed load enables of the read registers and the grant logic. The trial layout T5 placed 36,970, about 4% more,
and the measured figure replaces the plan's. The table gives the derivative's size after its first synthesis and at
each stage of T4 and T5 (run r35).

================================== ======= ============ ====================================
Stage                              Cells   Area (um2)   Note
================================== ======= ============ ====================================
first synthesis                    29,337  438,526      3,935 registers
placement, T4                      36,982  566,044      instances
detailed routing, T4               40,597  622,227      2,514 hold cells, 3.89% of the area
placement, T5                      36,970  563,400      instances, the outline's cell area
detailed routing, T5               39,661  615,063      1,343 hold cells, 2.27% of the area
================================== ======= ============ ====================================

The locked cell ceiling is 72,000 cells, twice the 36,000 instances that the plan rounded to. The routed T5 layout
takes 55% of it.

14.12 RTL freeze
----------------

The derivative's RTL is frozen at the RTL part of ``eco/ulsc_480.patch`` and the 512-deep wrappers in
``eco/ulsc_480/`` as they stand at the commit that declares the freeze. The bench, the model, the cases and the bind
file are not part of the freeze. The outline of section 14.8 is fixed from the cell area measured after placement of
the trial layout T5 (run r35), which was built from that patch, and the area of its die, 4,212,347 um2, becomes the
derivative's die goal. The plan's estimate of section 14.8 remains only as the outline's starting point.

A later change to the RTL needs a reason from a report, a review or a failing test. The outline moves only if such a
change takes the placed cell area outside about 558,500 to 568,000 um2, and it is then derived again as section 14.8
gives.

14.13 Scan capture
------------------

Scan capture is timed in ``func`` and takes the two-cycle read of section 14.3, so the capture pulse is checked one
core period after the last shift edge. The banks' enables come from the shifted state, so a bank may be read at that edge,
and its data settle about 6.8 ns after its clock, too late for a read register that loads at the capture pulse. The
banks are not scanned either, so the word read depends on contents that the pattern does not set. The chip's test
patterns must therefore mask at unload every register that a bank's DOUT pins reach.

The table gives these registers by the names of the routed netlist, where synthesis appends the register kind after a
``$`` (for example ``u_loop.acc_word[3]$_DFFE_PP_``), with the bank that each reads and its load enable in the RTL.
The counts come from ``make ulsc_480-capture-mask`` on the routed netlist of the derivative's layout of run r48
(SHA-256 30bab9f6fe7e), and its synthesized netlist gives the same.

================================================================ ========= ==================== =========================
Register pattern                                                 Registers Bank                 Load enable
================================================================ ========= ==================== =========================
``u_loop.target[*]``                                                     7 configuration        ``u_loop.read_capture``
``u_loop.enable``                                                        1 configuration        ``u_loop.read_capture``
``u_loop.sir_target[*]``                                                 8 configuration        ``u_loop.read_capture``
``u_loop.sir_floor[*]``                                                  8 configuration        ``u_loop.read_capture``
``u_loop.ss_step[*]``                                                    3 configuration        ``u_loop.read_capture``
``u_loop.ss_period[*]``                                                  4 configuration        ``u_loop.read_capture``
``u_loop.restart``                                                       1 configuration        ``u_loop.read_capture``
``u_loop.acc_word[*]``                                                  12 state                ``u_loop.read_capture``
``u_loop.count_word[*]``                                                 4 state                ``u_loop.read_capture``
``u_loop.ss_total_word[*]``                                              8 state                ``u_loop.read_capture``
``u_loop.tpc_total_word[*]``                                             8 state                ``u_loop.read_capture``
``u_loop.window_count_word[*]``                                          8 state                ``u_loop.read_capture``
``u_loop.config_oam_data[*]``                                           64 configuration        ``u_loop.oam_waiting``
``u_loop.state_oam_data[*]``                                            64 state                ``u_loop.oam_waiting``
``u_oam.log_oam_data[*]``                                               32 log                  ``u_oam.log_waiting``
``u_profile.g_slice[*].u_slice.oam_entry[*]``                          512 profile, 64 per bank ``u_profile.oam_waiting``
``u_profile.g_slice[*].u_slice.g_lane[*].g_live.old_value[*]``         384 profile, 48 per bank ``u_profile.window_pending``
all                                                                  1,128
================================================================ ========= ==================== =========================

The check traces each bank's DOUT pins through combinational cells only. It fails when a pattern matches no register,
when a register that it reaches is named by no pattern, when a DOUT reaches a port, a macro, a clock gate or any
register pin but D, and when the exception of the constraints does not start from exactly the banks' clock pins. Its
bad case, ``make ulsc_480-capture-mask-bad``, renames the one RESTART register and is refused on both counts. On the
routed netlist every path from a DOUT pin ends at one of the registers above.

With its load enable low, a read register keeps its shifted value in capture, the loop's and the OAM unit's registers
through their hold path and the profile registers through their clock gates (``u_gate_oam`` and ``u_gate_read`` of
each slice). A pattern generator that treats every DOUT pin as unknown therefore masks a register only in the
patterns whose capture loads it. A generator that models the banks as memories must still mask the registers, because
their timing is not met in one period.

A second pulse of the functional clock does not make these registers observable by itself. Each load enable is a scan
register, set by the shift independently of the registers from which the bank's enable at the first pulse is decoded
(``u_loop.read_request`` and ``u_profile.read_pending`` for the pipeline's reads, and the OAM units' request and
state registers). In operation they follow one another over two edges, but a shifted state can set both, so that the
bank is read at the first pulse and the read register loads at the second, one period later. A two-pulse capture can observe a read register only in patterns whose
shifted state keeps its bank disabled (``A_MEN`` low) at the first pulse, and the word captured is then the bank's
last read during shift, which the generator knows only where it models the bank's contents.

14.14 Fill and density
----------------------

The derivative alone is judged by the kit's density rules (its sign-off configuration turns them on). They count
drawn and filler shapes over the whole die: Activ at least 35%, Metal1 to Metal5 at least 35% globally and 25% in
every window of 800 x 800 um, TopMetal1 and TopMetal2 at least 25%, with upper bounds of 55 to 75%. The layout of
run r37 had none of its own fill and met none of the lower bounds but GatPoly's.

Two measures meet them (runs r40 and r48; on the layout of run r48 Activ is 38.49%, Metal1 to Metal5 39.95 to 50.21%
and TopMetal1 41.19%):

* The rows take ``sg13g2_decap_8`` and ``sg13g2_decap_4`` in place of the plain fill cells, with ``sg13g2_fill_2``
  and ``sg13g2_fill_1`` in gaps under four sites (``FILL_CELLS`` of the derivative's settings). A decap_8 carries
  6.36 um2 of Activ in 3.36 um, a fill_8 5.33 um2 in 3.84 um. They are placed ahead of the detailed router, as the
  fill cells are, so that the router works round their Metal1.
* ``flow/fill.py`` draws filler shapes (datatype 22) into the top cell of the routed GDS, and nothing else: Activ
  outside every cell, 1.1 um from their outlines, in the kit's 3.4 um squares at a 5.0 um pitch; Metal1 to Metal5 in
  squares of 4.0, 2.0 and 1.0 um, 0.42 um from every shape of the layer, off the banks on Metal1 to Metal4 (their own
  metal covers 37 to 48% of them) and over them on Metal5; TopMetal1 in squares of 8.0 and 5.0 um, 3.0 um from the
  grid's stripes. Every square keeps 1.0 um inside the die. The database and the DEF hold no filler, so timing,
  extraction and the views' parasitics leave out its coupling; the squares float.

TopMetal2 belongs to the chip (section 8.1), so the block draws nothing on it and the rule TM2.c, 25% of the die,
can't be met at the block's level. It stays open in signoff/pending with a reason that starts with 'tool:', and
``make ulsc_480-chip-layers-check`` stands in for it: the derivative's GDS, fill included, holds no TopMetal2 or
TopVia2 shape, and its bad case, a copy with one TopMetal2 square, is refused. The chip's own fill covers TopMetal2
over the block.
