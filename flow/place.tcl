# ==============================================================================
# place.tcl  Global and detailed placement
# ==============================================================================

source flow/lib.tcl

set density $::env(PLACE_DENSITY)
set seed    $::env(PLACE_SEED)

# ------------------------------------------------------------------------------
# First placement, for the scan order
# ------------------------------------------------------------------------------

if {$::env(PLACE_STEP) eq "global"} {
    read_stage pdn
    global_placement -density $density -random_seed $seed
    write_stage global
    exit
}

# ------------------------------------------------------------------------------
# Timing-driven placement of the stitched netlist
# ------------------------------------------------------------------------------

read_stage stitched

global_placement -incremental -timing_driven -density $density -random_seed $seed
write_stage placed_global

# ------------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports
repair_design

# Timing is repaired on legal sites: the placer leaves some cells over the banks, and legalizing them later
# moved them up to 150 um, past the repair
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

proc buffer_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

set report_dir $::env(FLOW_DIR)/reports
file mkdir $report_dir
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -fields {fanout cap} -digits 3 > $report_dir/unrepaired_paths.txt
report_checks -path_delay max -group_path_count 10 -format end > $report_dir/unrepaired_ends.txt
report_worst_slack -max
report_tns

set buffers_before [buffer_count]
repair_timing -setup
set buffers_after [buffer_count]
puts "repair_timing: buffers $buffers_before before, $buffers_after after"
report_worst_slack -max
report_tns

# ------------------------------------------------------------------------------
# Legal sites
# ------------------------------------------------------------------------------

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max

global_connect
supply_check

write_stage placed
write_verilog $::env(FLOW_DIR)/placed.v
