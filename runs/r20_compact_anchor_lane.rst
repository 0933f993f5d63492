.. ============================================================================
.. r20_compact_anchor_lane.rst  Compact floorplans F4 and F5 at global route
.. ============================================================================

=====================================================
r20: anchor lane and row gap, floorplans F4 and F5
=====================================================

In F2 (run r19) the peak and first-path anchors filled the west column up to the banks' west ends, so the partial
results from the far slices had to go round them, and the rows R2 and R3, and R4 and R5, stood back to back with only
the halos between them, so no wire could turn between the pairs.

1. Changes
==========

F4 kept a lane of 20 um clear of anchored cells along the banks' west ends, with the anchors 140 um wide. F5 widened
the lane to 30 um and set the gap between the rows of each pair to 14 um (17.30 um on the row grid), which put R3 at
706.86 um and R4 at 374.22 um, with S1 at 206.30 um, S2 at 213.86 um and S3 at 119.36 um.

2. Result
=========

=================================== ============ ============ ============
Figure, global route, slow corner   F2 (r19)     F4           F5
=================================== ============ ============ ============
setup slack (flow)                  -0.43 ns     -0.253 ns    -0.044 ns
overflow, tracks                    3            2            0
=================================== ============ ============ ============

F4 was routed once: the first extraction gave +0.018 ns with 27 pins over the transition limit, and the repair rounds
then diverged to -1.95 ns. F5 is the layout of ``flow/compact/settings.mk``. Its global route, as ``make compact``
rebuilds it:

.. code-block:: text

   layer      resource     demand    usage  overflow
   Metal2       240077      33534   13.97%         0
   Metal3       370716     133217   35.94%         0
   Metal4       428528     111173   25.94%         0
   Metal5       598940     170794   28.52%         0
   Total       1638261     448718   27.39%         0

The -0.044 ns path is a scan-enable path, which the flow leaves free and sign-off holds at 0, and 146 pins were over
0.8 ns before the routed repair. The nets across each boundary of the placed F5 layout (``scripts/cut_usage.py``):

.. code-block:: text

   boundary                      open um  tracks   nets    use
   S1 west mouth                   196.3     834    293    35%
   S2 west mouth                   203.9     866    315    36%
   S3 west mouth                   109.4     465    207    45%
   corridor                         46.4     175
   column at y 238.1               188.6     595    536    90%,  70% with the corridor
   column at y 493.0               188.6     595    486    82%,  63% with the corridor
   column at y 706.9               188.6     595    503    85%,  65% with the corridor
   column at y 961.7               188.6     595    459    77%,  60% with the corridor

The column cuts count every net with pins on both sides of the cut, and such a net can cross in the column or in the
corridor beside it, so the use is given against both. The densest cut is at the foot of R5, which est_rx and the
combiner stand across and which the wires of slice 6's registers in S3 cross. Against the column alone it is over the
plan's 85%. The global route that followed had no overflow.

The floorplan check on the placed F5 layout (``make compact-check-floorplan``) gave the free share of each region and
the spare reach:

.. code-block:: text

   PASS free S1      52.2% of 170406 open sites free (limit 15%), 1560 sites under blockage
   PASS free S2      51.2% of 177138 open sites free (limit 15%), 1560 sites under blockage
   PASS free S3      48.1% of 98682 open sites free (limit 15%), 690 sites under blockage
   PASS free west column 58.8% of 119894 open sites free (limit 15%), 0 sites under blockage
   PASS free south band 56.4% of 89280 open sites free (limit 15%), 0 sites under blockage
   PASS spare reach  farthest logic cell 187.3 um from a spare register and mux (bound 200 um), 0 cells beyond

and ``scripts/unit_regions.py`` the units' scan registers by region:

.. code-block:: text

   est_rx                     196  west column 113, south band 43, S3 40
   combiner                   319  west column 193, south band 92, S3 34
   slice 2                    271  S1 181, west column 90
   slice 4                    271  S2 268, S1 2, west column 1
   slice 6                    271  S3 186, S2 78, south band 6, west column 1
   channel read registers      64  S1 32, S2 32
   rest of profile            153  S2 48, west column 38, S3 35, S1 32
   peak                        81  west column 62, S2 19
   first path                  52  west column 43, S2 9
   loop                       479  S3 319, south band 160
   cmd_tx                      71  S3 71
   oam                        229  south band 135, S3 92, S2 2
   axil                        99  south band 99
   reset synchronizers          8  south band 8

Slices 0, 1, 3, 5 and 7 have all 271 registers in their own channels.

3. Decision
===========

F5 goes on to detailed routing (run r21). The placed picture is ``doc/img/placed_compact.png``. F4's layout was not
kept, for the reason given in run r18.
