# ==============================================================================
# spares.tcl  Spare cell groups for metal-only changes
# ==============================================================================

source flow/lib.tcl

read_stage global

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------

# The regions that hold logic, found from the macro rows R1 to R6 as the floorplan check finds them
set rows [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set macro_rows [lmap y [lsort -integer -decreasing [dict keys $rows]] { lsort -integer -index 0 [dict get $rows $y] }]
if {[lmap row $macro_rows { llength $row }] ne {2 2 2 2 2 1}} {
    error "macro rows of [lmap row $macro_rows { llength $row }] banks, not R1 to R6"
}
lassign $macro_rows r1 r2 r3 r4 r5 r6
set core   [$block getCoreArea]
set west_x [tcl::mathfunc::min {*}[lmap row $macro_rows { lindex $row 0 0 }]]

set regions [list \
    s1    [list $west_x [lindex $r2 0 3] [$core xMax] [lindex $r1 0 1]] \
    s2    [list $west_x [lindex $r4 0 3] [$core xMax] [lindex $r3 0 1]] \
    s3    [list $west_x [lindex $r6 0 3] [$core xMax] [lindex $r5 0 1]] \
    west  [list [$core xMin] [lindex $r6 0 1] $west_x [$core yMax]] \
    south [list [$core xMin] [$core yMin] [$core xMax] [lindex $r6 0 1]] \
    south_east [list [lindex $r6 0 2] [lindex $r6 0 1] [$core xMax] [lindex $r6 0 3]]]

# ------------------------------------------------------------------------------
# Group contents
# ------------------------------------------------------------------------------

# Two rows a group. Every input is tied, the register's reset high and all else low, at most eight loads a tie.
set group_rows {
    {reg sg13g2_sdfrbpq_1 mux sg13g2_mux2_1 tie_hi sg13g2_tiehi tie_lo0 sg13g2_tielo}
    {inv0 sg13g2_inv_1 inv1 sg13g2_inv_1 nand0 sg13g2_nand2_1 nand1 sg13g2_nand2_1 nor0 sg13g2_nor2_1
     nor1 sg13g2_nor2_1 aoi sg13g2_a21oi_1 oai sg13g2_o21ai_1 xor sg13g2_xor2_1 buf sg13g2_buf_2
     diode sg13g2_antennanp tie_lo1 sg13g2_tielo tie_lo2 sg13g2_tielo}
}

set site_width [[lindex [$block getRows] 0] getSite]
set site_width [$site_width getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc row_width {row} {
    set width 0
    foreach {role master} $row {
        incr width [[[ord::get_db] findMaster $master] getWidth]
    }
    return $width
}
set group_width  [tcl::mathfunc::max {*}[lmap row $group_rows { row_width $row }]]
set group_height [expr {2 * $row_height}]

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------

# Each region is cut into nx by ny equal boxes with a group at each centre, with the fewest groups for which no
# point lies farther than the bound from a centre: w / 2nx + h / 2ny at most. Timing repair puts buffers into empty
# stretches too, so every box gets its group. The grid keeps 10 um of the bound for the place of the register and
# the mux, which each group is checked against.
set bound [microns [expr {$::env(SPARE_DISTANCE) - 10.0}]]

proc grid_counts {width height bound} {
    set best ""
    for {set ny 1} {$ny <= 20} {incr ny} {
        set left [expr {$bound - $height / (2.0 * $ny)}]
        if {$left <= 0} continue
        set nx [expr {max(1, int(ceil($width / (2.0 * $left))))}]
        if {$best eq "" || $nx * $ny < [lindex $best 0] * [lindex $best 1]} {
            set best [list $nx $ny]
        }
    }
    return $best
}

# ------------------------------------------------------------------------------
# Legal spot
# ------------------------------------------------------------------------------

# Boxes that a group must keep clear of: macros with their halo, placement blockages and groups placed before
set obstacles {}
set halo [microns $::env(MACRO_HALO)]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc clear {box} {
    lassign $box left bottom right top
    foreach obstacle $::obstacles {
        lassign $obstacle o_left o_bottom o_right o_top
        if {$left < $o_right && $right > $o_left && $bottom < $o_top && $top > $o_bottom} {
            return 0
        }
    }
    return 1
}

# Spots on the row grid, searched outward from a point in steps of a row and of a quarter group width
set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set row_x0 [tcl::mathfunc::min {*}[lmap row [$block getRows] { [$row getBBox] xMin }]]
set row_y0 [tcl::mathfunc::min {*}[lmap row [$block getRows] { [$row getBBox] yMin }]]
set row_y1 [tcl::mathfunc::max {*}[lmap row [$block getRows] { [$row getBBox] yMax }]]
set row_x1 [tcl::mathfunc::max {*}[lmap row [$block getRows] { [$row getBBox] xMax }]]

proc spot_near {x y region} {
    lassign $region r_left r_bottom r_right r_top
    set x0 [expr {$x - $::group_width / 2}]
    set y0 [expr {$y - $::group_height / 2}]
    for {set ring 0} {$ring < 60} {incr ring} {
        for {set dy -$ring} {$dy <= $ring} {incr dy} {
            for {set dx -$ring} {$dx <= $ring} {incr dx} {
                if {max(abs($dx), abs($dy)) != $ring} continue
                set left   [expr {$x0 + $dx * $::group_width / 4}]
                set bottom [expr {$y0 + $dy * $::row_height}]
                set left   [expr {$::row_x0 + (($left - $::row_x0) / $::site_width) * $::site_width}]
                set bottom [expr {$::row_y0 + (($bottom - $::row_y0) / $::row_height) * $::row_height}]
                set box [list $left $bottom [expr {$left + $::group_width}] [expr {$bottom + $::group_height}]]
                if {$left < max($r_left, $::row_x0) || $bottom < max($r_bottom, $::row_y0)} continue
                if {[lindex $box 2] > min($r_right, $::row_x1) || [lindex $box 3] > min($r_top, $::row_y1)} continue
                if {[clear $box]} {
                    return $box
                }
            }
        }
    }
    error "no free spot for a spare group near [to_microns $x] [to_microns $y]"
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set core_clock [[$block findBTerm core_clk] getNet]
set axil_clock [[$block findBTerm axil_clk] getNet]
set scan_enable [$block findNet scan_en]

# A register's clock net traced back through the clock gates ahead of it to the net of a clock port
proc clock_source {net} {
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_slgcp_* [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm CLK] getNet]
    }
    return $net
}

# A group takes axil_clk where AXI4-Lite registers make up a third or more of the registers within reach of it
set registers {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    lappend registers [list {*}[center $inst] [expr {[clock_source [[$inst findITerm CLK] getNet]] eq $axil_clock}]]
}

proc axil_share {x y} {
    set near 0
    set axil 0
    foreach register $::registers {
        lassign $register rx ry on_axil
        if {abs($rx - $x) + abs($ry - $y) > $::env(SPARE_DISTANCE)} continue
        incr near
        incr axil $on_axil
    }
    expr {$near ? double($axil) / $near : 0.0}
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

proc tie_net {inst name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    return $net
}

# One group in the box given, its register on the clock given
proc make_group {prefix box clock} {
    set block [ord::get_db_block]

    # Cells in two abutting rows, each in its row's orientation
    set cells [dict create]
    set row_y [lindex $box 1]
    foreach row $::group_rows {
        set cell_x [lindex $box 0]
        foreach {role master} $row {
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$role]
            $inst setOrient [dict get $::row_orient $row_y]
            $inst setLocation $cell_x $row_y
            $inst setPlacementStatus FIRM
            dict set cells $role $inst
            incr cell_x [[[ord::get_db] findMaster $master] getWidth]
        }
        incr row_y $::row_height
    }

    # Ties, eight loads at most on each
    set high [tie_net [dict get $cells tie_hi] ${prefix}_high]
    set lows [lmap role {tie_lo0 tie_lo1 tie_lo2} { tie_net [dict get $cells $role] ${prefix}_${role}_net }]
    set low_loads 0
    dict for {role inst} $cells {
        if {[string match tie* $role] || $role eq "diode"} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] || [$iterm getSigType] ni {SIGNAL}} continue
            set pin [[$iterm getMTerm] getName]
            if {$role eq "reg"} {
                switch $pin {
                    CLK     { continue }
                    SCE     { $iterm connect $::scan_enable; continue }
                    SCD     { continue }
                    RESET_B { $iterm connect $high; continue }
                }
            }
            $iterm connect [lindex $lows [expr {$low_loads / 8}]]
            incr low_loads
        }
    }
    if {$low_loads > 24} {
        error "$prefix ties $low_loads inputs low"
    }

    # Register on the clock port's net, so that the tree takes it; left free for the tree builder
    [[dict get $cells reg] findITerm CLK] connect $clock

    # Gates and ties kept from repair
    dict for {role inst} $cells {
        if {$role ne "reg"} {
            $inst setDoNotTouch 1
        }
    }
    return $cells
}

