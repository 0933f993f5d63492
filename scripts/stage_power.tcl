# ==============================================================================
# stage_power.tcl  Gate netlist and workload power of a stage database
# ==============================================================================

foreach lib $::env(TYPICAL_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_DB)

# ------------------------------------------------------------------------------
# Gate netlist for the simulation
# ------------------------------------------------------------------------------

if {$::env(STAGE_STEP) eq "netlist"} {
    write_verilog -remove_cells $::env(FILL_CELLS) $::env(STAGE_NETLIST)
    puts "==== end"
    exit
}

# ------------------------------------------------------------------------------
# Constraints and wire estimate
# ------------------------------------------------------------------------------

# Behind the clock tree the port budgets count from the registers' mean clock arrival
set ::clock_tree_built $::env(STAGE_TREE)
read_sdc $::env(STAGE_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
source $::env(RC_SCRIPT)
foreach {via ohms} $::env(VIA_RESISTANCE) {
    set_layer_rc -via $via -resistance [expr {$ohms / [sta::unit_scale resistance]}]
}
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Activity and power
# ------------------------------------------------------------------------------

read_vcd -scope $::env(STAGE_SCOPE) $::env(STAGE_VCD)

# Fill carries no power and is left out of the netlist
set cells {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] ni $::env(FILL_CELLS)} {
        lappend cells $cell
    }
}

puts "==== annotation"
report_activity_annotation

puts "==== groups"
report_power -digits 6

puts "==== instances"
report_power -instances $cells -digits 6

puts "==== activity"
foreach pin [get_pins -of_objects $cells -filter "direction == output"] {
    puts "[get_full_name $pin] [lrange [get_property $pin activity] 0 2]"
}

puts "==== rails"
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        puts "[$net getName] [$net getSigType]"
    }
}

puts "==== end"
