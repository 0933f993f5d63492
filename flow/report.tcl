# ==============================================================================
# report.tcl  Placed timing, area and cell counts
# ==============================================================================

source flow/lib.tcl

read_stage placed
estimate_parasitics -placement

set report_dir $::env(FLOW_DIR)/reports
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Constraint coverage
# ------------------------------------------------------------------------------

check_setup -verbose

# Unclocked registers and loops stop the flow
with_output_to_variable findings { check_setup -verbose -no_clock -loops }
if {[string trim $findings] ne ""} {
    error "constraint coverage:\n$findings"
}

# A check whose clock pin is constant never latches, as at the SRAMs' BIST port with its clock tied low
proc held_endpoint {pin} {
    set clock_pins {}
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] eq "setup"} {
            lappend clock_pins [$edge from_pin]
        }
    }
    $edges finish
    foreach clock_pin $clock_pins {
        if {[sta::pin_sim_logic_value $clock_pin] ni {0 1}} {
            return 0
        }
    }
    expr {[llength $clock_pins] > 0}
}

# So does an endpoint that no path reaches, where set_max_delay bounds none either
with_output_to_variable findings { check_setup -verbose -unconstrained_endpoints }
set loose {}
set held  0
foreach line [split $findings "\n"] {
    set pin [string trim $line]
    if {$pin eq "" || [string match Warning* $pin]} continue
    set pins [get_pins -quiet $pin]
    if {[llength $pins] == 1 && [held_endpoint $pins]} {
        incr held
        continue
    }
    if {![llength $pins]} {
        set pins [get_ports -quiet $pin]
    }
    if {![llength [find_timing_paths -to $pins -path_delay max]]} {
        lappend loose $pin
    }
}
if {[llength $loose]} {
    error "[llength $loose] unconstrained endpoints: [lrange $loose 0 9]"
}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -format end   > $report_dir/placed_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report_dir/placed_paths.txt
report_checks -path_delay min -group_path_count 10 -format end   > $report_dir/placed_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/placed_electrical.txt

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

set counts [dict create all 0 buffers 0 registers 0 macros 0 clock_gates 0 ties 0]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    dict incr counts all
    if {[$master isBlock]} {
        dict incr counts macros
        continue
    }
    set cell_area [expr {$cell_area + [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
    switch -glob $name {
        sg13g2_buf_*    { dict incr counts buffers }
        sg13g2_sdf*     { dict incr counts registers }
        sg13g2_slgcp_*  { dict incr counts clock_gates }
        sg13g2_tie*     { dict incr counts ties }
    }
}

set core [$block getCoreArea]
set core_area [expr {[to_microns [$core dx]] * [to_microns [$core dy]]}]
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
    }
}

set out [open $report_dir/placed.txt w]
puts $out [format "%-34s %12.3f ns" "worst setup slack"  [sta::worst_slack -max]]
puts $out [format "%-34s %12.3f ns" "total negative slack" [sta::total_negative_slack -max]]
puts $out [format "%-34s %12.3f ns" "worst hold slack"   [sta::worst_slack -min]]
puts $out [format "%-34s %12d"      "instances"          [dict get $counts all]]
puts $out [format "%-34s %12d"      "instances without buffers" [expr {[dict get $counts all] - [dict get $counts buffers]}]]
puts $out [format "%-34s %12d"      "buffers"            [dict get $counts buffers]]
puts $out [format "%-34s %12d"      "scan registers"     [dict get $counts registers]]
puts $out [format "%-34s %12d"      "clock gates"        [dict get $counts clock_gates]]
puts $out [format "%-34s %12d"      "tie cells"          [dict get $counts ties]]
puts $out [format "%-34s %12d"      "macros"             [dict get $counts macros]]
puts $out [format "%-34s %12d"      "endpoints on a held clock" $held]
puts $out [format "%-34s %12.0f um2" "cell area"         $cell_area]
puts $out [format "%-34s %12.0f um2" "macro area"        $macro_area]
puts $out [format "%-34s %12.0f um2" "core area"         $core_area]
puts $out [format "%-34s %12.1f %%" "utilization"        [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $out ""
close $out

set out [open $report_dir/placed.txt a]
puts $out [exec cat $report_dir/placed_ends.txt]
close $out
