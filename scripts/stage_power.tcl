# ==============================================================================
# stage_power.tcl  Gate netlist and wire estimate of a stage database
# ==============================================================================

foreach lib $::env(TYPICAL_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_DB)

# ------------------------------------------------------------------------------
# Gate netlist
# ------------------------------------------------------------------------------

# Fill carries no power and is left out of the netlist
write_verilog -remove_cells $::env(FILL_CELLS) $::env(STAGE_NETLIST)

# ------------------------------------------------------------------------------
# Wire estimate
# ------------------------------------------------------------------------------

source $::env(RC_SCRIPT)
foreach {via ohms} $::env(VIA_RESISTANCE) {
    set_layer_rc -via $via -resistance [expr {$ohms / [sta::unit_scale resistance]}]
}
estimate_parasitics -placement -spef_file $::env(STAGE_SPEF)

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

puts "==== rails"
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        puts "[$net getName] [$net getSigType]"
    }
}

puts "==== end"
