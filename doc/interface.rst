.. ============================================================================
.. interface.rst  ULSC ports, command word and register map
.. ============================================================================

=================================================
ULSC uplink synchronization controller: interface
=================================================

1. Ports
========

The block has one estimate stream in, one command stream out, an AXI4-Lite slave for OAM and the scan ports. The
table lists every port of ``ulsc``. ``test_mode`` is high only for scan test; functional operation needs it low.

================ ===== ===== ========== ====== ===================================================================
Port             Dir   Width Clock      Edge   Function
================ ===== ===== ========== ====== ===================================================================
core_clk         in    1                south  133 MHz core clock
core_rst_n       in    1     async      south  core reset, active low, at least 3 core_clk periods
axil_clk         in    1                south  66.5 MHz AXI4-Lite clock, two core periods, rising edges aligned
axil_rst_n       in    1     async      south  AXI4-Lite reset, active low, at least 3 axil_clk periods
s_est_tvalid     in    1     core_clk   west   estimate beat valid
s_est_tready     out   1     core_clk   west   low only in core reset and bank initialization
s_est_tdata      in    160   core_clk   west   antenna a: I in [20a+9:20a], Q in [20a+19:20a+10], two's complement
s_est_tuser      in    9     core_clk   west   {cell[2:0], slot[2:0], user[2:0]}, constant over a window
s_est_tlast      in    1     core_clk   west   last beat (beat 31) of a user's window
m_cmd_tvalid     out   1     core_clk   east   command valid
m_cmd_tready     in    1     core_clk   east   burst builder ready
m_cmd_tdata      out   16    core_clk   east   command word (section 2)
s_axil_awvalid   in    1     axil_clk   south  write address valid
s_axil_awready   out   1     axil_clk   south  write address ready
s_axil_awaddr    in    16    axil_clk   south  write byte address
s_axil_wvalid    in    1     axil_clk   south  write data valid
s_axil_wready    out   1     axil_clk   south  write data ready
s_axil_wdata     in    32    axil_clk   south  write data
s_axil_wstrb     in    4     axil_clk   south  write byte strobes
s_axil_bvalid    out   1     axil_clk   south  write response valid
s_axil_bready    in    1     axil_clk   south  write response ready
s_axil_bresp     out   2     axil_clk   south  write response
s_axil_arvalid   in    1     axil_clk   south  read address valid
s_axil_arready   out   1     axil_clk   south  read address ready
s_axil_araddr    in    16    axil_clk   south  read byte address
s_axil_rvalid    out   1     axil_clk   south  read data valid
s_axil_rready    in    1     axil_clk   south  read data ready
s_axil_rdata     out   32    axil_clk   south  read data
s_axil_rresp     out   2     axil_clk   south  read response
scan_en          in    1     static     south  scan shift enable, clock gate test enable
test_mode        in    1     static     south  test mode, reset bypass
scan_in          in    8                south  scan chain inputs
scan_out         out   8                south  scan chain outputs, stitched by the layout flow
================ ===== ===== ========== ====== ===================================================================

1.1 Estimate stream
-------------------

The estimate stream is AXI4-Stream without backpressure in normal operation. ``s_est_tready`` is high except during
core reset and bank initialization, and a beat is taken at each edge at which ``s_est_tvalid`` and ``s_est_tready``
are high. ``s_est_tready`` stays high through the reset synchronizer and the warning, and falls when the core domain
reset asserts. Window framing and the checks on each window are given in the specification, section 4.1.

1.2 Command stream
------------------

``m_cmd_tvalid`` rises at E15 of a window whose user is enabled, and stays high until the burst builder accepts the
word. Words leave in the order of their windows. ``m_cmd_tvalid`` is low during core reset and initialization, and a
core reset discards the queued words.

2. Command word
===============

The table gives the fields of ``m_cmd_tdata``.

======= ========== =====================================================================
Bits    Field      Meaning
======= ========== =====================================================================
15:8    USER       user address, (cell x 5 + slot) x 8 + user, 0 to 239
7:6     SS         0 hold, 1 advance, 2 retard
5       TPC        1 up, 0 down; without a path the value depends on the revision
4       NO_PATH    no lane above the threshold; SS is hold
3       SIR_LOW    a path was found but the SIR is below the floor; SS is hold
2:0     SEQUENCE   number of commands put into the FIFO since core reset, modulo 8
======= ========== =====================================================================

