.. ============================================================================
.. r25_speed_measure.rst  Frozen netlist timed at 6.666 ns on the base layout
.. ============================================================================

====================================================
r25: the base layout timed at 150 MHz, by path class
====================================================

The speed grade was measured before it was planned. The base's placed and globally routed database of release 1.2
(build/flow/grouted.odb, the frozen RTL synthesized at 7.518 ns, with its clock tree and the repairs made for
133 MHz) was timed at 6.666 ns with the speed grade's functional constraints (constraints/ulsc_150_func.sdc). The
timer read the slow corner with 5% derates on cells and wires, 0.25 ns of setup uncertainty, and scan_en and
test_mode held at 0 as in sign-off's functional mode, on parasitics from a fresh global route. Every setup endpoint
within 1 ns of failing was listed and sorted into the path classes of the specification's section 12.2.

.. code-block:: text

   make speed-classes CLASS_LAYOUT=build/flow
   path_classes: 1858 endpoints within the slack bound written to build/speed/classes/flow_grouted.txt
   wns max -0.36
   tns max -15.46

1. Classes
==========

The table gives the endpoints that fail and the worst slack of each class. A class with no endpoint listed has more
than 1 ns of slack.

================================= ========= ======== ===========
Path class                        Failing   Listed   Worst (ns)
================================= ========= ======== ===========
reset and scan-enable trees       0         0        -
clock-gate enables                0         4        +0.483
SRAM read                         78        1128     -0.362
SRAM setup                        0         114      +0.336
AXI4-Lite and OAM                 0         0        -
command FIFO and ports            0         32       +0.328
squarers and power sum            16        59       -0.169
broadcast and lane update         29        196      -0.253
peak compare tree                 19        195      -0.240
noise floor and threshold         12        18       -0.080
above-threshold and earliest lane 0         16       +0.014
interpolation and SIR products    2         88       -0.079
loop decision and state write     0         8        +0.543
all                               156       1858     -0.362
================================= ========= ======== ===========

The worst endpoint of each failing class is listed below.

.. code-block:: text

   SRAM read         -0.362  u_profile.g_slice[6].u_slice.u_bank.u_macro/A_DOUT[38]
                             -> u_profile.g_slice[6].u_slice.g_lane[2].g_live.old_value[6]/D
   lane update       -0.253  u_profile.g_slice[4].u_slice.align[0] -> ...g_lane[0].g_live.update_value[15]
   peak compare tree -0.240  u_profile.g_slice[0].u_slice.partial_sum[0] -> u_peak.level[15]
   squarers, sum     -0.169  u_combiner.square[223] -> u_combiner.power[15]
   noise, threshold  -0.080  u_peak.peak_fraction_copy[0] -> u_peak.threshold[1]
   interpolation     -0.079  u_first_path.first_lane[0] -> u_profile.neighbour_low[4]

2. The SRAM read path
=====================

The worst path is a profile bank's read into its lane's old-profile register. Its terms, from the timer's full
report (build/speed/classes/flow_grouted_paths.txt), are given in the table.

=========================================== ===========
Term                                        ns
=========================================== ===========
period                                      6.666
setup uncertainty                           -0.250
bank clock after the read register's clock  -0.364
access, derated, at 0.051 ns clock slew     -5.477
DOUT wire and two inverters, 0.128 pF       -0.506
register setup at 0.413 ns data slew        -0.450
clock reconvergence pessimism               +0.017
slack                                       -0.362
=========================================== ===========

Three of these terms belong to the layout rather than to the RTL. The base balanced each SRAM clock pin to the mean
arrival of all registers (1.93 ns to 2.14 ns here, behind three delay buffers), while the old-profile registers sit
behind their slice's clock gate and arrive at 1.78 ns. The DOUT net runs a long way to its register with a weak
inverter, so its slew of 0.41 ns also adds 0.14 ns to the register's setup over the 0.31 ns it has at a sharp edge.

3. Reading
==========

Every class is within 0.37 ns of 6.666 ns on a layout that was synthesized and repaired for 7.518 ns. The logic classes
miss by less than the 0.30 ns of setup margin that the repair at 133 MHz kept in hand, and need only the synthesis and
repair at the new period. The SRAM read class misses by 0.362 ns, about the lag of the bank's clock behind its read
register. The SRAM read class needs the bank's clock no later than its read
registers, and read registers close to the bank. No stage is added, so the schedule, the latency and the drop rule
stay as released. The plan in the specification's section 12 follows from this run.

Not measured here: hold (the base's tree and hold repair are for its own period and 40 ps), the shift mode, and the
fast corner.
