# ==============================================================================
# detail_route.tcl  Fill, detailed routing and repairs on the routed wires
# ==============================================================================

source flow/lib.tcl

set ::clock_tree_built 1
read_stage grouted {slow fast}
routing_setup

set report_dir $::env(FLOW_DIR)/reports

# A core-net transition target below the SDC's limit, where the settings give one, so that the rounds below repair
# pins that sign-off's extraction can read a few percent slower than the flow's
if {[info exists ::env(ROUTED_SLEW_MAX)]} {
    set_max_transition $::env(ROUTED_SLEW_MAX) [current_design]
}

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

# Nets that the router leads round a full corridor come out far longer than their global routes, and the
# buffers of one round bring long wires of their own. Rounds go on, on the extraction as sign-off scales it,
# until no limit or slack is missed there.
unset_dont_use [get_lib_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}]

# Hold slack below ROUTED_HOLD_MIN ns counts as a miss; sign-off's extraction can read a few ps less than the
# flow's, which left one SRAM input at -0.3 ps where the flow read +3 ps
set hold_floor [expr {[info exists ::env(ROUTED_HOLD_MIN)] ? $::env(ROUTED_HOLD_MIN) : 0.0}]

proc routed_misses {} {
    set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
                      [sta::max_fanout_violation_count]}]
    if {[worst_setup_slack] < 0.0} {
        incr misses
    }
    if {[sta::worst_slack -min] < $::hold_floor} {
        incr misses
    }
    return $misses
}

set round 0
while 1 {
    extract_corners
    incr round
    timing_report route_$round
    set misses [routed_misses]
    puts "detail_route: round $round, $misses misses on the extracted wires"
    if {!$misses || $round > $::env(ROUTED_REPAIR_ROUNDS)} break

    remove_fillers
    global_route -start_incremental
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
    repair_setup -setup_margin $::env(ROUTED_SETUP_MARGIN)
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0.0
    detailed_placement
    global_route -end_incremental

    route_in_detail $report_dir/route_drc.rpt
}

check_antennas -report_file $report_dir/route_antennas.rpt

write_stage routed
