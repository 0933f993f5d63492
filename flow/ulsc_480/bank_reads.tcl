# ==============================================================================
# bank_reads.tcl  Read and input paths of every bank, term by term
# ==============================================================================

# Environment: FLOW_DIR, READS_STAGE (odb stage), READS_SDC (functional constraints), READS_OUT (table written)

source flow/lib.tcl

read_views slow
read_db $::env(FLOW_DIR)/$::env(READS_STAGE).odb
set ::scan_controls_free 0
set ::clock_tree_built 1
read_sdc $::env(READS_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_SCRIPT)
foreach {via ohms} $::env(VIA_RESISTANCE) {
    set_layer_rc -via $via -resistance [expr {$ohms / [sta::unit_scale resistance]}]
}
routing_setup
global_route -allow_congestion -congestion_iterations $::env(ROUTE_ITERATIONS)
estimate_parasitics -global_routing

# ------------------------------------------------------------------------------
# Report parsing
# ------------------------------------------------------------------------------

# Columns of a full report with cap and slew fields: fanout, cap, slew, delay, time, edge, pin
proc path_lines {text} {
    set lines {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\d+\s+)?([\d.]+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+[\^v]\s+(\S+)} $line -> \
                fanout cap slew delay time pin]} {
            lappend lines [list [string trim $cap] $slew $delay $time $pin]
        }
    }
    return $lines
}

proc report_value {text label} {
    if {![regexp "\\s(-?\[\\d.\]+)\\s+\[-\\d.\]+\\s+$label" $text -> value]} {
        error "no '$label' in the report"
    }
    return $value
}

# ------------------------------------------------------------------------------
# Read paths
# ------------------------------------------------------------------------------

set out [open $::env(READS_OUT) w]
puts $out "# $::env(FLOW_DIR)/$::env(READS_STAGE).odb at $::env(READS_SDC), global routing parasitics, slow corner"
# Terms as they add to the slack: the register's clock less the bank's, the access at the DOUT load, the wire and
# cells from DOUT to the register, and the required time's setup, uncertainty and pessimism lines
puts $out [format "%-44s %8s %8s %8s %8s %8s %8s %8s %8s %8s %s" bank slack period clock access dout_pf wire setup \
               uncert crpr endpoint]

foreach clock_pin [get_pins */A_CLK] {
    set macro [get_full_name [$clock_pin instance]]
    with_output_to_variable text {
        report_checks -from $clock_pin -path_delay max -format full_clock_expanded -fields {cap slew} -digits 3
    }
    set lines [path_lines $text]
    set launch ""
    set dout ""
    set capture ""
    set data_end ""
    foreach line $lines {
        lassign $line cap slew delay time pin
        if {$pin eq "$macro/A_CLK" && $launch eq ""} {
            set launch $time
        } elseif {[string first "$macro/A_DOUT" $pin] == 0} {
            set dout [list $cap $delay $time]
        } elseif {$dout ne "" && $data_end eq "" && [regexp {/(D|SCD)$} $pin]} {
            set data_end [list $time $pin]
        } elseif {$data_end ne "" && [regexp {/CLK$} $pin]} {
            set capture $time
        }
    }
    if {$launch eq "" || $dout eq "" || $capture eq "" || $data_end eq ""} {
        error "the read path of $macro did not parse"
    }
    set period [expr {[get_property [get_clocks core_clk] period]}]
    lassign $dout dout_cap access dout_time
    lassign $data_end arrival endpoint
    set setup  [report_value $text "library setup time"]
    set uncert [report_value $text "clock uncertainty"]
    set crpr   [report_value $text "clock reconvergence pessimism"]
    if {![regexp {(-?[\d.]+)\s+slack \(} $text -> slack]} {
        error "no slack in the report of $macro"
    }
    set cycles [expr {round(($capture - $launch) / $period)}]
    puts $out [format "%-44s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %s" $macro $slack \
                   [expr {$cycles * $period}] [expr {$capture - $cycles * $period - $launch}] [expr {-$access}] \
                   $dout_cap [expr {$dout_time - $arrival}] $setup $uncert $crpr [file dirname $endpoint]]
}

# ------------------------------------------------------------------------------
# Input paths
# ------------------------------------------------------------------------------

puts $out ""
puts $out [format "%-44s %8s %8s %s" bank setup hold "worst setup endpoint"]
foreach clock_pin [get_pins */A_CLK] {
    set macro  [$clock_pin instance]
    set inputs [get_pins -of_objects $macro -filter "direction == input"]
    set worst  [lindex [find_timing_paths -to $inputs -path_delay max] 0]
    set early  [lindex [find_timing_paths -to $inputs -path_delay min] 0]
    puts $out [format "%-44s %8.3f %8.3f %s" [get_full_name $macro] [expr {[$worst slack] * 1e9}] \
                   [expr {[$early slack] * 1e9}] [get_full_name [$worst pin]]]
}
close $out
puts [exec cat $::env(READS_OUT)]
