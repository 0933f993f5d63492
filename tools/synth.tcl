# ==============================================================================
# synth.tcl  Synthesis of ulsc by gatesyn
# ==============================================================================

set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef -library [concat $::env(CELL_LEF) $::env(MACRO_LEFS)]

set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# ------------------------------------------------------------------------------
# Register rules
# ------------------------------------------------------------------------------

# Registers stay one for one with the RTL, so that the logic check pairs them by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# A search span from make overrides the RTL default
set parameters {}
if {[info exists ::env(SEARCH_SPAN)] && $::env(SEARCH_SPAN) ne ""} {
    lappend parameters -parameter SEARCH_SPAN=$::env(SEARCH_SPAN)
}

read_rtl -top ulsc {*}$parameters $sources
link_design ulsc

# Clock gates whose enable is constant would go without this
set_dont_touch [get_cells -hierarchical *u_cell]

# The base's constraints, or a revision's own where make names them in SYNTH_SDC
set synth_sdc constraints/ulsc_func.sdc
if {[info exists ::env(SYNTH_SDC)] && $::env(SYNTH_SDC) ne ""} {
    set synth_sdc $::env(SYNTH_SDC)
}
read_sdc -read_dir /opt/signoff $synth_sdc

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

synthesize -stages $out_dir/stages
report_results
report_checks -path_delay max -group_path_count 10 -format end

write_netlist -noattr $out_dir/ulsc.v
write_cell_counts -netlist $out_dir/ulsc.v -top ulsc $out_dir/cells.txt
