.. ============================================================================
.. r10_slice_anchor.rst  Slices 4 to 7 anchored in channel S2, not kept
.. ============================================================================

==================================================
r10: slices 4 to 7 anchored in channel S2 (failed)
==================================================

The placed picture of r08 shows cells of the profile slices in channel S3 west, beside the configuration bank. They
are all of slice 6: 141 of its registers (the old, update and window values of its lanes, eight dither and three align
registers, and four of its clock gates) with the logic between them. The r08 layout gives slice 6 142 mm of signal wire
against 93, 77 and 71 mm for slices 4, 5 and 7, and 133 nets over 300 um against 41 to 89. Its worst setup slack is
0.61 ns, within the 0.57 to 0.68 ns of the other three. The first placement already puts them there (150 in S3 west),
and channel S3 west keeps 51% of its sites free, so they do not crowd it.

1. Change
=========

The first placement's anchors, which hold the peak and first-path registers in the west column, were extended to the
slices. The cells named after slices 4 and 6 were held in the west half of channel S2 (x from the west bank edge to
the corridor, y between rows R4 and R3), and those of slices 5 and 7 in the east half. The RTL and every other
setting stayed as in r08. A first try with one box over the whole of S2 for all four slices gave 994 tracks of
overflow.

2. Result
=========

The clock tree stage was no worse, but global routing overflowed at the west end of S2, where the partial
results of slices 4 and 6 leave for the peak detector in the west column, and repair on the congested routes lost
the setup slack.

.. code-block:: text

   Horizontal overflow in 40 um bins, 444 in all
     x 520 to 560, y 680 to 720: 61
     x 480 to 520, y 680 to 720: 40
     x 440 to 480, y 680 to 720: 38

The table compares r08 with the anchored run at each stage, slow corner.

=================================== ============ ============
Figure                              r08          r10
=================================== ============ ============
setup slack, after the clock tree   +0.604 ns    +0.709 ns
global routing overflow             0            455
setup slack, global route           +0.468 ns    -7.931 ns
cells after global route repair     37,989       40,876
=================================== ============ ============

3. Decision
===========

The anchors were taken out again and the base layout stays as signed off in r08. With part of slice 6 in S3 its
results leave through two channel mouths instead of one, so the extra wire costs no slack, and the specification
(section 7.2) says so. The run was judged at global route and not routed in detail.
