.. ============================================================================
.. r15_metal_eco.rst  Metal revision ulsc_prod_m1 by a metal-only ECO
.. ============================================================================

==========================================
r15: metal revision ulsc_prod_m1
==========================================

The metal revision changes the TPC of a window without a path and the IDENT revision (specification, sections 4.6
and 10). ``make metal`` applies ``eco/ulsc_prod_m1.patch`` to a copy of the RTL, model and bench, generates the metal
revision's cases, synthesizes the patched RTL for the logic checks, and then changes a copy of the routed production
database of run r14 in three steps, each saving its database: the map onto spare and existing cells
(``eco/metal_map.tcl``, with incremental global routing of the changed nets), detailed routing
(``eco/metal_route.tcl``), and the final database, extraction and reports (``eco/metal_final.tcl``). No placement
command runs, so every cell keeps its master, place and orientation, fill included. The ECO takes about 30 s.

1. Map
======

The TPC change needs a register that captures LAST_NO_PATH (state word bit 39) at the E3 read and holds it to the E14
decision, and a mask of the production TPC bit. It took the ``core_clk`` group nearest to the middle of the cells it
joins, spare_s3_4 in channel S3. The IDENT change took the NAND2 of spare_south_5 in the south band and that group's
tie-high. The map finds every net by structure: the NOR2 that reads ``below_target`` gives the inverted TPC bit, whose
three loads move to the new inverter, and the NAND2 that drives ``s_axil_rdata[8]`` gives the inverted IDENT term.

=========================== ============================================================================
Spare cell                  Function
=========================== ============================================================================
spare_s3_4_reg              captured LAST_NO_PATH, clocked by core_clk from its tap as before
spare_s3_4_mux              hold mux: A1 state bank A_DOUT[39], A0 the register, S read_capture
spare_s3_4_nand0            not (no_path and captured)
spare_s3_4_nor0             mask = not RESTART and no_path and captured
spare_s3_4_nor1             TPC up of the production revision and not mask
spare_s3_4_inv0             inverted TPC bit to the three loads of the old one
spare_south_5_nand0         IDENT bit 9: read mux of bit 9 or the IDENT term
spare_south_5_tie_hi        IDENT bit 8: a constant one in place of the inverted IDENT term
=========================== ============================================================================

The table gives each joined pin with the distance in x plus y to the farthest other pin of its net
(``build/metal/reports/metal_map.txt``). The long reaches are the nets that the change joins at one end: the state
bank's read data bit (366 um), ``no_path`` from the first-path unit (474 um) and ``read_capture`` (192 um), which keep
their own drivers. The nets that the spares drive reach at most 184 um.

.. code-block:: text

   Cell                           Pin    Net                            Reach um
   spare_s3_4_mux                 A1     _00090_                           366.4
   spare_s3_4_mux                 S      u_loop.read_capture               192.4
   spare_s3_4_reg                 D      metal_last_no_path_d               19.0
   spare_s3_4_nand0               A      net849                            474.1
   spare_s3_4_nor0                A      u_loop.restart                     37.1
   spare_s3_4_nor1                A      _05203_                            76.0
   spare_s3_4_inv0                Y      metal_tpc_low                     184.0
   _28733_                        B      spare_south_5_high                115.1
   spare_south_5_nand0            B      net3740                           129.3
   spare_south_5_nand0            Y      _03343_                            53.1

2. Routing and masks
====================

The wires of the 18 changed nets were destroyed and routed again incrementally, with no rule or antenna violation, so
no spare diode was needed. ``make metal-masks`` compares the metal revision's DEF with the production DEF shape by
shape. Only the 18 changed nets differ, with 2,120 um of new wire. The longest new routes are ``no_path`` (644 um),
the state bank's bit 39 (370 um), ``read_capture`` (201 um) and the new TPC bit (193 um).

.. code-block:: text

   Layer       Role        Before     After   Removed     Added  Grid changed
   Metal1      grid        187545    187557        29        41             0
   Via1        grid        166465    166471        11        17             0
   Metal2      grid        460837    460890        86       139             0
   Via2        grid        152113    152144        25        56             0
   Metal3      grid        273947    274019        58       130             0
   Via3        grid         59037     59052         6        21             0
   Metal4      grid         96644     96687        15        58             0
   Via4        grid        373591    373602         3        14             0
   Metal5      grid         66532     66555         8        31             0
   TopVia1     grid         21720     21720         0         0             0
   TopMetal1   grid          8969      8969         0         0             0
   Total                  1867400   1867666       241       507             0

