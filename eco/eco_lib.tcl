# ==============================================================================
# eco_lib.tcl  Procedures of the production ECO
# ==============================================================================

source flow/lib.tcl

# ------------------------------------------------------------------------------
# Frozen cells
# ------------------------------------------------------------------------------

# Buffers, inverters and clock gates reached from the clock ports before a register, latch or macro
proc clock_tree_cells {} {
    set block [ord::get_db_block]
    set nets {}
    foreach port {core_clk axil_clk} {
        lappend nets [[$block findBTerm $port] getNet]
    }
    set found [dict create]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_(buf|inv|slgcp|dlygate)} [[$inst getMaster] getName]]} continue
            if {[dict exists $found $inst]} continue
            dict set found $inst 1
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend nets [$out getNet]
                }
            }
        }
    }
    dict keys $found
}

# Registers, clock gates, lockup latches, macros and the clock tree keep master, place and orientation
proc frozen_cells {} {
    set frozen [clock_tree_cells]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^sg13g2_(sdfrbpq|slgcp|dllrq)} [$master getName]]} {
            lappend frozen $inst
        }
    }
    lsort -unique $frozen
}

proc freeze {insts} {
    set_dont_touch [lmap inst $insts { get_cells [$inst getName] }]
    foreach inst $insts {
        $inst setPlacementStatus FIRM
    }
}

# Master of every instance, to tell later which cells the ECO added or resized
proc masters_by_name {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Only cells that the ECO added or resized may move in legalization
proc legalize_changed {base_masters} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $base_masters $name]} continue
        if {[dict get $base_masters $name] ne [[$inst getMaster] getName]} continue
        set status [$inst getPlacementStatus]
        if {$status in {FIRM LOCKED COVER}} continue
        lappend held [list $inst $status]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach item $held {
        lassign $item inst status
        $inst setPlacementStatus $status
    }
}

# ------------------------------------------------------------------------------
# Measurement
# ------------------------------------------------------------------------------

# Free share of the sites in square tiles, cells other than fill taken as used
proc free_site_map {tile_um} {
    set block [ord::get_db_block]
    set tile [microns $tile_um]
    set ::free_tile $tile
    array unset ::row_area
    array unset ::used_area
    foreach row [$block getRows] {
        set box [$row getBBox]
        for {set x [$box xMin]} {$x < [$box xMax]} {incr x $tile} {
            set key [expr {$x / $tile}],[expr {[$box yMin] / $tile}]
            set width [expr {min($tile, [$box xMax] - $x)}]
            set ::row_area($key) [expr {[info exists ::row_area($key)] ? $::row_area($key) : 0.0}]
            set ::row_area($key) [expr {$::row_area($key) + double($width) * ([$box yMax] - [$box yMin])}]
        }
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] in $::env(FILL_CELLS)} continue
        set box [$inst getBBox]
        set key [expr {[$box xMin] / $tile}],[expr {[$box yMin] / $tile}]
        set ::used_area($key) [expr {([info exists ::used_area($key)] ? $::used_area($key) : 0.0) +
                                     double([$master getWidth]) * [$master getHeight]}]
    }
}

proc free_share_at {inst} {
    set box [$inst getBBox]
    set key [expr {[$box xMin] / $::free_tile}],[expr {[$box yMin] / $::free_tile}]
    if {![info exists ::row_area($key)]} {
        return 0.0
    }
    set used [expr {[info exists ::used_area($key)] ? $::used_area($key) : 0.0}]
    expr {100.0 * (1.0 - $used / $::row_area($key))}
}

proc instance_of_pin {pin} {
    [ord::get_db_block] findInst [get_full_name [$pin instance]]
}

# Nets over the transition limit with their drivers, and hold ends under the margin at the fast corner, each with
# the free share of the sites around it
proc measure_report {stage hold_margin} {
    set report_dir $::env(FLOW_DIR)/reports
    file mkdir $report_dir
    free_site_map $::env(ECO_FREE_TILE)

    set out [open $report_dir/${stage}_slew_misses.txt w]
    puts $out [format "%-60s %-22s %8s %6s" "Driver pin" "Master" "Slew ns" "Free %"]
    set drivers [dict create]
    set pins 0
    with_output_to_variable text { report_check_types -max_slew -violators }
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line -> name slew]} continue
        incr pins
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
        if {$net eq ""} {
            set net [get_nets -quiet -of_objects [get_ports -quiet $name]]
        }
        if {$net eq ""} {
            error "no net found for the pin $name over the transition limit"
        }
        set sources [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
                            [get_ports -quiet -of_objects $net -filter "direction == input"]]
        foreach driver $sources {
            set key [get_full_name $driver]
            if {![dict exists $drivers $key] || [lindex [dict get $drivers $key] 1] < $slew} {
                dict set drivers $key [list $driver $slew]
            }
        }
    }
    if {$pins != [sta::max_slew_violation_count]} {
        error "$pins pins read from the transition report, [sta::max_slew_violation_count] counted"
    }
    set count 0
    dict for {name item} $drivers {
        lassign $item driver slew
        if {[string match "*/*" $name]} {
            set inst [instance_of_pin $driver]
            set master [[$inst getMaster] getName]
            set free [format %.0f [free_share_at $inst]]
        } else {
            set master port
            set free -
        }
        puts $out [format "%-60s %-22s %8.3f %6s" $name $master $slew $free]
        incr count
    }
    with_output_to_variable text { report_check_types -max_slew }
    if {![regexp -line {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-?[\d.]+ \((VIOLATED|MET)\)} $text -> pin worst]} {
        error "the transition report names no worst pin:\n$text"
    }
    puts $out "pins over the limit $pins, nets $count, worst transition [format %.3f $worst] ns at $pin"
    close $out

    set out [open $report_dir/${stage}_hold_misses.txt w]
    puts $out [format "%-70s %9s %6s" "Endpoint, fast corner" "Slack ns" "Free %"]
    set ends 0
    set worst_hold [expr {1e9 * [sta::worst_slack_scene [sta::find_corner fast] min]}]
    foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 10000 -endpoint_path_count 1 \
                      -slack_max $hold_margin] {
        set pin [get_property $path endpoint]
        set name [get_full_name $pin]
        set free -
        if {[string match "*/*" $name]} {
            set free [format %.0f [free_share_at [instance_of_pin $pin]]]
        }
        puts $out [format "%-70s %9.3f %6s" $name [get_property $path slack] $free]
        incr ends
    }
    puts $out "ends under [format %.3f $hold_margin] ns: $ends, worst hold slack [format %.3f $worst_hold] ns"
    close $out

    puts "$stage: [exec tail -1 $report_dir/${stage}_slew_misses.txt]"
    puts "$stage: [exec tail -1 $report_dir/${stage}_hold_misses.txt]"
    list $pins $ends
}
