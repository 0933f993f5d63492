# ==============================================================================
# global_route.tcl  Global routes, timing repair on them and antennas
# ==============================================================================

source flow/lib.tcl

set ::clock_tree_built 1
read_stage cts {slow fast}
routing_setup

global_route -allow_congestion -congestion_iterations $::env(ROUTE_ITERATIONS)

# ------------------------------------------------------------------------------
# Timing repair on global routes
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
timing_report global_route_unrepaired

unset_dont_use [get_lib_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}]

# Each round reroutes the nets it changed, and a rerouted net through the corridor can come out longer than
# the repair took it to be, so a second round follows and slew and load keep a margin
proc repair_on_routes {} {
    global_route -start_incremental
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
    repair_setup -setup_margin $::env(SETUP_SLACK_MARGIN)
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0.0
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}

repair_on_routes
repair_on_routes

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# A full route again here would undo the repair's short wires on the OAM read paths (0.9 ns lost at 60 um)
global_route -start_incremental
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
detailed_placement
global_route -end_incremental -verbose -congestion_report_file $::env(FLOW_DIR)/reports/congestion_routed.rpt

check_placement -verbose
global_connect
supply_check

estimate_parasitics -global_routing
clock_report global_route
timing_report global_route

write_stage grouted
