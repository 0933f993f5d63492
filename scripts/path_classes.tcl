# ==============================================================================
# path_classes.tcl  Setup endpoints of a layout under a slack bound, one line each, for path_classes.py
# ==============================================================================

# Environment: FLOW_DIR (layout folder), CLASS_STAGE (odb stage name), CLASS_SDC (functional constraints),
# CLASS_PARASITICS (global_routing, placement or a SPEF file), CLASS_OUT (list written), CLASS_SLACK_MAX (ns, the bound). Times
# the slow corner as sign-off does, with its 5% derates and with the scan controls held at 0 by the SDC.

source flow/lib.tcl

read_views slow
read_db $::env(FLOW_DIR)/$::env(CLASS_STAGE).odb
# Held scan controls, as in sign-off's functional mode: the SDC holds them unless the flow frees them
set ::scan_controls_free 0
set ::clock_tree_built 1
read_sdc $::env(CLASS_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_SCRIPT)
foreach {via ohms} $::env(VIA_RESISTANCE) {
    set_layer_rc -via $via -resistance [expr {$ohms / [sta::unit_scale resistance]}]
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
switch $::env(CLASS_PARASITICS) {
    global_routing {
        routing_setup
        global_route -allow_congestion -congestion_iterations $::env(ROUTE_ITERATIONS)
        estimate_parasitics -global_routing
    }
    placement {
        estimate_parasitics -placement
    }
    default {
        # A SPEF file, such as sign-off's extraction at the slow corner
        read_spef $::env(CLASS_PARASITICS)
    }
}

set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max $::env(CLASS_SLACK_MAX) \
               -sort_by_slack]
set out [open $::env(CLASS_OUT) w]
# Slack in seconds from the path object, written in ns
puts $out "# $::env(FLOW_DIR)/$::env(CLASS_STAGE).odb at $::env(CLASS_SDC), $::env(CLASS_PARASITICS) parasitics;\
    slack_ns startpoint endpoint group"
foreach path $paths {
    set start [get_full_name [$path startpoint]]
    set end   [get_full_name [$path endpoint]]
    set group [$path path_group_name]
    puts $out [format "%.3f %s %s %s" [expr {[$path slack] * 1e9}] [string map {" " _} $start] [string map {" " _} $end] \
                   [string map {" " _} $group]]
}
close $out
# The worst path of each group in full, with its clock paths
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
    > [file rootname $::env(CLASS_OUT)]_paths.txt
puts "path_classes: [llength $paths] endpoints within the slack bound written to $::env(CLASS_OUT)"
report_wns
report_tns
