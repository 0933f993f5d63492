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
report_worst_slack -max
report_tns

repair_timing -setup
report_worst_slack -max
report_tns

# ------------------------------------------------------------------------------
# Legal sites
# ------------------------------------------------------------------------------

detailed_placement
check_placement -verbose

global_connect
supply_check

write_stage placed
write_verilog $::env(FLOW_DIR)/placed.v
