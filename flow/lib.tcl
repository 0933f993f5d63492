# ==============================================================================
# lib.tcl  Procedures shared by the layout stages
# ==============================================================================

proc read_views {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    foreach lib $::env(SLOW_LIBS) {
        read_liberty $lib
    }
}

# Scan controls stay free here, so that shift paths are timed and repaired
proc read_constraints {} {
    set ::scan_controls_free 1
    read_sdc $::env(FLOW_SDC)
    source $::env(RC_SCRIPT)
    set_dont_use $::env(DONT_USE_CELLS)
}

proc read_stage {name} {
    read_views
    read_db $::env(FLOW_DIR)/$name.odb
    read_constraints
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

proc write_stage {name} {
    write_db  $::env(FLOW_DIR)/$name.odb
    write_def $::env(FLOW_DIR)/$name.def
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
