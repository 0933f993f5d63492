# ==============================================================================
# final.tcl  Extracted timing and the hand-off database, DEF and netlist
# ==============================================================================

source flow/lib.tcl

set ::clock_tree_built 1
# The routed stage, or the stage of a later routing ECO where the settings name one
set routed_stage [expr {[info exists ::env(FINAL_STAGE)] ? $::env(FINAL_STAGE) : "routed"}]
read_stage $routed_stage {slow fast}

set block      [ord::get_db_block]
set report_dir $::env(FLOW_DIR)/reports
set final_dir  $::env(FLOW_DIR)/final
file mkdir $final_dir

global_connect
supply_check
check_placement -verbose

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The database and DEF are written ahead of extraction, which drops the router's patches
write_db  $final_dir/ulsc.odb
write_def $final_dir/ulsc.def
write_verilog -remove_cells $::env(FILL_CELLS) $final_dir/ulsc.v

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

extract_corners

# The router's own rule check and the antenna check run afresh on the saved wires
with_output_to_variable drc_log { detailed_route -check_only -output_drc $report_dir/final_drc.rpt -verbose 1 }
if {![regexp {Number of violations = (\d+)} $drc_log -> drc_count]} {
    error "the router's rule check printed no count:\n$drc_log"
}
with_output_to_variable antenna_log { check_antennas -report_file $report_dir/final_antennas.rpt }
if {![regexp {Found (\d+) net violations} $antenna_log -> antenna_nets]} {
    error "the antenna check printed no count:\n$antenna_log"
}

set wire 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [expr {$wire + [odb::dbWire_getLength [$net getWire]]}]
}

clock_report final
timing_report final [list "router rule violations" $drc_count "" "antenna violations, nets" $antenna_nets "" \
                          "signal wire" [format %.0f [to_microns $wire]] um]