The first command after a core reset carries sequence 0. A dropped command takes no sequence number, and CMD_DROPS
counts it.

A window with a path sets TPC from SIR_TARGET in every revision. The table gives TPC for a window without a path
(specification, section 4.6).

============== =====================================================================================
Revision       TPC of a window without a path
============== =====================================================================================
ulsc           1
ulsc_prod      1
ulsc_prod_m1   0 when LAST_NO_PATH of the user's state read is 1, else 1 (the read is zero under RESTART)
============== =====================================================================================

3. AXI4-Lite slave
==================

3.1 Transfers
-------------

The slave has a 16-bit byte address and 32-bit data, and handles one transfer at a time. A write is accepted when both
its address and its data are valid, and ``s_axil_awready`` and ``s_axil_wready`` rise together for one cycle. A read is
accepted with ``s_axil_arready``. A request is taken only at an edge at which its valid and ready are both high, so one
whose valids fall first, as when ``axil_rst_n`` asserts, is not made. Requests to the status and identification
registers are answered in the ``axil_clk`` domain. Requests to core addresses are handed to the core domain and answered
when the core returns.

``s_axil_rdata`` and ``s_axil_rresp`` change only with the rise of ``s_axil_rvalid`` and hold their values until the
next read response, and ``s_axil_bresp`` likewise holds until the next write response. A request that the core reset
aborts is answered within 8 ``axil_clk`` cycles of the reset warning. With the core ready, a core request is answered
within 32 core cycles of its acceptance, a held write included.

While ``axil_rst_n`` is in effect every output of the slave is low. While the core domain is in reset, warning or
bank initialization, the slave keeps its ready signals low for every core address, so such a request waits. Firmware
polls STATUS before it touches core addresses.

3.2 Responses
-------------

The table gives the response codes.

======= ========= ===================================================================================
Code    Name      Cause
======= ========= ===================================================================================
0       OKAY      the access was made
2       SLVERR    address not a multiple of 4, write to a read-only address, or a request aborted by a
                  core reset that began before it completed
3       DECERR    no register or bank at the address
======= ========= ===================================================================================

A read that ends with SLVERR or DECERR returns zero data. An address with no register or bank answers DECERR even when
it is not a multiple of 4. An address in no region answers DECERR at once, whatever the core's state. A request for an
error inside a core region waits like any core request while the core is busy, and is then refused. An access that ends
with SLVERR or DECERR has no effect, except that an access aborted by a core reset may have been made before the reset
cleared it.

4. Address map
==============

4.1 Regions
-----------

The table gives the address map. Every region not listed answers DECERR.

=============== =============== ======= ======== =====================================================
Start           End             Domain  Access   Contents
=============== =============== ======= ======== =====================================================
0x0000          0x0007          axil    RO       STATUS, IDENT
0x0010          0x0027          core    RW, RO   CONTROL and counters
0x1000          0x17FF          core    RW       configuration bank, entry u at 0x1000 + 8u
0x1800          0x1FFF          core    RW       state bank, entry u at 0x1800 + 8u
0x2000          0x23FF          core    RO       log bank, entry u at 0x2000 + 4u
0x4000 + 0x800b 0x47FF + 0x800b core    RW       profile bank b (0 to 7), entry u at 0x4000 + 0x800b + 8u
=============== =============== ======= ======== =====================================================

All 256 entries of each bank are accessible. A 64-bit entry is two words: the word at offset 0 holds bits 31:0 and
the word at offset 4 holds bits 63:32. A write to a bank drives the bit mask from the strobes, so only the bytes with
a strobe set are written.

4.2 Registers
-------------

The table lists the registers. Register writes honour the strobes. Unlisted bits read as zero and ignore writes.

