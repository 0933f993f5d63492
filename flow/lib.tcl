# ==============================================================================
# lib.tcl  Procedures shared by the layout stages
# ==============================================================================

# Stages from the clock tree on time the slow and the fast corner together
proc read_views {{corners slow}} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    if {[llength $corners] == 1} {
        foreach lib $::env(SLOW_LIBS) {
            read_liberty $lib
        }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $::env([string toupper $corner]_LIBS) {
            read_liberty -corner $corner $lib
        }
    }
}

# Scan controls stay free here, so that shift paths are timed and repaired. Behind the clock tree the port
# budgets count from the registers' mean clock arrival, which the constraints read once the tree is built.
proc read_constraints {} {
    set ::scan_controls_free 1
    read_sdc $::env(FLOW_SDC)
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    source $::env(RC_SCRIPT)
    foreach {via ohms} $::env(VIA_RESISTANCE) {
        set_layer_rc -via $via -resistance [expr {$ohms / [sta::unit_scale resistance]}]
    }
    set_dont_use $::env(DONT_USE_CELLS)
}

# Sign-off times the functional mode with scan_en and test_mode held at 0. Where SCAN_HELD_FOR_SETUP is 1, setup
# repair and the setup figures hold them so too, while hold repair keeps them free for the shift paths.
proc scan_held_for_setup {} {
    expr {[info exists ::env(SCAN_HELD_FOR_SETUP)] && $::env(SCAN_HELD_FOR_SETUP)}
}

proc hold_scan_controls {held} {
    if {![scan_held_for_setup]} return
    set controls [get_ports {scan_en test_mode}]
    if {$held} {
        set_case_analysis 0 $controls
    } else {
        unset_case_analysis $controls
    }
}

proc repair_setup {args} {
    hold_scan_controls 1
    repair_timing -setup {*}$args
    hold_scan_controls 0
}

proc worst_setup_slack {} {
    hold_scan_controls 1
    set slack [sta::worst_slack -max]
    hold_scan_controls 0
    return $slack
}

proc read_stage {name {corners slow}} {
    read_views $corners
    read_db $::env(FLOW_DIR)/$name.odb
    read_constraints
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

proc write_stage {name} {
    write_db  $::env(FLOW_DIR)/$name.odb
    write_def $::env(FLOW_DIR)/$name.def
}

# Sign-off scales the extracted capacitance by corner, the slow corner at the rules' maximum, as the unit of its
# SPEF files. Each corner here reads a copy of the extraction with that unit.
proc extract_corners {} {
    extract_parasitics -ext_model_file $::env(RC_RULES)
    set folder $::env(FLOW_DIR)/parasitics
    file mkdir $folder
    write_spef $folder/nominal.spef
    set in [open $folder/nominal.spef]
    set text [read $in]
    close $in
    set corners [lmap scene [sta::corners] { $scene name }]
    foreach {corner scale} $::env(CAPACITANCE_SCALE) {
        if {$corner ni $corners} continue
        if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
            error "the extraction's SPEF has no capacitance unit of 1 PF"
        }
        set out [open $folder/$corner.spef w]
        puts -nonewline $out $scaled
        close $out
        read_spef -corner $corner $folder/$corner.spef
    }
}

proc microns {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc to_microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc snap {value pitch} {
    expr {floor($value / $pitch + 1e-6) * $pitch}
}

# Bank masters: the kit's 256-deep macros unless a revision names its own in WIDE_MACRO and NARROW_MACRO
proc bank_master {kind} {
    set name [string toupper $kind]_MACRO
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    dict get {wide RM_IHPSG13_1P_256x64_c2_bm_bist narrow RM_IHPSG13_1P_256x32_c2_bm_bist} $kind
}

# The one instance of a master with this hierarchical name, escapes aside
proc find_instance {master name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {[string map {\\ {}} [$inst getName]] eq $name} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] instances of $master are named $name"
    }
    return [lindex $found 0]
}

