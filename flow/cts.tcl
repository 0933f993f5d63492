# ==============================================================================
# cts.tcl  Clock trunk, clock trees and timing repair
# ==============================================================================

source flow/lib.tcl

read_stage placed {slow fast}

set block  [ord::get_db_block]
set wide   RM_IHPSG13_1P_256x64_c2_bm_bist
set narrow RM_IHPSG13_1P_256x32_c2_bm_bist

# ------------------------------------------------------------------------------
# Clock plan
# ------------------------------------------------------------------------------

# A revision may name the clock cells and the balance in its settings; where it names none, the base's hold
proc clock_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set trunk_root_cell [clock_setting CLOCK_ROOT_CELL sg13g2_buf_16]
set tap_cell        [clock_setting CLOCK_TAP_CELL sg13g2_buf_16]
set tree_root_cell  [clock_setting CTS_ROOT_BUF sg13g2_buf_16]
set tree_cells      [clock_setting CTS_BUF_LIST {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}]
set delay_cell      [clock_setting CLOCK_DELAY_CELL sg13g2_buf_4]
set delay_step      [clock_setting CLOCK_DELAY_STEP 0.13]
# Long delay cells take the bulk of a chain where named, each counted at its own step
set coarse_cell     [clock_setting CLOCK_COARSE_CELL ""]
set coarse_step     [clock_setting CLOCK_COARSE_STEP 0.0]
# Chains hold trees and SRAM clock pins back to this many ns short of their targets
set balance_window  [clock_setting CLOCK_BALANCE_WINDOW 0.0]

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
set tap_offset 12.0

# Channel middles, where the trunk branches east and west
set level_y(south) [to_microns [expr {([$core yMin] + [$bank_r6 yMin]) / 2}]]
set level_y(s3)    [to_microns [expr {([$bank_r6 yMax] + [$bank_r5_west yMin]) / 2}]]
set level_y(s2)    [to_microns [expr {([$bank_r4_west yMax] + [$bank_r3_west yMin]) / 2}]]
set level_y(s1)    [to_microns [expr {([$bank_r2_west yMax] + [$bank_r1_west yMin]) / 2}]]

# A sink joins the channel of its own macro row pair: bounds midway through the pairs R2-R3, R4-R5 and R6
set bound(s1) [to_microns [expr {([$bank_r2_west yMin] + [$bank_r3_west yMax]) / 2}]]
set bound(s2) [to_microns [expr {([$bank_r4_west yMin] + [$bank_r5_west yMax]) / 2}]]
set bound(s3) [to_microns [expr {([$bank_r6 yMin] + [$bank_r6 yMax]) / 2}]]

proc level_of {y} {
    foreach level {s1 s2 s3} {
        if {$y >= $::bound($level)} {
            return $level
        }
    }
    return south
}

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# The placer leaves a gate beside its enable's logic, which can stand a channel away from its registers, and the
# subtree then detours round the macro rows: one such gate led its registers by 1.46 ns, and the free-running tree
# carried the delay that balanced it. CTS_GATE_PLACE sinks moves each gate to the centroid of its registers; taps
# moves it beside the tap that its registers hang on, so that the free-running tree reaches the gates there and the
# gated subtrees, which switch only while open, carry the wire. The enables take the longer wires instead, and are
# repaired for slew and load before the trunk sorts the sinks.
set gate_place [clock_setting CTS_GATE_PLACE ""]
if {$gate_place ni {"" sinks taps}} {
    error "CTS_GATE_PLACE is $gate_place, not sinks or taps"
}
if {$gate_place ne ""} {
    set moved_gates 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
        set gate_loads [loads_of [[$inst findITerm GCLK] getNet]]
        if {![llength $gate_loads]} continue
        lassign [centroid $gate_loads] x y
        if {$gate_place eq "taps"} {
            set y $level_y([level_of $y])
            set x [expr {$x < $corridor_x ? $corridor_x - 2 * $tap_offset : $corridor_x + 2 * $tap_offset}]
        }
        set master [$inst getMaster]
        $inst setLocation [expr {[microns $x] - [$master getWidth] / 2}] [expr {[microns $y] - [$master getHeight] / 2}]
        incr moved_gates
    }
    detailed_placement
    estimate_parasitics -placement
    repair_design
    detailed_placement
    puts "cts: $moved_gates clock gates moved to their [expr {$gate_place eq "taps" ? "taps" : "registers"}]"
}

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------

