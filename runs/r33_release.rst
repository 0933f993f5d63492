.. ============================================================================
.. r33_release.rst  Release 1.4 from a clean clone
.. ============================================================================

=================================================
r33: release 1.4, make signoff from a clean clone
=================================================

Release 1.4 was built and judged from a fresh clone of commit 6be9881, with an empty build folder, by ``make signoff
SIGNOFF_FLAGS=--release`` at eight threads. The script builds the six revisions to GDS (the base, the production ECO,
the metal ECO with its patched sources, the compact layout with its ECO stage, the speed grade from its own synthesis
at 6.666 ns, and the low-power revision from its patched sources), runs the sign-off command on each with the release
bars, and then every own check with its bad input: among them the low-power revision's equivalence, scan shift, hold
share, clock tree, outline, floorplan, pin order, the bind file's bad patches, the idle power of the low-power and
production revisions with the idle check's bad inputs, and the power census of both with its bad case; then the
comparison of the five released routed DEFs with release 1.3, the views of the six revisions with their check, and the
pin-order checks.

All 87 steps passed in 73 min 15 s, and the six sign-off runs gave SIGNOFF PASS with the release bars. Their figures
equal the rows of runs/signoff.csv that runs r13, r14, r15, r22, r26 and r31 wrote, so the record check passed in each
run.

.. code-block:: text

   SIGNOFF PASS ulsc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS ulsc_prod: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS ulsc_prod_m1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS ulsc_compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS ulsc_150: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS ulsc_lp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS ulsc          build/flow/final/ulsc.def sha256 d9a2c912be6336ef, reference d9a2c912be6336ef
   PASS ulsc_150      build/speed/final/ulsc_150.def sha256 14e3bbeb2e3c0865, reference 14e3bbeb2e3c0865
   PASS ulsc_compact  build/compact/final/ulsc_compact.def sha256 479671cf1886c86f, reference 479671cf1886c86f
   PASS ulsc_prod     build/prod/final/ulsc_prod.def sha256 734e086e7bc7a5dc, reference 734e086e7bc7a5dc
   PASS ulsc_prod_m1  build/metal/final/ulsc_prod_m1.def sha256 df2515e6d5d699bd, reference df2515e6d5d699bd
   lp-bind-bad: each of 4 cases stopped on its assertion
   ulsc_lp_idle_power: PASS 2.852 mW, within 3.0 mW
   signoff: 87 passed, 0 failed

The table gives the six reports side by side, as ``scripts/release_figures.py`` prints them. Clock insertion and
skew are sign-off's own figures; the own check's by register and SRAM clock pin are in each revision's run.

========================================= ================ ================ ================ ================ ================ ================
Figure                                    ulsc             ulsc_prod        ulsc_prod_m1     ulsc_compact     ulsc_150         ulsc_lp
========================================= ================ ================ ================ ================ ================ ================
setup slack, slow corner (ns)             +0.260           +0.279           +0.279           +0.148           +0.137           +0.295
hold slack, fast corner (ns)              +0.050           +0.030           +0.030           +0.022           +0.114           +0.124
transition at the tightest pin, slow (ns) 1.056            0.743            0.743            0.718            0.637            0.626
clock insertion, core_clk (ns)            1.906            1.906            1.906            1.764            1.908            2.054
clock skew (ns)                           0.467            0.467            0.467            0.289            0.383            0.429
IR drop (%)                               0.091            0.091            0.091            0.078            0.108            0.091
placed cells                              38,886           38,976           38,976           40,938           41,852           42,226
cell area (um2)                           608,954          609,758          609,758          620,804          633,774          617,286
power (mW)                                21.43            21.43            21.44            21.35            24.60            12.09
cells added, resized, moved               -                90, 42, 12       0, 0, 0          -                -                -
nets rerouted                             -                310              18               -                -                -
verdict                                   PASS             PASS             PASS             PASS             PASS             PASS
========================================= ================ ================ ================ ================ ================ ================

Not taken here: power at any corner other than the typical one, and a comparison of the views' GDS with the layouts'
(a copy, as in the earlier releases).
