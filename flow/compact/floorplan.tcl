# ==============================================================================
# floorplan.tcl  Compact outline, rows, tracks and macro rows
# ==============================================================================

source flow/lib.tcl

read_views
read_verilog $::env(NETLIST)
link_design ulsc
read_constraints

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set site_width  0.48
set row_height  3.78
set margin_x    [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y    [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set core_width  [snap $::env(CORE_WIDTH)  $site_width]
set core_height [snap $::env(CORE_HEIGHT) $row_height]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ------------------------------------------------------------------------------
# Macro rows
# ------------------------------------------------------------------------------

set wide_master   [bank_master wide]
set narrow_master [bank_master narrow]

set wide_width    [to_microns [[[ord::get_db] findMaster $wide_master] getWidth]]
set narrow_width  [to_microns [[[ord::get_db] findMaster $narrow_master] getWidth]]
set macro_height  [to_microns [[[ord::get_db] findMaster $wide_master] getHeight]]

set core_left   $margin_x
set core_bottom $margin_y
set core_top    [expr {$margin_y + $core_height}]

# Two banks a row, the east bank at the core edge and a corridor between them; the west column takes the rest
set east_x [expr {$core_left + [snap [expr {$core_width - $wide_width}] $site_width]}]
set west_x [expr {$core_left + [snap [expr {$east_x - $core_left - $::env(CORRIDOR_WIDTH) - $wide_width}] $site_width]}]
set log_x  [expr {$core_left + [snap [expr {$core_width - $narrow_width}] $site_width]}]

proc row_below {top gap} {
    global core_bottom row_height macro_height
    expr {$core_bottom + [snap [expr {$top - $gap - $macro_height - $core_bottom}] $row_height]}
}

set row_y(R1) [row_below $core_top 0.0]
set row_y(R2) [row_below $row_y(R1) $::env(CHANNEL_S1)]
set row_y(R3) [row_below $row_y(R2) $::env(ROW_GAP)]
set row_y(R4) [row_below $row_y(R3) $::env(CHANNEL_S2)]
set row_y(R5) [row_below $row_y(R4) $::env(ROW_GAP)]
set row_y(R6) $core_bottom

# The log bank stands in the south-east corner under channel S3, which it faces
set macro_rows {
    u_profile.g_slice[0].u_slice.u_bank.u_macro  wide   west  R1  R0
    u_profile.g_slice[1].u_slice.u_bank.u_macro  wide   east  R1  R0
    u_profile.g_slice[2].u_slice.u_bank.u_macro  wide   west  R2  MX
    u_profile.g_slice[3].u_slice.u_bank.u_macro  wide   east  R2  MX
    u_profile.g_slice[4].u_slice.u_bank.u_macro  wide   west  R3  R0
    u_profile.g_slice[5].u_slice.u_bank.u_macro  wide   east  R3  R0
    u_profile.g_slice[6].u_slice.u_bank.u_macro  wide   west  R4  MX
    u_profile.g_slice[7].u_slice.u_bank.u_macro  wide   east  R4  MX
    u_loop.u_config_bank.u_macro                 wide   west  R5  R0
    u_loop.u_state_bank.u_macro                  wide   east  R5  R0
    u_oam.u_log_bank.u_macro                     narrow log   R6  MX
}

foreach {name size side row orient} $macro_rows {
    set master [expr {$size eq "wide" ? $wide_master : $narrow_master}]
    set inst   [find_instance $master $name]
    set x      [dict get [dict create west $west_x east $east_x log $log_x] $side]
    $inst setOrient $orient
    $inst setLocation [microns $x] [microns $row_y($row)]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-44s %s %8.2f %8.2f %s" $name $row [expr {$x - $core_left}] \
        [expr {$row_y($row) - $core_bottom}] $orient]
}

# ------------------------------------------------------------------------------
# Macro legality
# ------------------------------------------------------------------------------

set core_box [[ord::get_db_block] getCoreArea]
set log_top  [microns [expr {$row_y(R6) + $macro_height}]]
set placed_macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
        [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
        error "macro [$inst getName] lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        error "macro [$inst getName] stands in [$inst getOrient]"
    }
    # West column and the south band west of the log bank stay free for the ports and the spine
    if {[$box xMin] < [microns $west_x] || ([$box yMin] < $log_top && [$box xMin] < [microns $log_x])} {
        error "macro [$inst getName] lies in a port region"
    }
    foreach other $placed_macros {
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
            [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            error "macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend placed_macros $inst
}
if {[llength $placed_macros] != 11} {
    error "[llength $placed_macros] macros are placed, not 11"
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# The corridor beside the macro rows carries every wire between the channels and the clock spine, and it has
# no logic of its own to host, so it takes no cells. Rows standing back to back share one blockage.
set corridor_boxes {}
foreach {name size side row orient} $macro_rows {
    if {$side ne "west"} continue
    set west_box [[find_instance [expr {$size eq "wide" ? $wide_master : $narrow_master}] $name] getBBox]
    foreach inst $placed_macros {
        set box [$inst getBBox]
        if {[$box yMin] == [$west_box yMin] && [$box xMin] > [$west_box xMax]} {
            lappend corridor_boxes [list [$west_box xMax] [$box yMin] [$box xMin] [$box yMax]]
        }
    }
}
set merged {}
foreach box [lsort -integer -index 1 $corridor_boxes] {
    lassign [lindex $merged end] x0 y0 x1 y1
    if {[llength $merged] && [lindex $box 1] - $y1 < [microns $::env(CORRIDOR_JOIN)]} {
        lset merged end 3 [lindex $box 3]
    } else {
        lappend merged $box
    }
}

# At each mouth the blockage reaches into the channel and a little wider than the corridor, so that the
# corridor's wires turn into the channel over free rows
set core_box [[ord::get_db_block] getCoreArea]
set mouth    [microns $::env(CORRIDOR_MOUTH)]
foreach box $merged {
    lassign $box x0 y0 x1 y1
    set blockages [list $box]
    if {$y0 - $mouth >= [$core_box yMin]} {
        lappend blockages [list [expr {$x0 - $mouth}] [expr {$y0 - $mouth}] [expr {$x1 + $mouth}] $y0]
    }
    if {$y1 + $mouth <= [$core_box yMax]} {
        lappend blockages [list [expr {$x0 - $mouth}] $y1 [expr {$x1 + $mouth}] [expr {$y1 + $mouth}]]
    }
    foreach blockage $blockages {
        odb::dbBlockage_create [ord::get_db_block] {*}$blockage
        puts "floorplan: corridor blockage [lmap value $blockage { to_microns $value }]"
    }
}

# A revision may keep a lane of the west column free of cells along the banks' west ends, from mouth to mouth,
# where the wires between the channels turn north and south. Metal2 then keeps its whole pitch there, as in the
# corridor. COLUMN_LANE gives its width in um, and without it there is none.
if {[info exists ::env(COLUMN_LANE)] && $::env(COLUMN_LANE) > 0} {
    set lane_east [expr {[microns $west_x] - [microns $::env(MACRO_HALO)]}]
    set lane_west [expr {$lane_east - [microns $::env(COLUMN_LANE)]}]
    foreach box $merged {
        lassign $box x0 y0 x1 y1
        set blockage [list $lane_west [expr {max([$core_box yMin], $y0 - $mouth)}] \
                          $lane_east [expr {min([$core_box yMax], $y1 + $mouth)}]]
        odb::dbBlockage_create [ord::get_db_block] {*}$blockage
        puts "floorplan: column lane blockage [lmap value $blockage { to_microns $value }]"
    }
}

# COLUMN_LANE_MOUTH, in um, clears the rows under and over each west bank's west end as far as that past the
# bank's edge, so that the lane's wires turn into the channel over free rows as the corridor's do. Cells at the
# corner otherwise send their wires up the halo beside the bank, in a gcell column that the bank partly covers.
if {[info exists ::env(COLUMN_LANE)] && $::env(COLUMN_LANE) > 0 &&
    [info exists ::env(COLUMN_LANE_MOUTH)] && $::env(COLUMN_LANE_MOUTH) > 0} {
    set lane_east  [expr {[microns $west_x] - [microns $::env(MACRO_HALO)]}]
    set mouth_east [expr {[microns $west_x] + [microns $::env(COLUMN_LANE_MOUTH)]}]
    foreach box $merged {
        lassign $box x0 y0 x1 y1
        set blockages {}
        if {$y0 - $mouth >= [$core_box yMin]} {
            lappend blockages [list $lane_east [expr {$y0 - $mouth}] $mouth_east $y0]
        }
        if {$y1 + $mouth <= [$core_box yMax]} {
            lappend blockages [list $lane_east $y1 $mouth_east [expr {$y1 + $mouth}]]
        }
        foreach blockage $blockages {
            odb::dbBlockage_create [ord::get_db_block] {*}$blockage
            puts "floorplan: column lane mouth blockage [lmap value $blockage { to_microns $value }]"
        }
    }
}

write_stage floorplan