# One strong driver at the clock pin feeds a spine up the corridor. Each channel takes a buffer on either side
# of the spine, and the tree builder grows a tree below each of these eight taps. The west column hangs on the
# west taps, so that its registers are reached through the channel mouths.
set clock_net [[$block findBTerm core_clk] getNet]
set sinks [loads_of $clock_net]

set root [new_cell $trunk_root_cell clock_trunk_root [list $corridor_x [expr {[to_microns [$core yMin]] + 5.0}]]]
[$root findITerm A] connect $clock_net
set spine [odb::dbNet_create $block clock_trunk]
$spine setSigType CLOCK
[$root findITerm X] connect $spine

set tap_nets {}
foreach level {south s3 s2 s1} {
    foreach side {west east} {
        set x [expr {$side eq "west" ? $corridor_x - $tap_offset : $corridor_x + $tap_offset}]
        set tap [new_cell $tap_cell clock_tap_${level}_$side [list $x $level_y($level)]]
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

set_cts_config -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -root_buf $tree_root_cell -buf_list $tree_cells

# The gated trees go first: the taps' trees then see the delay behind each gate and start it early. Skew spent
# inside a gated tree shows at the registers whatever the taps do, so a revision may bound it apart.
clock_tree_synthesis -clk_nets $gated_nets -max_slew $::env(CTS_MAX_SLEW) \
    -max_skew [clock_setting CTS_GATED_MAX_SKEW $::env(CTS_MAX_SKEW)]

# The taps' trees resize the gated trees' buffers to the largest cell they may use, which in the base made 558
# of them buf_16. Where CTS_KEEP_GATED_TREES is 1 the gated trees are held as built, sized by their own loads.
set kept_cells {}
if {[clock_setting CTS_KEEP_GATED_TREES 0]} {
    set waiting [lmap name $gated_nets { $block findNet $name }]
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            $inst setDoNotTouch 1
            lappend kept_cells $inst
            lappend waiting [[$inst findITerm X] getNet]
        }
    }
    puts "cts: [llength $kept_cells] cells of the gated trees held as built"
}
# The taps' trees switch on every edge, so a revision may give them a list of their own
set tap_tree_cells [clock_setting CTS_TAP_BUF_LIST $tree_cells]
clock_tree_synthesis -clk_nets [concat $tap_nets $axil_net] -max_slew $::env(CTS_MAX_SLEW) \
    -max_skew $::env(CTS_MAX_SKEW) -buf_list $tap_tree_cells
