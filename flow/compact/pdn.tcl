# ==============================================================================
# pdn.tcl  Compact power grid of the core and the SRAM straps
# ==============================================================================

source flow/lib.tcl

read_stage pins

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}        -power
add_global_connection -net VSS -pin_pattern {^VSS$}        -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}       -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}  -power
add_global_connection -net VSS -pin_pattern {^VSS!$}       -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Rail grid
# ------------------------------------------------------------------------------

set core        [$block getCoreArea]
set core_left   [to_microns [$core xMin]]
set core_bottom [to_microns [$core yMin]]

set first_row ""
foreach row [$block getRows] {
    if {$first_row eq "" || [[$row getBBox] yMin] < [[$first_row getBBox] yMin]} {
        set first_row $row
    }
}
set row_height [to_microns [[$first_row getBBox] dy]]
if {[$first_row getOrient] ni {R0 MX}} {
    error "the first row stands in [$first_row getOrient]"
}

# VDD runs along the top of an upright row and VSS along its foot
set vdd_rail [expr {[to_microns [[$first_row getBBox] yMin]] + ([$first_row getOrient] eq "R0" ? $row_height : 0.0)}]

# ------------------------------------------------------------------------------
# Stripe sizes
# ------------------------------------------------------------------------------

# Metal5 runs east to west like the rails, so its stripes lie midway between two rails and reach them through
# TopMetal1. Every rail joins TopMetal1 by a via stack that passes Metal5: a stripe over a rail cuts that rail
# off, and a Metal1 to Metal5 connection would lay vias along the whole rail, with Metal2 to Metal4 bars that
# close every vertical track. Offsets give the center of the first stripe.
set pitch         [expr {20 * $row_height}]
set metal5_width  1.6
set metal5_gap    [expr {$row_height - $metal5_width}]
set metal5_offset [expr {$vdd_rail + 8.5 * $row_height - $core_bottom}]

# TopMetal1 runs north to south: one pair down the middle of the corridor, so that its short rails reach a stripe
set west_bank   [[find_instance [bank_master wide] {u_profile.g_slice[0].u_slice.u_bank.u_macro}] getBBox]
set east_bank   [[find_instance [bank_master wide] {u_profile.g_slice[1].u_slice.u_bank.u_macro}] getBBox]
set corridor_x  [to_microns [expr {([$west_bank xMax] + [$east_bank xMin]) / 2}]]

set top_width   2.2
set top_gap     4.0
set top_first   [expr {$corridor_x - ($top_width + $top_gap) / 2}]
set top_offset  [expr {fmod($top_first - $core_left, $pitch)}]

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# Block pins on TopMetal1 alone, since TopMetal2 belongs to the chip
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1 -starts_with POWER

add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer Metal5    -width $metal5_width -pitch $pitch -offset $metal5_offset \
    -spacing $metal5_gap -starts_with POWER
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $top_width -pitch $pitch -offset $top_offset \
    -spacing $top_gap -starts_with POWER

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# ------------------------------------------------------------------------------
# SRAM straps
# ------------------------------------------------------------------------------

# Metal5 straps cross the upright Metal4 supply pins of every bank
define_pdn_grid -name sram_grid -macro -voltage_domains CORE \
    -cells [list [bank_master wide] [bank_master narrow]] \
    -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO)]

add_pdn_stripe  -grid sram_grid -layer Metal5 -width 2.2 -pitch 12.6 -offset 3.0 -spacing 4.0

add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

supply_check

write_stage pdn
