# ==============================================================================
# settings.mk  Settings of the low-power revision over the base's
# ==============================================================================

# The low-power revision is the patched RTL laid out at 7.518 ns on the base's die and pins, with the base's
# floorplan, pin, grid, spare and clock scripts. Only what differs stands here.

# Setup repair and the flow's setup figures hold scan_en and test_mode at 0, as sign-off's functional mode does
export SCAN_HELD_FOR_SETUP := 1

# ------------------------------------------------------------------------------
# Clock plan
# ------------------------------------------------------------------------------

# Idle, only the free-running tree, the gates' clock pins and the registers left on the free clock switch. Each
# gate therefore stands beside the tap that its registers hang on, so that the free-running tree reaches the gates
# there, and the gated subtrees, which switch only while open, carry the wire to the registers.
export CTS_GATE_PLACE       := taps

# The gated trees are held as built while the taps' trees grow, so that their buffers keep the sizes of their
# loads, and they spend at most 0.2 ns of skew inside themselves, where no tap can even it out
export CTS_KEEP_GATED_TREES := 1
export CTS_GATED_MAX_SKEW   := 0.20
export CTS_BUF_LIST         := sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CTS_ROOT_BUF         := sg13g2_buf_4

# The free-running trees below the taps take buf_2 and buf_4 only
export CTS_TAP_BUF_LIST     := sg13g2_buf_2 sg13g2_buf_4

# The trunk's root drives the spine and eight taps, and each tap one root buffer nearby
export CLOCK_ROOT_CELL      := sg13g2_buf_8
export CLOCK_TAP_CELL       := sg13g2_buf_4

# Balancing chains switch on every edge: delay cells of about 0.25 ns take the bulk of each gap at less than half
# the energy per ns of buf_4 steps of 0.13 ns, and buf_2 steps of 0.12 ns take the rest
export CLOCK_COARSE_CELL    := sg13g2_dlygate4sd1_1
export CLOCK_COARSE_STEP    := 0.25
export CLOCK_DELAY_CELL     := sg13g2_buf_2
export CLOCK_DELAY_STEP     := 0.12

# ------------------------------------------------------------------------------
# Repair on the routed wires
# ------------------------------------------------------------------------------

# Sign-off's extraction read one log-bank input 3 ps worse in hold than the flow's, so the rounds on the routed
# wires go on until hold keeps 20 ps in hand
export ROUTED_HOLD_MIN      := 0.02
