# ==============================================================================
# pins.tcl  Compact port placement by interface and edge
# ==============================================================================

source flow/lib.tcl

read_stage scan_swap

set block [ord::get_db_block]

proc ports_named {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

proc macro_box {master name} {
    [find_instance $master $name] getBBox
}

# ------------------------------------------------------------------------------
# Landmarks
# ------------------------------------------------------------------------------

set wide   [bank_master wide]
set narrow [bank_master narrow]

set bank_r1_west [macro_box $wide {u_profile.g_slice[0].u_slice.u_bank.u_macro}]
set bank_r4_west [macro_box $wide {u_profile.g_slice[6].u_slice.u_bank.u_macro}]
set bank_r5_west [macro_box $wide u_loop.u_config_bank.u_macro]
set bank_r6      [macro_box $narrow u_oam.u_log_bank.u_macro]
set core         [$block getCoreArea]
set halo         $::env(MACRO_HALO)

# Estimate receiver and combiner at the foot of the west column, below the channels
set west_low   [expr {[to_microns [$core yMin]] + 20.0}]
set west_high  [to_microns [$bank_r4_west yMax]]

# Channel S3, above the log bank at the east edge
set east_low   [expr {[to_microns [$bank_r6 yMax]] + $halo}]
set east_high  [expr {[to_microns [$bank_r5_west yMin]] - $halo}]

# South edge west of the log bank, clear of its halo
set south_low  [expr {[to_microns [$core xMin]] + 20.0}]
set south_high [expr {[to_microns [$bank_r6 xMin]] - $halo - 20.0}]

# Clock entry under the corridor, where the trunk starts north
set bank_r1_east [macro_box $wide {u_profile.g_slice[1].u_slice.u_bank.u_macro}]
set corridor_x   [to_microns [expr {([$bank_r1_west xMax] + [$bank_r1_east xMin]) / 2}]]

# ------------------------------------------------------------------------------
# Edges
# ------------------------------------------------------------------------------

set west_ports  [ports_named {s_est_*}]
set east_ports  [ports_named {m_cmd_*}]
set south_ports [ports_named {s_axil_* scan_* test_mode core_rst_n axil_clk axil_rst_n}]

set placed [concat $west_ports $east_ports $south_ports core_clk]
if {[llength $placed] != [llength [$block getBTerms]]} {
    error "[llength [$block getBTerms]] ports, [llength $placed] of them given an edge"
}

set_io_pin_constraint -pin_names $west_ports  -region left:${west_low}-${west_high}
set_io_pin_constraint -pin_names $east_ports  -region right:${east_low}-${east_high}
set_io_pin_constraint -pin_names $south_ports -region bottom:${south_low}-${south_high}

place_pin -pin_name core_clk -layer $::env(PIN_LAYER_V) -location [list $corridor_x 0] -force_to_die_boundary

place_pins -hor_layers $::env(PIN_LAYER_H) -ver_layers $::env(PIN_LAYER_V) -corner_avoidance 20 -min_distance 2 -min_distance_in_tracks

write_stage pins