======= ============== ======== ====== ======================================================== ============
Address Name           Domain   Access Fields                                                   Reset
======= ============== ======== ====== ======================================================== ============
0x0000  STATUS         axil     RO     [0] CORE_RESET: core in reset or its four-cycle warning, see text
                                       before bank initialization
                                       [1] CORE_INIT: banks being initialized (CORE_RESET
                                       reads 0)
                                       [2] CORE_READY: neither of the above
0x0004  IDENT          axil     RO     [31:16] 0x554C, [15:8] REVISION, [7:0] L                 see text
0x0010  CONTROL        core     RW     [2:0] POWER_SHIFT, [6:4] ALPHA, [11:8] PEAK_FRACTION,    0x000C0836
                                       [21:16] NOISE_FRACTION
0x0014  RANGE_DROPS    core     RO     [15:0] windows dropped for cell or slot out of range     0
0x0018  FRAME_ERRORS   core     RO     [15:0] windows with a framing error                      0
0x001C  CMD_DROPS      core     RO     [15:0] commands dropped with the FIFO full               0
0x0020  WINDOWS        core     RO     [15:0] good windows                                      0
0x0024  COMMANDS       core     RO     [15:0] commands accepted at the command port             0
======= ============== ======== ====== ======================================================== ============

The counters wrap at 2^16 and are cleared by the core reset. Each counter takes its new value at the edge after the one
that registers its event. WINDOWS, FRAME_ERRORS and RANGE_DROPS therefore change at the edge after the one that
registers the window's last beat (E1 of a good window), and CMD_DROPS changes at E15 of the dropped window, one edge
after its drop decision is registered at E14. COMMANDS changes at the edge after the one that accepts the command. A
read during traffic returns the count before or after the window in flight. These edges hold in every revision
(``ulsc``, ``ulsc_prod``, ``ulsc_prod_m1``, ``ulsc_compact``, ``ulsc_150``, ``ulsc_lp`` and ``ulsc_480``). CONTROL is
sampled where each field is used (POWER_SHIFT per beat at E1, ALPHA at E3, the fractions at E7). CONTROL takes the
written value at the second core edge after the write's handshake, and a unit that samples at a later edge uses it, so a
CONTROL write lands between windows only if firmware makes it in an idle gap. Otherwise the window in flight may use
either value. CONTROL resets to POWER_SHIFT 6, ALPHA 3, PEAK_FRACTION 8 (one half) and NOISE_FRACTION 12 (three times
the noise floor). The STATUS bits follow the core's state, seen through a register of the ``axil_clk`` domain, and read
1, 0, 0 while the core is held in reset.

IDENT is a constant of each revision. The table gives its REVISION field and its value at the built span L = 24.

============== ========= ================
Revision       REVISION  IDENT at L = 24
============== ========= ================
ulsc           0x01      0x554C0118
ulsc_prod      0x01      0x554C0118
ulsc_prod_m1   0x02      0x554C0218
============== ========= ================

5. Bank entries
===============

5.1 Configuration entry
-----------------------

The table gives the configuration entry of one user. Bits not listed are stored and ignored.

======= ============ ==============================================================================
Bits    Field        Meaning
======= ============ ==============================================================================
6:0     TARGET       target position, eighths of a chip
7       ENABLE       1: the loop runs and commands are sent
15:8    SIR_TARGET   TPC goes up while peak x 4 < noise x SIR_TARGET (quarters)
23:16   SIR_FLOOR    SS is held while peak x 4 < noise x SIR_FLOOR (quarters)
26:24   SS_STEP      SS step of the user equipment, eighths of a chip
31:28   SS_PERIOD    trusted windows averaged for each SS decision; 0 holds SS
32      RESTART      1: the loop uses a zero state in place of the stored one
======= ============ ==============================================================================

5.2 State entry
---------------

The table gives the state entry, which the pipeline writes at E15 of each good window of an enabled user.

======= ============== ===========================================================================
Bits    Field          Meaning
======= ============== ===========================================================================
11:0    ACC            sum of timing errors in the current period, signed
15:12   COUNT          trusted windows in the current period
23:16   SS_TOTAL       net SS steps sent, advance +1, retard -1, signed, wrapping
31:24   TPC_TOTAL      net TPC steps sent, up +1, down -1, signed, wrapping
38:32   LAST_POSITION  position of the last window
39      LAST_NO_PATH   no-path flag of the last window, read by the TPC rule of ulsc_prod_m1
47:40   WINDOW_COUNT   windows that wrote the state, wrapping
48      LAST_DROPPED   the last window's command was dropped
63:49   zero           zero in every write-back; an OAM write stores them until the next write-back
======= ============== ===========================================================================

