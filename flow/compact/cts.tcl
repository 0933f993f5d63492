# ==============================================================================
# cts.tcl  Compact clock trunk, clock trees and timing repair
# ==============================================================================

source flow/lib.tcl

read_stage placed {slow fast}

set block  [ord::get_db_block]
set wide   [bank_master wide]
set narrow [bank_master narrow]

# ------------------------------------------------------------------------------
# Landmarks
# ------------------------------------------------------------------------------

proc bank_box {name} {
    [find_instance $::wide $name] getBBox
}

set bank_r1_west [bank_box {u_profile.g_slice[0].u_slice.u_bank.u_macro}]
set bank_r1_east [bank_box {u_profile.g_slice[1].u_slice.u_bank.u_macro}]
set bank_r2_west [bank_box {u_profile.g_slice[2].u_slice.u_bank.u_macro}]
set bank_r3_west [bank_box {u_profile.g_slice[4].u_slice.u_bank.u_macro}]
set bank_r4_west [bank_box {u_profile.g_slice[6].u_slice.u_bank.u_macro}]
set bank_r5_west [bank_box u_loop.u_config_bank.u_macro]
set bank_r6      [[find_instance $narrow u_oam.u_log_bank.u_macro] getBBox]
set core         [$block getCoreArea]

set corridor_x [to_microns [expr {([$bank_r1_west xMax] + [$bank_r1_east xMin]) / 2}]]

# Channel middles, where the trunk branches east and west; the south band lies beside the log bank
set level_y(south) [to_microns [expr {([$core yMin] + [$bank_r6 yMax]) / 2}]]
set level_y(s3)    [to_microns [expr {([$bank_r6 yMax] + [$bank_r5_west yMin]) / 2}]]
set level_y(s2)    [to_microns [expr {([$bank_r4_west yMax] + [$bank_r3_west yMin]) / 2}]]
set level_y(s1)    [to_microns [expr {([$bank_r2_west yMax] + [$bank_r1_west yMin]) / 2}]]

# A sink joins the channel of its own macro row pair: bounds midway through the pairs R2-R3 and R4-R5, and the
# top of the log bank
set bound(s1) [to_microns [expr {([$bank_r2_west yMin] + [$bank_r3_west yMax]) / 2}]]
set bound(s2) [to_microns [expr {([$bank_r4_west yMin] + [$bank_r5_west yMax]) / 2}]]
set bound(s3) [to_microns [$bank_r6 yMax]]

proc level_of {y} {
    foreach level {s1 s2 s3} {
        if {$y >= $::bound($level)} {
            return $level
        }
    }
    return south
}

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------

# One strong driver at the clock pin feeds a spine up the corridor. Each channel takes a buffer on either side
# of the spine, and the tree builder grows a tree below each of these eight taps. The west column hangs on the
# west taps, so that its registers are reached through the channel mouths.
set clock_net [[$block findBTerm core_clk] getNet]
set sinks [loads_of $clock_net]

set root [new_cell sg13g2_buf_16 clock_trunk_root [list $corridor_x [expr {[to_microns [$core yMin]] + 5.0}]]]
[$root findITerm A] connect $clock_net
set spine [odb::dbNet_create $block clock_trunk]
$spine setSigType CLOCK
[$root findITerm X] connect $spine

set tap_offset 12.0
set tap_nets {}
foreach level {south s3 s2 s1} {
    foreach side {west east} {
        set x [expr {$side eq "west" ? $corridor_x - $tap_offset : $corridor_x + $tap_offset}]
        set tap [new_cell sg13g2_buf_16 clock_tap_${level}_$side [list $x $level_y($level)]]
        [$tap findITerm A] connect $spine
        set net [odb::dbNet_create $block clock_${level}_$side]
        $net setSigType CLOCK
        [$tap findITerm X] connect $net
        set tap_net($level,$side) $net
        lappend tap_nets [$net getName]
    }
}

set moved [dict create]
foreach iterm $sinks {
    lassign [center [$iterm getInst]] x y
    set side  [expr {$x < $corridor_x ? "west" : "east"}]
    set level [level_of $y]
    $iterm disconnect
    $iterm connect $tap_net($level,$side)
    dict incr moved "$level $side"
}
dict for {tap count} $moved {
    puts [format "cts: tap %-12s %5d sinks" $tap $count]
}

detailed_placement

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# A net that is named gets a tree: the taps, the gated clocks behind them and the AXI4-Lite clock
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
set axil_net [[[$block findBTerm axil_clk] getNet] getName]

