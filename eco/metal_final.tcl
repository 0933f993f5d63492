# ==============================================================================
# metal_final.tcl  Metal revision's database, DEF, netlist and reports
# ==============================================================================

source eco/eco_lib.tcl

set ::clock_tree_built 1
read_stage routed {slow fast}

set report_dir $::env(FLOW_DIR)/reports
set final_dir  $::env(FLOW_DIR)/final
file mkdir $final_dir

global_connect
supply_check
check_placement -verbose

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

write_db  $final_dir/ulsc_prod_m1.odb
write_def $final_dir/ulsc_prod_m1.def
write_verilog -remove_cells $::env(FILL_CELLS) $final_dir/ulsc_prod_m1.v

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

# Paths through the spare cells that the change took
report_checks -path_delay max -through [get_pins {spare_*/Y spare_*/X spare_*/Q}] -group_path_count 5 \
    -format full_clock_expanded -digits 3 > $report_dir/final_spare_setup.txt
report_checks -path_delay min -through [get_pins {spare_*/Y spare_*/X spare_*/Q}] -group_path_count 5 \
    -corner fast -digits 3 > $report_dir/final_spare_hold.txt

clock_report final
timing_report final [list "router rule violations" $drc_count "" "antenna violations, nets" $antenna_nets ""]
