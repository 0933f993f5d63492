# ==============================================================================
# view_timing.tcl  Port slack of the block or of its timing model
# ==============================================================================

set corner $::env(VIEW_CORNER)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

if {$::env(VIEW_TIMING) eq "block"} {
    foreach lib $::env([string toupper $corner]_LIBS) {
        read_liberty $lib
    }
    set file [open $::env(VIEW_NETLIST)]
    if {![regexp -line {^\s*module\s+([^\s(]+)} [read $file] -> top]} {
        error "no module in $::env(VIEW_NETLIST)"
    }
    close $file
    read_verilog $::env(VIEW_NETLIST)
    link_design $top
    read_spef $::env(VIEW_SPEF)
} else {
    read_liberty $::env(VIEW_MODEL)
    read_verilog $::env(VIEW_WRAPPER)
    link_design view_wrapper
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The models' SDC, read before the tree is declared built. Port delays then count from the clock port, since the
# register that they count from in the flow has no pin on the model.
read_sdc $::env(VIEW_MODEL_SDC)
set_propagated_clock [all_clocks]

# The model's arcs already carry the derates
if {$::env(VIEW_TIMING) eq "model"} {
    unset_timing_derate
}

# ------------------------------------------------------------------------------
# Slack at each port
# ------------------------------------------------------------------------------

set out [open $::env(VIEW_SLACK) w]
foreach port [get_ports *] {
    puts $out [format "%-24s %-6s %s %s" [get_full_name $port] [get_property $port direction] \
        [get_property $port slack_max] [get_property $port slack_min]]
}
close $out
