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

# Each SRAM's clock pin against the earliest of the registers that its read data reach
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    set name [$inst getName]
    set read_pins {}
    foreach endpoint [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only -flat] {
        set owner [get_full_name [$endpoint instance]]
        set clock_pin [get_pins -quiet $owner/CLK]
        # An SRAM's clock pin is A_CLK, so only registers have a CLK pin
        if {[llength $clock_pin]} {
            lappend read_pins $clock_pin
        }
    }
    set earliest {}
    foreach clock_pin [lsort -unique $read_pins] {
        set time [get_property $clock_pin arrival_max_rise]
        if {$earliest eq "" || $time < [lindex $earliest 1]} {
            set earliest [list [get_full_name $clock_pin] $time]
        }
    }
    if {$earliest eq ""} {
        set earliest {none 0}
    }
    puts $out [format "bank %s %s %d %s %s" $name [get_property [get_pins $name/A_CLK] arrival_max_rise] \
                   [llength [lsort -unique $read_pins]] {*}$earliest]
}
puts $out "end $macros"
close $out
