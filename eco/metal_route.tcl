# ==============================================================================
# metal_route.tcl  Detailed routing of the metal revision's nets
# ==============================================================================

source eco/eco_lib.tcl

set ::clock_tree_built 1
read_stage mapped {slow fast}
routing_setup

set report_dir $::env(FLOW_DIR)/reports

# Cells stay where they are: no placement command runs, and fill stays in
detailed_route -output_drc $report_dir/metal_drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

with_output_to_variable log { check_antennas -report_file $report_dir/metal_antennas.rpt }
if {![regexp {Found (\d+) net violations} $log -> antenna_nets]} {
    error "the antenna check printed no count:\n$log"
}
puts "metal_route: $antenna_nets antenna nets"

write_stage routed
