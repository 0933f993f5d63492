# ==============================================================================
# measure.tcl  Production limits on the routed base database
# ==============================================================================

source eco/eco_lib.tcl

set ::clock_tree_built 1
read_stage base {slow fast}
routing_setup

file mkdir $::env(FLOW_DIR)/reports
extract_corners
timing_report measured
measure_report measured $::env(ECO_HOLD_MARGIN)
