# ==============================================================================
# place_global.tcl  Compact first placement with unit anchors
# ==============================================================================

source flow/lib.tcl

read_stage pdn
set block [ord::get_db_block]

set density $::env(PLACE_DENSITY)
set seed    $::env(PLACE_SEED)

# ------------------------------------------------------------------------------
# Anchors
# ------------------------------------------------------------------------------

proc bank_box {name} {
    [find_instance [bank_master wide] $name] getBBox
}

set bank_r1 [bank_box {u_profile.g_slice[0].u_slice.u_bank.u_macro}]
set bank_r2 [bank_box {u_profile.g_slice[2].u_slice.u_bank.u_macro}]
set bank_r3 [bank_box {u_profile.g_slice[4].u_slice.u_bank.u_macro}]
set bank_r4 [bank_box {u_profile.g_slice[6].u_slice.u_bank.u_macro}]
set halo    [microns $::env(MACRO_HALO)]

# Peak between the two mouths and first path level with S2, in the west column as in the base, clear of a lane
# along the banks' west ends. Wires from the mouths turn north and south there, and the west bank of R3 takes its
# first pins at its south-west corner, where global routing overflowed by three tracks with the anchors at the halo.
set anchor_east [expr {[$bank_r2 xMin] - $halo - [microns $::env(ANCHOR_LANE)]}]
set anchor_west [expr {$anchor_east - [microns $::env(ANCHOR_WIDTH)]}]

# Each channel's OAM read register and its multiplexer stand at the corridor in their own channel. Left free,
# the placer drew them to the OAM unit in the south band, and every profile read then ran up to the channel and
# back down in one cycle.
set middle      [expr {[$bank_r1 xMax] + [microns $::env(CORRIDOR_WIDTH)] / 2}]
set reach       [microns $::env(CHANNEL_ANCHOR_WIDTH)]
set anchors [list \
    {u_peak}                    [list $anchor_west [$bank_r3 yMin] $anchor_east [$bank_r2 yMax]] \
    {u_first_path}              [list $anchor_west [$bank_r4 yMax] $anchor_east [$bank_r3 yMin]] \
    {u_profile\.g_channel\\?\[0\\?\]}  [list [expr {$middle - $reach}] [expr {[$bank_r2 yMax] + $halo}] \
                                      [expr {$middle + $reach}] [expr {[$bank_r1 yMin] - $halo}]] \
    {u_profile\.g_channel\\?\[1\\?\]}  [list [expr {$middle - $reach}] [expr {[$bank_r4 yMax] + $halo}] \
                                      [expr {$middle + $reach}] [expr {[$bank_r3 yMin] - $halo}]]]

set groups {}
set index 0
foreach {module box} $anchors {
    set region [odb::dbRegion_create $block anchor_$index]
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region anchor_$index]
    foreach inst [$block getInsts] {
        if {[regexp "^$module\\." [$inst getName]]} {
            $group addInst $inst
        }
    }
    puts "place: [llength [$group getInsts]] cells of $module anchored"
    lappend groups $group $region
    incr index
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
