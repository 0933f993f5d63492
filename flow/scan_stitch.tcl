# ==============================================================================
# scan_stitch.tcl  Scan chains stitched by location
# ==============================================================================

source flow/lib.tcl

read_stage spares

set block [ord::get_db_block]

set chain_count [expr {int($::env(SCAN_CHAINS))}]
set band_height 40.0

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Clock port behind a register, through clock gates and buffers
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set cell [$driver getInst]
        switch -glob [[$cell getMaster] getName] {
            sg13g2_slgcp_*  { set net [[$cell findITerm CLK] getNet] }
            sg13g2_buf_*    { set net [[$cell findITerm A] getNet] }
            default         { break }
        }
    }
    error "no clock port found behind [$inst getName]"
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# ------------------------------------------------------------------------------
# Registers by clock
# ------------------------------------------------------------------------------

set by_clock [dict create axil_clk {} core_clk {}]
set second_stage [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {[string match *stage_second* $name]} {
        dict set second_stage [string map {stage_second stage_first} $name] $inst
        continue
    }
    dict lappend by_clock [clock_port $inst] $inst
}
if {[dict size $by_clock] != 2} {
    error "registers on clocks [dict keys $by_clock]"
}

# AXI4-Lite registers first, so that exactly one chain passes to core_clk
set order {}
foreach clock {axil_clk core_clk} {
    foreach inst [serpentine [dict get $by_clock $clock] $band_height] {
        lappend order $inst
        # A synchronizer's first stage feeds only its second stage
        set name [$inst getName]
        if {[dict exists $second_stage $name]} {
            lappend order [dict get $second_stage $name]
            dict unset second_stage $name
        }
    }
}
if {[dict size $second_stage]} {
    error "second stages without a first stage: [dict keys $second_stage]"
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

set total  [llength $order]
set chains {}
set start  0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set end [expr {($chain + 1) * $total / $chain_count - 1}]
    if {[string match *stage_first* [[lindex $order $end] getName]]} {
        incr end
    }
    lappend chains [lrange $order $start $end]
    set start [expr {$end + 1}]
}

set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $net
    }

    set previous ""
    foreach inst $members {
        set clock [clock_port $inst]
        if {$previous ne "" && [clock_port $previous] eq "axil_clk" && $clock eq "core_clk"} {
            # Lockup latch: holds the axil_clk data through the high phase of the shared shift clock
            set location [center $previous]
            set latch [new_cell sg13g2_dllrq_1 "scan_lockup_$lockups" $location]
            set tie   [new_cell sg13g2_tiehi   "scan_lockup_tie_$lockups" $location]
            set tie_net [odb::dbNet_create $block "scan_lockup_reset_$lockups"]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm D] connect $net
            set net [output_net $latch Q]
            incr lockups
        }
        [$inst findITerm SCD] connect $net
        set net [output_net $inst Q]
        set previous $inst
    }

    # The tie cell that held the port low in the RTL goes
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    $scan_out disconnect
    if {$old_net ne "NULL"} {
        set tie [driver_of $old_net]
        if {$tie ne "" && [llength [$old_net getITerms]] == 1} {
            odb::dbInst_destroy [$tie getInst]
        }
        if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
            odb::dbNet_destroy $old_net
        }
    }
    $scan_out connect $net
    puts "scan_stitch: chain $chain has [llength $members] registers"
}
puts "scan_stitch: $total registers, $lockups lockup latches"

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------

set enable_net [$block findNet scan_en]
set loads [loads_of $enable_net]
set buffers 0
while {[llength $loads] > 8} {
    set next_level {}
    foreach group [groups_by_location $loads 8 $band_height] {
        set buffer [new_cell sg13g2_buf_4 "scan_enable_buffer_$buffers" [centroid $group]]
        set net [odb::dbNet_create $block "scan_enable_$buffers"]
        [$buffer findITerm X] connect $net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
        }
        lappend next_level [$buffer findITerm A]
        incr buffers
    }
    set loads $next_level
}
foreach iterm $loads {
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect $enable_net
    }
}
puts "scan_stitch: scan_en tree of $buffers buffers"

write_stage stitched