5.3 Log entry
-------------

The table gives the log entry, written at E14 of every good window.

======= ============ ======================================
Bits    Field        Meaning
======= ============ ======================================
6:0     POSITION     first-path position, eighths of a chip
7       NO_PATH      no lane above the threshold
23:8    PEAK         peak of the updated profile
31:24   NOISE_HIGH   noise floor, bits 15:8
======= ============ ======================================

5.4 Profile entry
-----------------

Profile bank b holds lanes b, b + 8, b + 16 and b + 24 of each user, lane b + 8k in bits 16k + 15 to 16k. Lanes at or
above L read as zero after the first good window.

6. Requests that meet
=====================

The table gives the outcome wherever requests can meet on one address or resource.

==================================================== ===================================================================
Case                                                 Outcome
==================================================== ===================================================================
OAM write to a profile or state entry of a user      held until the write-back edge (E6 or E15) and made after it, so
with a good window between its E2 read and its       the OAM value is stored. The hold ends at that edge whether or not
write-back                                           the pipeline writes.
OAM write that reaches the bank before E2            the window reads the OAM value and updates it
OAM read of a profile or state entry in flight       returns the value before or after the write-back; the order is free
OAM write to a configuration entry                   used by every window whose E2 read follows the write; with a
                                                     window in flight the order is free
OAM access and pipeline access on one bank edge      the pipeline's goes first; the OAM access takes the next free edge
OAM read of the log entry written at E14             before or after the write; the order is free
core reset while a core request is in flight         SLVERR; the access may have been made, and reset and
                                                     initialization clear it
core request while the core is in reset or           waits with ready low until initialization ends
initialization
axil_rst_n while a core request is in flight         A core request in flight gets no response. Its access is made at
                                                     its usual edge, a held write at the end of its hold, or not at
                                                     all if the core had not started it.
both resets                                          both of the above; the order of release is free
STATUS read at any time outside axil_rst_n           answered at once in the axil_clk domain
==================================================== ===================================================================

7. Speed grade
==============

The 150 MHz speed grade ``ulsc_150`` keeps the production revision's pipeline, so its edges, counted in core cycles of
6.666 ns from E0 of the window, are those of sections 1.2 and 6. The table gives them.

============================================ ===================================================================
Event                                        Edge in ``ulsc_150``
============================================ ===================================================================
drop decision                                registered at E14 from the FIFO occupancy after E13, four drop it
log bank write                               E14
state bank write                             E15, enabled users, whether the command is sent or dropped
CMD_DROPS increment                          E15 of the dropped window
``m_cmd_tvalid`` high                        E15, with the burst builder ready accepted at E16 (16 cycles)
OAM write hold, profile entry                until E6
OAM write hold, state entry                  until E15
============================================ ===================================================================

The latency in nanoseconds is therefore 16 x 6.666 = 106.7 ns with the burst builder ready, against 120.3 ns at
133 MHz, and the 18-cycle limit is 120 ns.

8. 480-user derivative
======================

The 480-user derivative ``ulsc_480`` serves twelve cells of five slots and eight users, with every bank 512 entries
deep. Its port names, clocks, resets, transfers and responses are those of the production revision, and only the
widths, the address map, IDENT and the bank edges below differ.

8.1 Ports
---------

The table gives the ports that change. Every other port is as section 1 gives.

============ ===== ===== ========== ====== ====================================================================
Port         Dir   Width Clock      Edge   Function
============ ===== ===== ========== ====== ====================================================================
s_est_tuser  in    10    core_clk   west   {cell[3:0], slot[2:0], user[2:0]}, constant over a window
m_cmd_tdata  out   24    core_clk   east   command word (section 8.2)
============ ===== ===== ========== ====== ====================================================================

