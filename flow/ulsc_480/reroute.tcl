# ==============================================================================
# reroute.tcl  Routed derivative with named nets routed afresh
# ==============================================================================

source flow/lib.tcl

set ::clock_tree_built 1
read_stage routed {slow fast}
routing_setup

set block      [ord::get_db_block]
set report_dir $::env(FLOW_DIR)/reports

# ------------------------------------------------------------------------------
# Nets routed afresh
# ------------------------------------------------------------------------------

# Each named net loses its wires and is routed again from its pins, with every other wire kept
set nets {}
foreach name $::env(REROUTE_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "reroute: no net $name"
    }
    lappend nets $net
}

# Boxes that the router must keep free while it routes the named nets, removed before the database is written
set tech [ord::get_db_tech]
set blocks {}
foreach {layer x0 y0 x1 y1} $::env(REROUTE_BLOCKS) {
    set boxes [lmap value [list $x0 $y0 $x1 $y1] { ord::microns_to_dbu $value }]
    lappend blocks [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$boxes]
}

global_route -start_incremental
foreach net $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

detailed_route -output_drc $report_dir/reroute_drc.rpt \
    -bottom_routing_layer Metal1 -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
puts "reroute: [llength $nets] nets routed afresh: $::env(REROUTE_NETS)"

foreach obstruction $blocks {
    odb::dbObstruction_destroy $obstruction
}

# ------------------------------------------------------------------------------
# Timing on the new wires
# ------------------------------------------------------------------------------

extract_corners
timing_report reroute

check_antennas -report_file $report_dir/reroute_antennas.rpt

write_stage rerouted
