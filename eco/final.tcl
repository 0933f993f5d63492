# ==============================================================================
# final.tcl  ECO database, DEF, netlist and reports
# ==============================================================================

source eco/eco_lib.tcl

set ::clock_tree_built 1
read_stage routed {slow fast}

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

# The production revision by default, or the revision that sources this script
set name [expr {[info exists eco_name] ? $eco_name : "ulsc_prod"}]
write_db  $final_dir/$name.odb
write_def $final_dir/$name.def
write_verilog -remove_cells $::env(FILL_CELLS) $final_dir/$name.v

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

extract_corners
measure_report final $::env(ECO_HOLD_MARGIN)

with_output_to_variable drc_log { detailed_route -check_only -output_drc $report_dir/final_drc.rpt -verbose 1 }
if {![regexp {Number of violations = (\d+)} $drc_log -> drc_count]} {
    error "the router's rule check printed no count:\n$drc_log"
}
with_output_to_variable antenna_log { check_antennas -report_file $report_dir/final_antennas.rpt }
if {![regexp {Found (\d+) net violations} $antenna_log -> antenna_nets]} {
    error "the antenna check printed no count:\n$antenna_log"
}

clock_report final
timing_report final [list "router rule violations" $drc_count "" "antenna violations, nets" $antenna_nets ""]