foreach inst $kept_cells {
    $inst setDoNotTouch 0
}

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
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_slgcp_* $master] ||
                $master eq $::delay_cell || $master eq $::coarse_cell} {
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
set held_inputs [list axil [[[$block findBTerm axil_clk] getNet] getName]]
foreach level {south s3 s2 s1} {
    foreach side {west east} {
        lappend held_inputs $level,$side [$tap_net($level,$side) getName]
    }
}

# Cells of a chain for a gap in ns: long delay cells first where the plan names them, then whole steps of the
# delay cell where at least 0.7 of a step is wanting. Delay cells that synthesis may not use serve here all the same.
proc chain_cells {gap} {
    set cells {}
    if {$::coarse_cell ne ""} {
        set coarse [expr {max(0, int(floor($gap / $::coarse_step)))}]
        set gap [expr {$gap - $coarse * $::coarse_step}]
        set cells [lrepeat $coarse $::coarse_cell]
    }
    set count [expr {int(floor($gap / $::delay_step + 0.3))}]
    if {$count > 0} {
        lappend cells {*}[lrepeat $count $::delay_cell]
    }
    return $cells
}
unset_dont_use [get_lib_cells [concat $delay_cell $coarse_cell]]

set chains 0
for {set round 0} {$round < 3} {incr round} {
    set means [dict create]
    foreach {key net_name} $held_inputs {
        dict set means $key [mean_arrival [tree_sinks [$block findNet $net_name]]]
    }
    set target [tcl::mathfunc::max {*}[dict values $means]]
    set added 0
    dict for {key mean} $means {
        set cells [chain_cells [expr {$target - $balance_window - $mean}]]
        puts [format "cts: round %d, tree %-10s mean %.3f ns, %d delay buffers" $round $key $mean [llength $cells]]
        foreach cell $cells {
            if {$key eq "axil"} {
                set net [[$block findBTerm axil_clk] getNet]
                insert_buffer -net [$net getName] -buffer_cell $cell \
                    -buffer_name clock_delay_$chains -net_name clock_delay_net_$chains
            } else {
                set tap [$block findInst "clock_tap_[string map {, _} $key]"]
                insert_buffer -load_pins [get_pins [$tap getName]/A] -buffer_cell $cell \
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

# Read registers of a bank: the register data pins that its read data reach
proc read_register_clock_pins {macro} {
    set pins {}
    foreach endpoint [get_fanout -from [get_pins $macro/A_DOUT*] -endpoints_only -flat] {
        set name [get_full_name [$endpoint instance]]
        if {[[[[ord::get_db_block] findInst $name] getMaster] isBlock]} continue
        set clock_pin [get_pins -quiet $name/CLK]
        if {[llength $clock_pin]} {
            lappend pins [get_full_name $clock_pin]
        }
    }
    lsort -unique $pins
}

# MACRO_CLOCK_PLAN mean: each bank's clock pin is held back to the mean arrival of the registers. read: no later
# than its earliest read register less MACRO_CLOCK_LEAD either, since at the speed grade's period the read path
# has no room for the bank's clock to lag its read registers (specification, section 12).
set macro_plan [expr {[info exists ::env(MACRO_CLOCK_PLAN)] ? $::env(MACRO_CLOCK_PLAN) : "mean"}]
if {$macro_plan ni {mean read}} {
    error "MACRO_CLOCK_PLAN is $macro_plan, not mean or read"
}
foreach pin $macro_pins {
    set pin_target $target
    if {$macro_plan eq "read"} {
        set macro [get_full_name [[get_pins $pin] instance]]
        set read_pins [read_register_clock_pins $macro]
        if {![llength $read_pins]} {
            error "bank $macro has no read register"
        }
        set earliest [tcl::mathfunc::min {*}[lmap read_pin $read_pins {
            get_property [get_pins $read_pin] arrival_max_rise }]]
        set pin_target [tcl::mathfunc::min $target [expr {$earliest - $::env(MACRO_CLOCK_LEAD)}]]
        puts [format "cts: bank %s, %d read registers, earliest %.3f ns, pin %.3f ns, target %.3f ns" $macro \
                  [llength $read_pins] $earliest [mean_arrival [list $pin]] $pin_target]
    }
    set cells [chain_cells [expr {$pin_target - $balance_window - [mean_arrival [list $pin]]}]]
    set inst [$block findInst [get_full_name [[get_pins $pin] instance]]]
    set pin_box [[$inst findITerm A_CLK] getBBox]
    set location [list [to_microns [$pin_box xMin]] [to_microns [$pin_box yMin]]]
    foreach cell $cells {
        insert_buffer -load_pins [get_pins $pin] -buffer_cell $cell -location $location \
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

repair_setup -setup_margin $::env(SETUP_SLACK_MARGIN)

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