proc supply_check {} {
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
}

proc center {inst} {
    set box [$inst getBBox]
    list [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order: bands from south to north, alternate bands run west to east and back
proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [center $inst] x y
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }
}

# Pins of a net in groups of at most size neighbours, in serpentine order
proc groups_by_location {iterms size band} {
    set by_inst [dict create]
    foreach iterm $iterms {
        dict lappend by_inst [$iterm getInst] $iterm
    }
    set groups {}
    set group {}
    foreach inst [serpentine [dict keys $by_inst] $band] {
        foreach iterm [dict get $by_inst $inst] {
            lappend group $iterm
            if {[llength $group] == $size} {
                lappend groups $group
                set group {}
            }
        }
    }
    if {[llength $group]} {
        lappend groups $group
    }
    return $groups
}

proc centroid {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [center [$iterm getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

proc new_cell {master name location} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    lassign $location x y
    $inst setLocation [microns $x] [microns $y]
    $inst setPlacementStatus PLACED
    return $inst
}

proc loads_of {net} {
    lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }
}

proc cell_area {inst} {
    set master [$inst getMaster]
    expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}
}

# Clock arrival at every sink of each clock at the slow corner: registers, latches, clock gates and SRAMs
proc clock_report {stage} {
    set out [open $::env(FLOW_DIR)/reports/${stage}_clocks.txt w]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set times {}
        set macro_times {}
        foreach pin [all_registers -clock $name -clock_pins] {
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival eq "" || $arrival eq "INF"} continue
            if {[[[[ord::get_db_block] findInst [get_full_name [$pin instance]]] getMaster] isBlock]} {
                lappend macro_times $arrival
            } else {
                lappend times $arrival
            }
        }
        set all [concat $times $macro_times]
        if {![llength $all]} {
            puts $out "$name: no timed sink"
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / max(1, [llength $times])}]
        puts $out [format "%-10s %5d sinks  insertion %.3f to %.3f ns  spread %.3f ns  register mean %.3f ns" \
            $name [llength $all] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
            [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] $mean]
        if {[llength $macro_times]} {
            puts $out [format "%-10s %5d macro clock pins  %.3f to %.3f ns" $name [llength $macro_times] \
                [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
        }
    }
    close $out
    report_clock_skew -corner slow -digits 3 >> $::env(FLOW_DIR)/reports/${stage}_clocks.txt
    report_clock_latency -corner slow -digits 3 >> $::env(FLOW_DIR)/reports/${stage}_clocks.txt
    puts [exec head -4 $::env(FLOW_DIR)/reports/${stage}_clocks.txt]
}

