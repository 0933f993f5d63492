# ==============================================================================
# fix.tcl  Transition and hold repair on the routed base
# ==============================================================================

source eco/eco_lib.tcl

set ::clock_tree_built 1
read_stage base {slow fast}
routing_setup

set report_dir $::env(FLOW_DIR)/reports
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Frozen cells
# ------------------------------------------------------------------------------

set base_masters [masters_by_name]
set frozen [frozen_cells]
freeze $frozen
puts "fix: [llength $frozen] cells frozen (registers, clock gates, lockup latches, clock tree, macros)"

unset_dont_use [get_lib_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}]

proc antenna_nets {report} {
    with_output_to_variable log { check_antennas -report_file $report }
    if {![regexp {Found (\d+) net violations} $log -> count]} {
        error "the antenna check printed no count:\n$log"
    }
    return $count
}

# ------------------------------------------------------------------------------
# Rounds of repair and routing
# ------------------------------------------------------------------------------

# Each round measures on the extracted wires, repairs what misses, legalizes only the cells that the ECO added or
# resized and reroutes the nets that changed
set round 0
set antennas 0
while 1 {
    extract_corners
    lassign [measure_report eco_$round $::env(ECO_HOLD_MARGIN)] slew_pins hold_ends
    timing_report eco_$round
    set setup [expr {1e9 * [sta::worst_slack_scene [sta::find_corner slow] max]}]
    puts "fix: round $round, $slew_pins pins over 0.8 ns, $hold_ends hold ends, setup $setup ns, $antennas antenna nets"
    if {!$slew_pins && !$hold_ends && $setup >= 0.0 && !$antennas} break
    incr round
    if {$round > $::env(ECO_ROUNDS)} {
        puts "fix: misses remain after $::env(ECO_ROUNDS) rounds"
        break
    }

    remove_fillers
    global_route -start_incremental

    repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
    write_db $::env(FLOW_DIR)/transition_$round.odb

    estimate_parasitics -global_routing
    if {[sta::worst_slack_scene [sta::find_corner slow] max] < 1e-9 * $::env(ECO_SETUP_MARGIN)} {
        repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_remap -skip_pin_swap -skip_cell_moves \
            -skip_last_gasp -skip_buffer_removal -skip_gate_cloning
    }
    if {[sta::worst_slack_scene [sta::find_corner fast] min] < 1e-9 * $::env(ECO_HOLD_MARGIN)} {
        repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0.0 -skip_cell_moves -skip_last_gasp
    }
    write_db $::env(FLOW_DIR)/hold_$round.odb

    if {$antennas} {
        repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
    }
    legalize_changed $base_masters
    write_db $::env(FLOW_DIR)/legal_$round.odb

    global_route -end_incremental
    write_db $::env(FLOW_DIR)/grouted_$round.odb

    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    detailed_route -output_drc $report_dir/eco_drc_$round.rpt \
        -bottom_routing_layer Metal1 -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
    set antennas [antenna_nets $report_dir/eco_antennas_$round.rpt]
    write_db $::env(FLOW_DIR)/routed_$round.odb
}

write_stage routed
