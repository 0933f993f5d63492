# ==============================================================================
# judge.tcl  Figures of a placed or clock-tree database before routing
# ==============================================================================

source flow/lib.tcl

set stage $::env(JUDGE_STAGE)
if {$stage ni {placed cts}} {
    error "JUDGE_STAGE is $stage, not placed or cts"
}
if {$stage eq "cts"} {
    set ::clock_tree_built 1
}

# The typical corner, which sign-off prices power at, comes in beside the two timing corners
set ::env(TYP_LIBS) [string map {slow_1p08V_125C typ_1p20V_25C} $::env(SLOW_LIBS)]
foreach lib $::env(TYP_LIBS) {
    if {![file exists $lib]} {
        error "no typical view $lib"
    }
}
read_stage $stage {slow fast typ}
estimate_parasitics -placement

set block [ord::get_db_block]
set rows  {}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

hold_scan_controls 1
set setup_wns [sta::worst_slack_scene [sta::find_corner slow] max]
with_output_to_variable held_tns { report_tns -max -digits 3 }
hold_scan_controls 0
lappend rows "worst setup slack, slow, scan held" [format %.3f [expr {1e9 * $setup_wns}]] ns
lappend rows "total negative setup, scan held" [lindex $held_tns end] ns
foreach corner {slow fast} {
    lappend rows "worst hold slack, $corner" \
        [format %.3f [expr {1e9 * [sta::worst_slack_scene [sta::find_corner $corner] min]}]] ns
}
with_output_to_variable hold_tns { report_tns -min -digits 3 }
lappend rows "total negative hold slack" [lindex $hold_tns end] ns

set hold_ends 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
    incr hold_ends
}
lappend rows "hold endpoints under 0 ns" $hold_ends ""
lappend rows "pins over the slew limit" [sta::max_slew_violation_count] ""
lappend rows "pins over the capacitance limit" [sta::max_capacitance_violation_count] ""
lappend rows "pins over the fanout limit" [sta::max_fanout_violation_count] ""

# ------------------------------------------------------------------------------
# Area and density
# ------------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $::env(FILL_CELLS)} continue
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [cell_area $inst]}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [cell_area $inst]}]
}
set core [$block getCoreArea]
set core_area [expr {[to_microns [$core dx]] * [to_microns [$core dy]]}]
lappend rows "cells" $cells ""
lappend rows "cell area" [format %.0f $cell_area] um2
lappend rows "utilization" [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] %

# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------

# Every cell that a clock port reaches through buffers and gates, by role and master, and each register
# sorted by whether a clock gate stands between it and its port
set tree_cells [dict create]
set registers 0
set gated 0
set free_cells {}
set free_role [dict create]
set waiting {}
foreach port {core_clk axil_clk} {
    lappend waiting [list [[$block findBTerm $port] getNet] 0]
}
while {[llength $waiting]} {
    set waiting [lassign $waiting item]
    lassign $item net behind_gate
    foreach iterm [loads_of $net] {
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set name   [$inst getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] ||
            [string match sg13g2_slgcp_* $master]} {
            set role [expr {[string match sg13g2_slgcp_* $master] ? "gate" : "tree"}]
            switch -glob $name {
                clock_trunk_root - clock_tap_* { set role trunk }
                clock_delay_*                  { set role delay }
            }
            if {$behind_gate} {
                append role ", gated"
            }
            dict incr tree_cells "$role $master"
            if {!$behind_gate && ![string match sg13g2_slgcp_* $master]} {
                lappend free_cells $inst
                dict set free_role [string map {\\ {}} $name] $role
            }
            set gate_below [expr {$behind_gate || [string match sg13g2_slgcp_* $master]}]
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend waiting [list [$out getNet] $gate_below]
                }
            }
        } elseif {![[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
            incr registers
            incr gated $behind_gate
        }
    }
}
foreach key [lsort [dict keys $tree_cells]] {
    lappend rows "clock cells, $key" [dict get $tree_cells $key] ""
}
lappend rows "clocked registers" $registers ""
lappend rows "registers behind a clock gate" [format %.1f [expr {100.0 * $gated / max(1, $registers)}]] %

if {$stage eq "cts"} {
    foreach clock {core_clk axil_clk} {
        set times {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival ne "" && $arrival ne "INF"} {
                lappend times $arrival
            }
        }
        set earliest [tcl::mathfunc::min {*}$times]
        set latest   [tcl::mathfunc::max {*}$times]
        lappend rows "$clock insertion, slow" [format "%.3f to %.3f" $earliest $latest] ns
        lappend rows "$clock skew, slow" [format %.3f [expr {$latest - $earliest}]] ns
    }
}

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The default activity of the timer, so a relative figure only: clocks switch every cycle, gates pass them at
# their enables' default activity
with_output_to_variable power_text { report_power -corner typ -digits 4 }
foreach group {Sequential Combinational Clock Macro Total} {
    set pattern "^\\s*$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)"
    if {![regexp -line $pattern $power_text -> internal switching leakage total]} {
        error "report_power printed no $group line:\n$power_text"
    }
    lappend rows "power at default activity, [string tolower $group]" [format %.3f [expr {1e3 * $total}]] mW
}

# The clock cells that no gate stands ahead of switch on every edge, at idle too, so their figure at the clock's own
# activity holds on any workload
set free_insts [lmap inst $free_cells { sta::db_inst_to_sta $inst }]
with_output_to_variable free_text { report_power -corner typ -digits 6 -instances $free_insts }
set free_power [dict create trunk 0.0 tree 0.0 delay 0.0]
set free_count 0
foreach line [split $free_text "\n"] {
    if {[llength $line] == 5 && [string is double -strict [lindex $line 3]]} {
        set role [dict get $free_role [string map {\\ {}} [lindex $line 4]]]
        dict set free_power $role [expr {[dict get $free_power $role] + [lindex $line 3]}]
        incr free_count
    }
}
if {$free_count != [llength $free_cells]} {
    error "report_power listed $free_count of [llength $free_cells] free-running clock cells"
}
foreach role {trunk tree delay} {
    lappend rows "power of the free-running clock cells, $role" \
        [format %.3f [expr {1e3 * [dict get $free_power $role]}]] mW
}
lappend rows "power of the free-running clock cells" \
    [format %.3f [expr {1e3 * [tcl::mathop::+ {*}[dict values $free_power]]}]] mW

# ------------------------------------------------------------------------------
# Congestion
# ------------------------------------------------------------------------------

file delete $::env(FLOW_DIR)/reports/judge_${stage}_congestion.rpt
routing_setup
global_route -allow_congestion -verbose -congestion_iterations $::env(ROUTE_ITERATIONS) \
    -congestion_report_file $::env(FLOW_DIR)/reports/judge_${stage}_congestion.rpt

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set out [open $::env(FLOW_DIR)/reports/judge_$stage.txt w]
foreach {label value unit} $rows {
    puts $out [format "%-44s %16s %s" $label $value $unit]
}
close $out
puts [exec cat $::env(FLOW_DIR)/reports/judge_$stage.txt]
