# ==============================================================================
# place.tcl  Global and detailed placement
# ==============================================================================

source flow/lib.tcl

set density $::env(PLACE_DENSITY)
set seed    $::env(PLACE_SEED)

# ------------------------------------------------------------------------------
# First placement, for the scan order
# ------------------------------------------------------------------------------

if {$::env(PLACE_STEP) eq "global"} {
    read_stage pdn
    set block [ord::get_db_block]

    # The peak and first-path registers start in the west column between the channel mouths, where the plan
    # puts them. Left free, the placer draws them south to the loop, and the slices' partial results and
    # compares then cross the corridor. The anchors hold for this first placement only.
    set wide RM_IHPSG13_1P_256x64_c2_bm_bist
    set bank_r2 [[find_instance $wide {u_profile.g_slice[2].u_slice.u_bank.u_macro}] getBBox]
    set bank_r3 [[find_instance $wide {u_profile.g_slice[4].u_slice.u_bank.u_macro}] getBBox]
    set bank_r4 [[find_instance $wide {u_profile.g_slice[6].u_slice.u_bank.u_macro}] getBBox]
    set anchor_east [expr {[$bank_r2 xMin] - [microns $::env(MACRO_HALO)]}]
    set anchor_west [expr {$anchor_east - [microns $::env(ANCHOR_WIDTH)]}]
    set anchors [list \
        u_peak       [list $anchor_west [$bank_r3 yMin] $anchor_east [$bank_r2 yMax]] \
        u_first_path [list $anchor_west [$bank_r4 yMax] $anchor_east [$bank_r3 yMin]]]

    set groups {}
    foreach {module box} $anchors {
        set region [odb::dbRegion_create $block anchor_$module]
        odb::dbBox_create $region {*}$box
        set group [odb::dbGroup_create $region anchor_$module]
        foreach inst [$block getInsts] {
            if {[string match $module.* [$inst getName]]} {
                $group addInst $inst
            }
        }
        puts "place: [llength [$group getInsts]] cells of $module anchored"
        lappend groups $group $region
    }

    global_placement -density $density -random_seed $seed

    foreach {group region} $groups {
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
        odb::dbRegion_destroy $region
    }

    write_stage global
    exit
}

# ------------------------------------------------------------------------------
# Timing-driven placement of the stitched netlist
# ------------------------------------------------------------------------------

read_stage stitched
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Tie cells
# ------------------------------------------------------------------------------

# Synthesis ties the reset pin of every register without a reset to one cell. Buffered for fanout, that
# constant net spanned the die with some 600 buffers, whose slews sign-off judges while the flow's timer skips
# constant nets. Each group of neighbouring loads gets a tie cell of its own instead.
set tie_cells {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        lappend tie_cells $inst
    }
}

set new_ties 0
foreach tie $tie_cells {
    set output [lindex [lmap iterm [$tie getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
    set net    [$output getNet]
    set loads  [loads_of $net]
    if {[llength $loads] <= $::env(TIE_FANOUT) || [llength [$net getBTerms]]} continue

    set groups [groups_by_location $loads $::env(TIE_FANOUT) $::env(TIE_BAND)]
    lassign [centroid [lindex $groups 0]] x y
    $tie setLocation [microns $x] [microns $y]
    foreach group [lrange $groups 1 end] {
        set copy [new_cell [[$tie getMaster] getName] "tie_copy_$new_ties" [centroid $group]]
        set copy_net [odb::dbNet_create $block "tie_copy_net_$new_ties"]
        [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $copy_net
        }
        incr new_ties
    }
}
puts "place: $new_ties tie cells added"

global_placement -incremental -timing_driven -density $density -random_seed $seed
write_stage placed_global

# ------------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports

# Sign-off wants a buffer at every switching port, and timing repair removed one (s_est_tuser[7]), so the
# buffers of the ports are kept as they are
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
    set inst [[lindex [$net getITerms] 0] getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend port_buffers [$inst getName]
    }
}
set_dont_touch [get_cells $port_buffers]
puts "place: [llength $port_buffers] port buffers kept"

repair_design

# Timing is repaired on legal sites: the placer leaves some cells over the banks, and legalizing them later
# moved them up to 150 um, past the repair
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

proc buffer_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

set report_dir $::env(FLOW_DIR)/reports
file mkdir $report_dir
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -fields {fanout cap} -digits 3 > $report_dir/unrepaired_paths.txt
report_checks -path_delay max -group_path_count 10 -format end > $report_dir/unrepaired_ends.txt
report_worst_slack -max
report_tns

set buffers_before [buffer_count]
repair_setup
set buffers_after [buffer_count]
puts "repair_timing: buffers $buffers_before before, $buffers_after after"
report_worst_slack -max
report_tns

# ------------------------------------------------------------------------------
# Legal sites
# ------------------------------------------------------------------------------

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max

global_connect
supply_check

write_stage placed
write_verilog $::env(FLOW_DIR)/placed.v
