# ==============================================================================
# port_timing.tcl  Port group timing and clock arrivals, one corner
# ==============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
read_def $::env(TIMING_DEF)

# The parasitics go in ahead of the constraints, because the port budgets take their reference register from
# arrivals on the extracted wires. Case analysis holds scan_en and test_mode at 0, as at sign-off.
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

set corner $::env(TIMING_CORNER)
set folder $::env(TIMING_OUT)
file mkdir $folder

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

proc ns {value} {
    format %.3f $value
}

# The early and late arrival of a clock pin, and the midway between them, as the budgets' reference is measured
proc clock_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || $early eq "INF" || $late eq "INF"} {
        error "[get_full_name $pin] has no clock arrival"
    }
    list $early $late [expr {($early + $late) / 2}]
}

proc worst_path {label delay args} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
    if {![llength $ends]} {
        error "$label: no $delay path"
    }
    lindex $ends 0
}

proc path_line {kind group end} {
    format "%s %s %s %s %s %s" $kind $group [ns [get_property $end slack]] [ns [get_property $end arrival]] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

# Register clock pins by instance, to find the clock pin behind a path's start
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}

# ------------------------------------------------------------------------------
# Reference and design slack
# ------------------------------------------------------------------------------

file delete $folder/ports_$corner.rpt
set out [open $folder/port_timing_$corner.txt w]
puts $out "corner $corner"
foreach name {TIMING_DEF TIMING_SDC TIMING_SPEF} {
    puts $out "file [string tolower [string range $name 7 end]] $::env($name)"
}

foreach clock {core_clk axil_clk} {
    set reference [lindex [at_mean_arrival $clock] end]
    lassign [clock_arrival $reference] early late middle
    puts $out "reference $clock [ns [mean_clock_arrival $clock]] [ns $middle] [get_full_name $reference]"
}

foreach delay {max min} kind {setup hold} {
    puts $out [path_line $kind design [worst_path design $delay]]
}

# ------------------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------------------

set groups {
    est_inputs   input  s_est_*
    est_ready    output s_est_*
    cmd_outputs  output m_cmd_*
    cmd_ready    input  m_cmd_*
    axil_inputs  input  s_axil_*
    axil_outputs output s_axil_*
}

foreach {group direction pattern} $groups {
    set ports [get_ports -filter "direction == $direction" $pattern]
    if {![llength $ports]} {
        error "no $direction port matches $pattern"
    }
    set side [expr {$direction eq "input" ? "-from" : "-to"}]

    # Budget as the timer reads it from the worst path: external delay, uncertainty and capture edge
    foreach delay {max min} kind {setup hold} {
        puts $out [path_line $kind $group [worst_path $group $delay $side $ports]]
        with_output_to_variable text {
            report_checks -path_delay $delay $side $ports -group_path_count 1 -endpoint_path_count 1 -sort_by_slack \
                -digits 3
        }
        set file [open $folder/ports_$corner.rpt a]
        puts $file "group $group $delay\n$text"
        close $file
        set path [lindex [regexp -all -inline {Startpoint:.*?slack \([A-Z]+\)} $text] 0]
        set external [regexp -inline {(-?\d+\.\d+)\s+-?\d+\.\d+\s+(?:[\^v]\s+)?(?:input|output) external delay} $path]
        set margin [regexp -inline {(-?\d+\.\d+)\s+-?\d+\.\d+\s+clock uncertainty} $path]
        set edges [regexp -all -inline {(-?\d+\.\d+)\s+-?\d+\.\d+\s+clock \S+ \(rise edge\)} $path]
        if {![llength $external] || ![llength $margin] || [llength $edges] != 4} {
            error "$group: no external delay, uncertainty or capture edge in the worst $delay path"
        }
        puts $out "budget $kind $group [lindex $edges 3] [lindex $external 1] [lindex $margin 1]"
    }

    # Registers at the ports: the capturing ones behind inputs, the launching ones behind outputs
    set ends [find_timing_paths -path_delay max $side $ports -group_path_count 1000000 -endpoint_path_count 1000000 \
        -unique_paths_to_endpoint]
    set registers [dict create]
    foreach end $ends {
        if {$direction eq "input"} {
            set pin [get_property $end endpoint_clock_pin]
        } else {
            set cell [get_full_name [get_cells -of_objects [get_property $end startpoint]]]
            if {![dict exists $clock_pins $cell]} {
                error "$group: path starts at [get_full_name [get_property $end startpoint]], no register"
            }
            set pin [dict get $clock_pins $cell]
        }
        dict set registers [get_full_name $pin] $pin
    }
    set arrivals [lmap pin [dict values $registers] { lindex [clock_arrival $pin] 2 }]
    puts $out [format "clock %s %d %s %s" $group [dict size $registers] [ns [tcl::mathfunc::min {*}$arrivals]] \
        [ns [tcl::mathfunc::max {*}$arrivals]]]
}
close $out

# ------------------------------------------------------------------------------
# Worst paths of each logic group
# ------------------------------------------------------------------------------

set profile_banks [get_cells {u_profile.g_slice*u_bank.u_macro}]
set logic_groups [list \
    profile_read    [list -from $profile_banks] \
    profile_write   [list -to $profile_banks] \
    peak_first_path [list -to [get_cells {u_peak.* u_first_path.*}]] \
    loop            [list -to [get_cells {u_loop.*}]] \
    est_inputs      [list -from [get_ports -filter "direction == input" s_est_*]] \
    cmd_outputs     [list -to [get_ports -filter "direction == output" m_cmd_*]] \
    axil            [list -to [concat [get_cells {u_axil.*}] [get_ports -filter "direction == output" s_axil_*]]] \
    oam             [list -to [get_cells {u_oam.*}]]]

set paths $folder/paths_$corner.txt
file delete $paths
foreach {group selection} $logic_groups {
    foreach delay {max min} {
        set end [worst_path $group $delay {*}$selection]
        with_output_to_variable text {
            report_checks -path_delay $delay {*}$selection -group_path_count 1 -endpoint_path_count 1 \
                -fields {fanout capacitance slew} -digits 3
        }
        set file [open $paths a]
        puts $file "group $group $delay [ns [get_property $end slack]]"
        puts $file $text
        close $file
    }
}

puts "port_timing: $corner written to $folder"