A good window has a cell of 0 to 11 and a slot of 0 to 4. A well-framed window with a cell of 12 to 15 or a slot of 5
to 7 is dropped and counted in RANGE_DROPS. ``s_est_tready`` is low during core reset and the 512-cycle bank clear
that follows it.

8.2 Command word
----------------

The table gives the fields of ``m_cmd_tdata``.

======= ========== =====================================================================
Bits    Field      Meaning
======= ========== =====================================================================
23:17   zero
16:8    USER       user address, (cell x 5 + slot) x 8 + user, 0 to 479
7:6     SS         0 hold, 1 advance, 2 retard
5       TPC        1 up, 0 down; 1 for a window without a path, as ``ulsc_prod``
4       NO_PATH    no lane above the threshold; SS is hold
3       SIR_LOW    a path was found but the SIR is below the floor; SS is hold
2:0     SEQUENCE   number of commands put into the FIFO since core reset, modulo 8
======= ========== =====================================================================

8.3 Address map
---------------

The slave keeps its 16-bit byte address and 32-bit data. The table gives the derivative's map, and every address not
listed answers DECERR.

================ ================ ======= ======== ==========================================================
Start            End              Domain  Access   Contents
================ ================ ======= ======== ==========================================================
0x0000           0x0007           axil    RO       STATUS, IDENT
0x0010           0x0027           core    RW, RO   CONTROL and counters, as section 4.2
0x1000           0x1FFF           core    RW       configuration bank, entry u at 0x1000 + 8u
0x2000           0x2FFF           core    RW       state bank, entry u at 0x2000 + 8u
0x3000           0x37FF           core    RO       log bank, entry u at 0x3000 + 4u
0x8000 + 0x1000b 0x8FFF + 0x1000b core    RW       profile bank b (0 to 7), entry u at 0x8000 + 0x1000b + 8u
================ ================ ======= ======== ==========================================================

All 512 entries of each bank, u from 0 to 511, are accessible. Entries 480 to 511 are cleared after reset like the
others and are never addressed by the pipeline. The words of a 64-bit entry, the strobes and the bit mask, the
responses and the registers are as sections 3 and 4 give. The addresses 0x0008 to 0x000F, 0x0028 to 0x0FFF and 0x3800
to 0x7FFF answer DECERR, and so does every address inside them that is not a multiple of 4.

IDENT reads REVISION 0x10, so IDENT is 0x554C1018 at the built span L = 24. STATUS shows CORE_INIT during the 512-cycle
clear.

8.4 Bank edges
--------------

The pipeline's bank accesses are placed at the edges of the specification, section 14.5, counted from E0, the edge that
registers a good window's last beat. An OAM access to a bank is granted at edge N only when edge N+1 brings no pipeline
access to that bank and N is not the edge after a read of that bank. The table gives each bank's edges around one good
window. Every later edge is free on every bank until the next good window.

========== ========================= ============== ===================================== ================
Edge       Profile banks 0 to 7      Configuration  State                                 Log
========== ========================= ============== ===================================== ================
E0         free                      free           free                                  free
E1         refused                   refused        refused                               free
E2         pipeline read             pipeline read  pipeline read                         free
E3         refused                   refused        refused                               free
E4         free, held                free           free, held                            free
E5         refused                   free           free, held                            free
E6         pipeline write            free           free, held                            free
E7         free, held writes made    free           free, held                            free
E8 to E12  free                      free           free, held                            free
E13        free                      free           free, held                            refused
E14        free                      free           refused for an enabled user, else     pipeline write
                                                    free, held
E15        free                      free           pipeline write for an enabled user,   free
                                                    else free, held
E16        free                      free           free, held writes made                free
========== ========================= ============== ===================================== ================

"Free" means open to OAM, and "held" means that an OAM write to the entry of the window's own user waits. The hold
lasts on the profile banks to E6 and on the state bank to E15, for an enabled or a disabled user, and the held write
is made at the edge marked. The OAM unit makes one access at a time and leaves the edge after its own read free.

8.5 Requests that meet
----------------------