set_cts_config -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# The gated trees go first: the taps' trees then see the delay behind each gate and start it early
clock_tree_synthesis -clk_nets $gated_nets -max_slew $::env(CTS_MAX_SLEW) -max_skew $::env(CTS_MAX_SKEW)
clock_tree_synthesis -clk_nets [concat $tap_nets $axil_net] -max_slew $::env(CTS_MAX_SLEW) \
    -max_skew $::env(CTS_MAX_SKEW)

# The tree builder may leave a clock of a few registers without a tree: one buffer is its tree then
set axil_loads [llength [loads_of [[$block findBTerm axil_clk] getNet]]]
if {$axil_loads > $::env(CTS_CLUSTER_SIZE)} {
    error "axil_clk drives $axil_loads sinks straight from its port: it has no tree"
} elseif {$axil_loads > 1} {
    insert_buffer -net $axil_net -buffer_cell sg13g2_buf_8 -buffer_name axil_clock_root -net_name axil_clock_tree
    puts "cts: axil_clk drove $axil_loads sinks from its port, a root buffer was added"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# ------------------------------------------------------------------------------
# Tree balance
# ------------------------------------------------------------------------------

# Clock pins below a net, through the tree's buffers and the clock gates
proc tree_sinks {net} {
    set pins {}
    set waiting [list $net]
    while {[llength $waiting]} {
        set waiting [lassign $waiting current]
        foreach iterm [loads_of $current] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_slgcp_* $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend waiting [$out getNet]
                    }
                }
            } else {
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $pins
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    expr {$sum / [llength $pins]}
}

# The taps' trees differ in depth, and the AXI4-Lite tree is shallow, so each is held back by a chain of
# buffers ahead of it to the mean arrival of the latest tap. The macros' clock pins are sinks of the taps.
set delay_cell  sg13g2_buf_4
set delay_step  0.13
set held_inputs [list axil [[[$block findBTerm axil_clk] getNet] getName]]
foreach level {south s3 s2 s1} {
    foreach side {west east} {
        lappend held_inputs $level,$side [$tap_net($level,$side) getName]
    }
}

set chains 0
for {set round 0} {$round < 3} {incr round} {
    set means [dict create]
    foreach {key net_name} $held_inputs {
        dict set means $key [mean_arrival [tree_sinks [$block findNet $net_name]]]
    }
    set target [tcl::mathfunc::max {*}[dict values $means]]
    set added 0
    dict for {key mean} $means {
        set count [expr {int(floor(($target - $mean) / $delay_step + 0.3))}]
        puts [format "cts: round %d, tree %-10s mean %.3f ns, %d delay buffers" $round $key $mean $count]
        for {set index 0} {$index < $count} {incr index} {
            if {$key eq "axil"} {
                set net [[$block findBTerm axil_clk] getNet]
                insert_buffer -net [$net getName] -buffer_cell $delay_cell \
                    -buffer_name clock_delay_$chains -net_name clock_delay_net_$chains
            } else {
                set tap [$block findInst "clock_tap_[string map {, _} $key]"]
                insert_buffer -load_pins [get_pins [$tap getName]/A] -buffer_cell $delay_cell \
                    -location [center $tap] -buffer_name clock_delay_$chains -net_name clock_delay_net_$chains
            }
            incr chains
            incr added
        }
    }
    if {!$added} break
    detailed_placement
    estimate_parasitics -placement
}

# The tree builder starts an SRAM's clock pin early by the macro's own clock delay; the specification balances
# the pins themselves with the registers, so each takes a chain of its own
set register_pins {}
set macro_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    set name [get_full_name $pin]
    if {[[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} {
        lappend macro_pins $name
    } else {
        lappend register_pins $name
    }
}
set target [mean_arrival $register_pins]
foreach pin $macro_pins {
    set count [expr {int(floor(($target - [mean_arrival [list $pin]]) / $delay_step + 0.3))}]
    set inst [$block findInst [get_full_name [[get_pins $pin] instance]]]
    set pin_box [[$inst findITerm A_CLK] getBBox]
    set location [list [to_microns [$pin_box xMin]] [to_microns [$pin_box yMin]]]
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -load_pins [get_pins $pin] -buffer_cell $delay_cell -location $location \
            -buffer_name clock_delay_$chains -net_name clock_delay_net_$chains
        incr chains
    }
}
detailed_placement
estimate_parasitics -placement
puts "cts: $chains delay buffers hold the early trees and SRAM clock pins back"

# ------------------------------------------------------------------------------
# Port budgets behind the tree
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

file mkdir $::env(FLOW_DIR)/reports
clock_report cts_unrepaired

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

# Delay cells serve hold, above all at the SRAM inputs
unset_dont_use [get_lib_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}]

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0.0

detailed_placement
check_placement -verbose
estimate_parasitics -placement

global_connect
supply_check

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

clock_report cts
timing_report cts

write_stage cts
