# ==============================================================================
# congestion.tcl  Global route of the placed design, for congestion
# ==============================================================================

source flow/lib.tcl

read_stage placed
routing_setup

global_route -allow_congestion -verbose -congestion_iterations $::env(ROUTE_ITERATIONS) \
    -congestion_report_file $::env(FLOW_DIR)/reports/congestion_placed.rpt

write_stage congestion
