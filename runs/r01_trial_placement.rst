.. ============================================================================
.. r01_trial_placement.rst  First synthesis and placement at span 32
.. ============================================================================

===================================
r01: first synthesis and placement
===================================

The RTL at SEARCH_SPAN 32 was synthesized and placed on the floorplan of the specification, section 7 (core 2,014 x
1,438 um), with scan flops swapped in and eight chains stitched after the first global placement.

Synthesis gave 35,713 cells with 4,025 registers and 83 clock gates. Placement ended at 44,512 instances, of which
5,014 were buffers (322 at ports, 582 in the scan enable tree) and 1,533 were tie cells. The tie cells came from the SRAM
wrappers, which tied every idle BIST input low, and the tie repair gives each tied pin a cell of its own.

Before timing repair the worst setup slack was -3.27 ns. After repair it was +0.189 ns, with the worst ends at the profile
update registers (u_profile.g_slice[*].u_slice.g_lane[2].g_live.update_value[15]), the threshold and the partial sums.
Hold was -0.391 ns at u_loop.u_state_bank A_DIN pins, as expected with ideal clocks and the SRAM input hold.

Paths seen before repair that the RTL should fix at the cause:

=========================================================== ========= ==============================================
Path                                                        Slack ns  Cause
=========================================================== ========= ==============================================
u_oam.alpha -> profile update registers                     -0.88     field broadcast from the south band
slice 4 update_value -> partial_max                         -1.04     ripple comparator of 14 gates
slice 0 A_DOUT -> oam_rdata register                        -0.16     register placed about 950 um south
=========================================================== ========= ==============================================

Fix that followed: the SRAM wrappers now drive the idle BIST inputs from the functional nets (run r02). The instance
count was far above the planned 32,000, which the span sweep (run r03) settled. Not run: clock tree, routing.
