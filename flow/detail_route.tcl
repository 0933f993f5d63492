# ==============================================================================
# detail_route.tcl  Fill, detailed routing and a repair on the routed wires
# ==============================================================================

source flow/lib.tcl

set ::clock_tree_built 1
read_stage grouted {slow fast}
routing_setup

set report_dir $::env(FLOW_DIR)/reports

proc route_in_detail {drc_report} {
    # Fill goes in ahead of the router, so that its rails are routed around
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    detailed_route -output_drc $drc_report \
        -bottom_routing_layer Metal1 -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
}

route_in_detail $report_dir/route_drc_first.rpt

# ------------------------------------------------------------------------------
# Repair on extracted wires
# ------------------------------------------------------------------------------

# Long nets through the corridor come out slower than their global routes foretold, and sign-off's slow corner
# reads them slower still, so slew and setup keep a margin here and the router then mends the changed nets
unset_dont_use [get_lib_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}]

# The buffers of one round bring new long wires of their own, so a second round follows
foreach round {1 2} {
    extract_parasitics -for_timing -ext_model_file $::env(RC_RULES)
    timing_report route_unrepaired_$round

    remove_fillers
    global_route -start_incremental
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
    repair_timing -setup -setup_margin $::env(ROUTED_SETUP_MARGIN)
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0.0
    detailed_placement
    global_route -end_incremental

    route_in_detail $report_dir/route_drc.rpt
}

check_antennas -report_file $report_dir/route_antennas.rpt

write_stage routed