# Slack at each corner, with extra figures as {label value unit ...}
proc timing_report {stage {extra {}}} {
    set report $::env(FLOW_DIR)/reports/$stage.txt
    set out [open $report w]
    foreach corner [lmap scene [sta::corners] { $scene name }] {
        set scene [sta::find_corner $corner]
        puts $out [format "%-34s %12.3f ns" "worst setup slack, $corner" [expr {1e9 * [sta::worst_slack_scene $scene max]}]]
        puts $out [format "%-34s %12.3f ns" "worst hold slack, $corner"  [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
    }
    if {[scan_held_for_setup]} {
        hold_scan_controls 1
        foreach corner [lmap scene [sta::corners] { $scene name }] {
            set scene [sta::find_corner $corner]
            puts $out [format "%-34s %12.3f ns" "worst setup slack, $corner, scan held" \
                           [expr {1e9 * [sta::worst_slack_scene $scene max]}]]
        }
        with_output_to_variable held_tns { report_tns -max -digits 3 }
        puts $out [format "%-34s %12s ns" "total negative setup, scan held" [lindex $held_tns end]]
        report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 \
            > $::env(FLOW_DIR)/reports/${stage}_setup_held.txt
        hold_scan_controls 0
    }
    with_output_to_variable setup_tns { report_tns -max -digits 3 }
    with_output_to_variable hold_tns  { report_tns -min -digits 3 }
    puts $out [format "%-34s %12s ns" "total negative setup slack" [lindex $setup_tns end]]
    puts $out [format "%-34s %12s ns" "total negative hold slack"  [lindex $hold_tns end]]
    # Hold repair names its cells hold<N>; fill is no logic
    set count 0
    set area 0.0
    set hold_count 0
    set hold_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] in $::env(FILL_CELLS)} continue
        incr count
        set area [expr {$area + [cell_area $inst]}]
        if {[regexp {^hold\d+$} [$inst getName]]} {
            incr hold_count
            set hold_area [expr {$hold_area + [cell_area $inst]}]
        }
    }
    puts $out [format "%-34s %12d"       "cells"          $count]
    puts $out [format "%-34s %12.0f um2" "cell area"      $area]
    puts $out [format "%-34s %12d"       "hold cells"     $hold_count]
    puts $out [format "%-34s %12.0f um2" "hold cell area" $hold_area]
    puts $out [format "%-34s %12.2f %%"  "hold cell share of cell area" [expr {100.0 * $hold_area / $area}]]
    puts $out [format "%-34s %12d"       "pins over the slew limit"        [sta::max_slew_violation_count]]
    puts $out [format "%-34s %12d"       "pins over the capacitance limit" [sta::max_capacitance_violation_count]]
    puts $out [format "%-34s %12d"       "pins over the fanout limit"      [sta::max_fanout_violation_count]]
    foreach {label value unit} $extra {
        puts $out [format "%-34s %12s %s" $label $value $unit]
    }
    close $out
    report_checks -path_delay max -group_path_count 10 -format end > $::env(FLOW_DIR)/reports/${stage}_setup.txt
    report_checks -path_delay min -group_path_count 10 -format end > $::env(FLOW_DIR)/reports/${stage}_hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_DIR)/reports/${stage}_electrical.txt
    puts [exec cat $report]
}

# Rectangles of the rows that may hold cells: rows less the placement blockages, joined where rows above one
# another span the same x
proc cell_regions {} {
    set block [ord::get_db_block]
    set blocked {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set spans [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set pieces [list [list [$box xMin] [$box xMax]]]
        foreach cut $blocked {
            lassign $cut cut_left cut_bottom cut_right cut_top
            if {[$box yMin] >= $cut_top || [$box yMax] <= $cut_bottom} continue
            set kept {}
            foreach piece $pieces {
                lassign $piece left right
                if {$left < $cut_left} {
                    lappend kept [list $left [expr {min($right, $cut_left)}]]
                }
                if {$right > $cut_right} {
                    lappend kept [list [expr {max($left, $cut_right)}] $right]
                }
            }
            set pieces $kept
        }
        foreach piece $pieces {
            dict lappend spans $piece [list [$box yMin] [$box yMax]]
        }
    }
    set regions {}
    dict for {piece heights} $spans {
        lassign $piece left right
        set heights [lsort -integer -index 0 $heights]
        lassign [lindex $heights 0] bottom top
        foreach height [lrange $heights 1 end] {
            if {[lindex $height 0] > $top} {
                lappend regions [list $left $bottom $right $top]
                set bottom [lindex $height 0]
            }
            set top [lindex $height 1]
        }
        lappend regions [list $left $bottom $right $top]
    }
    return $regions
}

# Metal2 keeps a share of its tracks for pin access where cells stand. The corridor beside the macro rows and
# the die's margin hold no cells, so there Metal2 goes to routing in full.
proc routing_setup {} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_global_routing_layer_adjustment Metal2 0.0
    foreach region [cell_regions] {
        set_global_routing_region_adjustment [lmap value $region { to_microns $value }] \
            -layer Metal2 -adjustment $::env(ROUTE_ADJUST_METAL2)
    }
    set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
    set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUST_UPPER)
}
