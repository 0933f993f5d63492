# ==============================================================================
# clock_arrivals.tcl  Propagated clock arrival at every clock sink
# ==============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_def $::env(CLOCK_DEF)

# Port budgets in the constraints count from the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(RC_SCRIPT)
set_propagated_clock [all_clocks]

if {$::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

# Registers, the lockup latch and the SRAM clock pins, each with the late arrival of its clock's rising edge
set out [open $::env(CLOCK_OUT) w]
foreach pin [all_registers -clock_pins] {
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    puts $out [format "%s %s %s {%s}" [get_full_name $pin] $master [get_property $pin arrival_max_rise] $clocks]
}
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
    incr macros [[$inst getMaster] isBlock]
}
puts $out "end $macros"
close $out