# The grid's reach plus the offset of the register and the mux from the box centre must stay within the bound
proc offset_from {cells x y} {
    set offset 0.0
    foreach role {reg mux} {
        lassign [center [dict get $cells $role]] cx cy
        set offset [expr {max($offset, abs($cx - $x) + abs($cy - $y))}]
    }
    return $offset
}

set groups 0
set axil_groups 0
foreach {tag region} $regions {
    lassign $region left bottom right top
    set width  [expr {$right - $left}]
    set height [expr {$top - $bottom}]
    lassign [grid_counts $width $height $bound] nx ny
    set reach [to_microns [expr {$width / (2.0 * $nx) + $height / (2.0 * $ny)}]]
    set made 0
    for {set j 0} {$j < $ny} {incr j} {
        for {set i 0} {$i < $nx} {incr i} {
            set x [expr {$left + ($i + 0.5) * $width / $nx}]
            set y [expr {$bottom + ($j + 0.5) * $height / $ny}]
            set box [spot_near [expr {int($x)}] [expr {int($y)}] $region]
            lappend obstacles $box
            set cells [make_group "spare_${tag}_$made" $box $core_clock]
            set offset [offset_from $cells [to_microns $x] [to_microns $y]]
            if {$reach + $offset > $::env(SPARE_DISTANCE)} {
                error "spare_${tag}_$made lies $offset um from its box centre, beyond the bound"
            }
            incr made

            # Where AXI4-Lite registers make up a third or more of the registers within reach, a second group
            # beside the first serves axil_clk. Its reach to those registers is left to the floorplan check.
            if {[axil_share [to_microns $x] [to_microns $y]] >= 1.0 / 3} {
                set box [spot_near [expr {int($x)}] [expr {int($y)}] $region]
                lappend obstacles $box
                make_group "spare_${tag}_$made" $box $axil_clock
                incr made
                incr axil_groups
            }
        }
    }
    incr groups $made
    puts [format "spares: region %-10s grid %2d x %d, reach %.1f um, %2d groups" $tag $nx $ny $reach $made]
}
puts "spares: $groups groups, $axil_groups on axil_clk, [expr {$groups * 17}] cells"

write_stage spares
