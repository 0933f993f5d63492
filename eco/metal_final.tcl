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

# Worst paths through each spare cell that the change took: those with a data input off their group's ties, the scan
# and clock pins of the registers aside
set report [open $report_dir/final_spares.txt w]
puts $report [format "%-24s %-18s %10s %10s" "Spare" "Master" "Setup ns" "Hold ns"]
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp {^(spare_\w+_\d+)_\w+$} $name -> prefix]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $pin ni {CLK SCD SCE} && $net ne "NULL" &&
                ![string match ${prefix}_* [$net getName]]} {
            set used 1
        }
    }
    if {!$used} continue
    set output [lindex [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
    set pin [get_pins $name/[[$output getMTerm] getName]]
    set setup [get_property [lindex [find_timing_paths -through $pin -path_delay max -corner slow] 0] slack]
    set hold  [get_property [lindex [find_timing_paths -through $pin -path_delay min -corner fast] 0] slack]
    puts $report [format "%-24s %-18s %10.3f %10.3f" $name [[$inst getMaster] getName] $setup $hold]
}
close $report
puts [exec cat $report_dir/final_spares.txt]

clock_report final
timing_report final [list "router rule violations" $drc_count "" "antenna violations, nets" $antenna_nets ""]
