# ==============================================================================
# settings.mk  Settings of the 150 MHz speed grade over the base's
# ==============================================================================

# The speed grade is the frozen RTL synthesized and laid out at 6.666 ns on the base's die and pins, with the base's
# floorplan, pin, grid, spare and clock scripts (specification, section 12). Only what differs stands here.
# Values hold no spaces: make passes each line as one word.

# Setup repair and the flow's setup figures hold scan_en and test_mode at 0, as sign-off's functional mode does
export SCAN_HELD_FOR_SETUP := 1

# Each bank's clock pin arrives no later than its earliest read register less this lead (section 12.4)
export MACRO_CLOCK_PLAN    := read
export MACRO_CLOCK_LEAD    := 0.05
