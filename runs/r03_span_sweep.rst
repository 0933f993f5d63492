.. ============================================================================
.. r03_span_sweep.rst  SEARCH_SPAN chosen from placed instance counts
.. ============================================================================

=====================
r03: search span sweep
=====================

SEARCH_SPAN may be set from 24 to 32, and the span that brings the placed design nearest 32,000 instances is chosen. The
flow was run through placement at spans 24, 28 and 32 side by side (make span-sweep, four threads each).

====== ============ ========== ================= ======== =========== =========== ======= ========
Span   Synthesized  Placed     Without buffers   Buffers  Registers   Cell um2    WNS ns  Hold ns
====== ============ ========== ================= ======== =========== =========== ======= ========
24     30,385       36,032     31,860            4,172    3,617       530,333     +0.696  -0.444
28     33,068       39,098     34,860            4,238    3,813       570,573     +0.712  -0.448
32     35,622       42,629     37,722            4,907    4,009       614,265     +0.723  -0.373
====== ============ ========== ================= ======== =========== =========== ======= ========

Span 24 is nearest and was chosen. It is still 13% over the planned count with buffers, and within 0.5% without them.
Throughput does not depend on the span, and the cell area of span 24 (530,333 um2) is within 1% of the 525,000 um2 that
the outline was derived from, so the outline of the specification stands at 52.3% utilization.