An OAM access is said below to be ready at edge N when the OAM unit would make it at N if no pipeline access stood in
its way. The access is made at the first edge from N on that the table of section 8.4 leaves free for it. It is made at
a core edge after the handshake that accepts the request and before the edge at which the response becomes valid. A
bench that sees only the handshakes can therefore bracket the ready edge, and where the bracket spans a boundary of the
table below, the order is free and both outcomes given are correct. The table gives the outcome wherever requests meet.
"The window" is a good window of user u, and edges are counted from its E0.

====================================================== ==============================================================
Case                                                   Outcome
====================================================== ==============================================================
OAM read of profile entry u, ready at or before E4     made at once, or at E4 when ready at E1 to E3; returns the
                                                       value before the window's update
OAM read of profile entry u, ready at E5 or later      made at E7 when ready at E5 or E6; returns the window's update
OAM write to profile entry u, ready at or before E0    made at once; the window reads the OAM value and writes its
                                                       update of it at E6
OAM write to profile entry u, ready at E1 to E6        held and made at E7; the bytes that its strobes select hold the
                                                       OAM value, the others the window's update
OAM read or write of another profile entry             made at once, at E4 when ready at E1 to E3, at E7 when ready at
                                                       E5 or E6
OAM read of a configuration entry                      made at once, at E4 when ready at E1 to E3; returns the stored
                                                       value
OAM write to configuration entry u                     ready at or before E0: the window uses the OAM value; ready at
                                                       E1 or later: made at E4 or later, the window uses the old
                                                       value and the next window of user u the new one
OAM read of state entry u, enabled user                ready at or before E13: made at once (at E4 when ready at E1 to
                                                       E3), returns the value before the write-back; ready at E14 or
                                                       E15: made at E16, returns the written value
OAM read of state entry u, disabled user               made at once, at E4 when ready at E1 to E3; the window does not
                                                       write the entry, so the value is the stored one
OAM write to state entry u, ready at or before E0      made at once; the window reads the OAM value, and for an
                                                       enabled user its E15 write-back is built on it
OAM write to state entry u, ready at E1 to E15         held and made at E16, for an enabled or a disabled user; the
                                                       selected bytes hold the OAM value, the others the write-back
OAM read or write of another state entry               made at once, at E4 when ready at E1 to E3, at E16 when ready at
                                                       E14 or E15 of an enabled user's window
OAM read of log entry u                                ready at or before E12: returns the previous window's result;
                                                       ready at E13 or E14: made at E15; ready at E13 or later:
                                                       returns this window's result
OAM read of another log entry                          made at once, at E15 when ready at E13 or E14
OAM access and pipeline access on one bank edge        the pipeline's goes first; the OAM access takes the next edge
                                                       that section 8.4 leaves free
stream paused inside a window, any number of idle      no access and no refused edge of that window until its E0; OAM
cycles between beats, the 31st beat included           accesses to any entry of any bank, user u's included, are made
                                                       at once, apart from the edges of an earlier window
window cut short by an early tlast, or ended with a    frame error, FRAME_ERRORS counts it at its last beat; no bank
changed tuser                                          access, no refused edge and no hold, so OAM proceeds at once
well-framed window with a cell above 11 or a slot      RANGE_DROPS counts it; no bank access, no refused edge and no
above 4                                                hold
back-to-back good windows of one user                  the second window's E0 is at least 32 edges after the first's,
                                                       so its E2 reads follow the first's writes at E6, E14 and E15,
                                                       and a write held by the first is made before the second's E1
core reset during the bank clear                       the clear restarts at entry 0; ``s_est_tready`` rises 518 core
                                                       cycles after ``core_rst_n`` rises: two for the synchronizer,
                                                       four for the warning and 512 for the clear; until then core
                                                       requests wait with ready low, as in section 3.1
core reset at the edge of a pipeline read              the read is discarded and the clear's first write follows at
                                                       the next edge; an OAM request in flight ends with SLVERR
OAM write to the log bank                              SLVERR, no effect
====================================================== ==============================================================

A held state write, ready at E2 and made at E16, is the slowest case, and a core request is answered within 32 core
cycles of its acceptance, as section 3.1 gives. Every other outcome of section 6 holds for the derivative with these
edges.
