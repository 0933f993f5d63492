# ==============================================================================
# path_classes.tcl  Setup endpoints of a layout under a slack bound, one line each, for path_classes.py
# ==============================================================================

# Environment: FLOW_DIR (layout folder), CLASS_STAGE (odb stage name), CLASS_SDC (functional constraints),
# CLASS_PARASITICS (global_routing, placement or a SPEF file), CLASS_OUT (list written), CLASS_SLACK_MAX (ns, the
# bound), and CLASS_GATES (optional: a list of every clock gate's enable, whatever its slack). Times the slow corner
# as sign-off does, with its 5% derates and with the scan controls held at 0 by the SDC.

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
# ------------------------------------------------------------------------------
# Clock-gate enables
# ------------------------------------------------------------------------------

# A gate's enable is timed to the gate's own clock pin, which leads its registers by the insertion of its subtree,
# so each gate is listed with its enable's slack and that lead
proc registers_behind {net} {
    set pins {}
    set waiting [list $net]
    while {[llength $waiting]} {
        set waiting [lassign $waiting current]
        foreach iterm [loads_of $current] {
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend waiting [[$inst findITerm X] getNet]
            } else {
                lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    return $pins
}

if {[info exists ::env(CLASS_GATES)] && $::env(CLASS_GATES) ne ""} {
    set out [open $::env(CLASS_GATES) w]
    puts $out "# $::env(FLOW_DIR)/$::env(CLASS_STAGE).odb at $::env(CLASS_SDC), $::env(CLASS_PARASITICS) parasitics;\
        gate enable_slack_ns clock_ns registers register_mean_ns"
    set gates 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
        set name  [$inst getName]
        set path  [find_timing_paths -to [get_pins $name/GATE] -path_delay max]
        set clock [get_property [get_pins $name/CLK] arrival_max_rise]
        set loads [registers_behind [[$inst findITerm GCLK] getNet]]
        if {![llength $path] || ![llength $loads]} {
            error "clock gate $name has no timed enable or no register behind it"
        }
        set arrivals [lmap pin $loads { get_property $pin arrival_max_rise }]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts $out [format "%s %.3f %.3f %d %.3f" [string map {\\ {}} $name] [expr {[[lindex $path 0] slack] * 1e9}] \
                       $clock [llength $loads] $mean]
        incr gates
    }
    close $out
    puts "path_classes: $gates clock gates written to $::env(CLASS_GATES)"
}

# The worst path of each group in full, with its clock paths
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
    > [file rootname $::env(CLASS_OUT)]_paths.txt
puts "path_classes: [llength $paths] endpoints within the slack bound written to $::env(CLASS_OUT)"
report_wns
report_tns
