# ==============================================================================
# metal_final.tcl  Metal revision's database, DEF, netlist and reports
# ==============================================================================

set eco_name ulsc_prod_m1
source eco/final.tcl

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