Nine masks changed, Metal1 to Metal5 and Via1 to Via4, and no shape of the power grid did. Cont, TopVia1, TopMetal1 and
the layers under them stay as they are, and the grid's TopVia1 and TopMetal1 are held by the report. Metal1 cannot stay,
because every via onto a newly joined pin has its Metal1 enclosure. Metal2 to Metal4 carry the routes. Four nets also
reach Metal5 (the three long ones above and the new TPC bit), where the grid has its straps over the banks. An attempt
that capped the changed nets' global routes at Metal4 still left three of them on Metal5, and the old routes of the
rejoined nets lose their Metal5 shapes in any case, so the cap was taken out again. Keeping Metal5 whole would need the
other nets held as special wires and the new routes spliced into the DEF, which was not tried.

3. Equivalence
==============

The equivalence tool proved the metal netlist equal to the patched RTL (``make equivalence-metal``, EQUIVALENT with
``scan_en`` at 0), and found it different from the frozen RTL (``make equivalence-metal-bad``, exit 1). Sign-off's
equiv against the synthesis of the patched RTL and its rtl against the patched RTL passed.

4. Sign-off
===========

``signoff run signoff/ulsc_prod_m1.toml --record`` gave SIGNOFF PASS (30 passed, 19.1 minutes at eight threads) and
wrote the metal revision's rows of runs/signoff.csv. The frozen check holds ports, pins, pin order, outline, clock tree
and base layers against the production DEF, with no change, and the goal of no added, removed, resized or moved cell
holds. The patched bench passes its eleven runs in RTL and in gate simulation, coverage is 100% of lines and branches,
and the mutants reach 30 of 30 and 19 of 20.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 35 s
   PASS  equiv        6 of 6 items passed, 102 s
   PASS  slack        39 of 39 items passed, 137 s
   PASS  frozen       6 of 6 items passed, 161 s
   PASS  gatesim      22 of 22 items passed, 239 s
   PASS  lvs          11 of 11 items passed, 476 s
   PASS  drc          3 of 3 items passed, 1143 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS ulsc_prod_m1: 30 passed; not applicable: rebuilt, levels, faults, record

The table gives the production revision (run r14) against the metal revision.

========================================= ================ ================
Figure                                    1.1 prod (r14)   1.1 metal (r15)
========================================= ================ ================
setup slack, slow corner (ns)             +0.279           +0.279
hold slack at 60 ps, fast corner (ns)     +0.030           +0.030
transition at the tightest pin, slow (ns) 0.743            0.743
clock insertion, core_clk (ns)            1.906            1.906
clock skew (ns)                           0.467            0.467
IR drop (%)                               0.091            0.091
cell area (um2)                           609,758          609,758
power (mW)                                21.43            21.44
cells added, resized, moved               90, 42, 12       0, 0, 0
nets rerouted                             310              18
hold-buffer share of cell area            2.06%            2.06%
register insertion, own check (ns)        2.246 max        2.246 max
register skew, own check (ns)             0.490            0.490
========================================= ================ ================

The worst paths through each spare cell that the change took, from the ECO's own extraction, have the slack that the
table gives. The capture register's input from the state bank is the tightest, because the bank's read path is the
block's slowest kind of path and now has 366 um more wire.

.. code-block:: text

   Spare                    Master               Setup ns    Hold ns
   spare_s3_4_reg           sg13g2_sdfrbpq_1        4.655      0.175
   spare_s3_4_mux           sg13g2_mux2_1           1.031      0.286
   spare_s3_4_inv0          sg13g2_inv_1            2.730      0.351
   spare_s3_4_nand0         sg13g2_nand2_1          2.845      0.407
   spare_s3_4_nor0          sg13g2_nor2_1           2.845      0.351
   spare_s3_4_nor1          sg13g2_nor2_1           2.730      0.351
   spare_south_5_nand0      sg13g2_nand2_1          4.215      0.146

The own checks of the metal revision passed with their bad inputs: scan shift through the eight chains with the used
spare register in chain order as before, hold area, clock tree (register skew 0.490 ns, insertion at most 2.246 ns),
and the mask report. The scan test patterns of the metal revision were not generated (specification, section 10.3).
