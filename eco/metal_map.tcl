# ==============================================================================
# metal_map.tcl  Metal revision's logic mapped onto spare cells
# ==============================================================================

source eco/eco_lib.tcl

set ::clock_tree_built 1
read_stage base {slow fast}
routing_setup
global_route -start_incremental

set block      [ord::get_db_block]
set report_dir $::env(FLOW_DIR)/reports
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------------------

proc inst_named {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] instances match $pattern"
    }
    return [lindex $found 0]
}

proc net_of {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is unconnected"
    }
    return $net
}

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "[$net getName] has no driving cell"
}

proc master_of {inst} {
    [$inst getMaster] getName
}

# First cell ahead of a pin that is not a buffer or delay cell: hold repair strings those in front of registers
proc logic_driver {inst pin} {
    logic_driver_of [net_of $inst $pin]
}

proc logic_driver_of {net} {
    while 1 {
        set driver [driver_inst $net]
        if {![regexp {^sg13g2_(buf|dlygate)} [master_of $driver]]} {
            return $driver
        }
        set net [net_of $driver A]
    }
}

# Loads of a net past buffers and delay cells: repair can put those behind a register
proc logic_loads_of {net} {
    set found {}
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|dlygate)} [master_of $inst]]} {
            lappend found {*}[logic_loads_of [net_of $inst X]]
        } else {
            lappend found $iterm
        }
    }
    return $found
}

proc expect_master {inst pattern what} {
    if {![string match $pattern [master_of $inst]]} {
        error "$what: [$inst getName] is a [master_of $inst], not $pattern"
    }
}

# ------------------------------------------------------------------------------
# Spare groups
# ------------------------------------------------------------------------------

set used_groups {}

proc group_of {inst} {
    regsub {_[a-z_]+[0-9]*$} [$inst getName] {} prefix
    return $prefix
}

# Clock port behind a register, through the tree's buffers
proc clock_root {inst} {
    set net [net_of $inst CLK]
    while {![llength [$net getBTerms]]} {
        set driver [driver_inst $net]
        if {![regexp {^sg13g2_(buf|inv|dlygate)} [master_of $driver]]} {
            error "[$inst getName] is clocked through [$driver getName], a [master_of $driver]"
        }
        set net [net_of $driver A]
    }
    [lindex [$net getBTerms] 0] getName
}

# The unused group on the given clock whose register lies nearest to the middle of the given cells
proc nearest_group {cells clock} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $cells {
        lassign [center $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $cells]}]
    set y [expr {$sum_y / [llength $cells]}]
    set best ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_\w+_\d+_reg$} [$inst getName]]} continue
        set prefix [group_of $inst]
        if {$prefix in $::used_groups || [clock_root $inst] ne $clock} continue
        lassign [center $inst] gx gy
        set distance [expr {abs($gx - $x) + abs($gy - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $prefix $distance]
        }
    }
    if {$best eq ""} {
        error "no unused spare group on $clock"
    }
    lappend ::used_groups [lindex $best 0]
    return [lindex $best 0]
}

proc spare {prefix role} {
    set inst [[ord::get_db_block] findInst ${prefix}_$role]
    if {$inst eq "NULL"} {
        error "no spare ${prefix}_$role"
    }
    return $inst
}

# A spare pin leaves its tie net and joins the given net. The spares' dont_touch, which kept them from repair,
# also bars rewiring, so it is lifted from each cell that the change takes.
set touched [dict create]
set joined {}

proc join_pin {inst pin net} {
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched [$net getName] 1
    lappend ::joined [list [$inst getName] $pin [$net getName]]
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    dict set ::touched $name 1
    return $net
}

# ------------------------------------------------------------------------------
# TPC after a missing path
# ------------------------------------------------------------------------------

# The NOR2 that reads below_target, directly or through buffers, gives not tpc_up; its other input is no_path
set below_target [inst_named {u_loop.below_target$*}]
set tpc_nor ""
set tpc_nor_pin ""
foreach iterm [logic_loads_of [net_of $below_target Q]] {
    if {[string match sg13g2_nor2_* [master_of [$iterm getInst]]]} {
        lappend tpc_nor [$iterm getInst]
        lappend tpc_nor_pin [[$iterm getMTerm] getName]
    }
}
if {[llength $tpc_nor] != 1} {
    error "[llength $tpc_nor] NOR2 gates read below_target"
}
set tpc_low [net_of $tpc_nor Y]
set no_path [net_of $tpc_nor [expr {$tpc_nor_pin eq "A" ? "B" : "A"}]]
set tpc_loads [loads_of $tpc_low]

set restart      [net_of [inst_named {u_loop.restart$*}] Q]
set read_capture [net_of [inst_named {u_loop.read_capture$*}] Q]
set state_bank   [inst_named u_loop.u_state_bank.u_macro]
set state_bit    [net_of $state_bank {A_DOUT[39]}]

set joined_cells [list $tpc_nor $state_bank [driver_inst $restart] [driver_inst $read_capture]]
foreach iterm $tpc_loads {
    lappend joined_cells [$iterm getInst]
}
# The capture register joins the loop's other registers on core_clk
set loop_group [nearest_group $joined_cells core_clk]
puts "metal: TPC change on $loop_group"

# Capture register: the mux holds LAST_NO_PATH of the state read from E3 on
set capture [spare $loop_group reg]
set hold    [spare $loop_group mux]
set captured [net_of $capture Q]
set capture_d [new_net metal_last_no_path_d]
join_pin $hold A0 $captured
join_pin $hold A1 $state_bit
join_pin $hold S  $read_capture
join_pin $hold X  $capture_d
join_pin $capture D $capture_d

# Masked TPC: not tpc_up is kept low when no_path, the captured bit and not RESTART meet
set both      [new_net metal_no_path_again]
set mask      [new_net metal_tpc_mask]
set tpc_high  [new_net metal_tpc_up]
set tpc_low_m [new_net metal_tpc_low]
join_pin [spare $loop_group nand0] A $no_path
join_pin [spare $loop_group nand0] B $captured
join_pin [spare $loop_group nand0] Y $both
join_pin [spare $loop_group nor0]  A $restart
join_pin [spare $loop_group nor0]  B $both
join_pin [spare $loop_group nor0]  Y $mask
join_pin [spare $loop_group nor1]  A $tpc_low
join_pin [spare $loop_group nor1]  B $mask
join_pin [spare $loop_group nor1]  Y $tpc_high
join_pin [spare $loop_group inv0]  A $tpc_high
join_pin [spare $loop_group inv0]  Y $tpc_low_m
foreach iterm $tpc_loads {
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $tpc_low_m
    lappend joined [list [$inst getName] $pin [$tpc_low_m getName]]
}

# ------------------------------------------------------------------------------
# IDENT revision 0x02
# ------------------------------------------------------------------------------

# Bit 9's D is an inverter of its read mux. Bit 8's D is a NAND2 of the read mux and the inverted IDENT read term, or
# a NAND2B whose inverted input takes the term itself. Bit 8 loses the term (a constant one on the NAND2's input, a
# constant zero on the NAND2B's), and bit 9 gets a spare NAND2 of its mux and the inverted term, which a spare
# inverter makes where synthesis left none.
set bit8 [inst_named {u_axil.s_axil_rdata\[8\]$*}]
set bit9 [inst_named {u_axil.s_axil_rdata\[9\]$*}]
set bit8_gate [logic_driver $bit8 D]
set bit9_gate [logic_driver $bit9 D]
expect_master $bit9_gate sg13g2_inv_* "IDENT bit 9"

if {[string match sg13g2_nand2b_* [master_of $bit8_gate]]} {
    set term_pin A_N
    set ident_read [net_of $bit8_gate A_N]
    set ident_term ""
} else {
    expect_master $bit8_gate sg13g2_nand2_* "IDENT bit 8"
    set term_pin ""
    foreach pin {A B} {
        if {[string match sg13g2_inv_* [master_of [logic_driver $bit8_gate $pin]]]} {
            lappend term_pin $pin
        }
    }
    if {[llength $term_pin] != 1} {
        error "IDENT bit 8: [llength $term_pin] NAND2 inputs come from an inverter"
    }
    set ident_term [net_of $bit8_gate $term_pin]
    set ident_read $ident_term
}
set bit9_mux [net_of $bit9_gate A]
set bit9_d   [net_of $bit9_gate Y]

# No register is taken here, so the group's clock only keeps the AXI4-Lite spare registers free for later changes
set ident_group [nearest_group [list $bit8_gate $bit9_gate [driver_inst $ident_read] [driver_inst $bit9_mux] \
    [[lindex [loads_of $bit9_d] 0] getInst]] core_clk]
puts "metal: IDENT change on $ident_group ([master_of $bit8_gate] on bit 8)"

$bit9_gate setDoNotTouch 0
[$bit9_gate findITerm Y] disconnect
dict set touched [$bit9_d getName] 1
if {$ident_term eq ""} {
    set ident_term [new_net metal_ident_term]
    join_pin [spare $ident_group inv0] A $ident_read
    join_pin [spare $ident_group inv0] Y $ident_term
}
join_pin [spare $ident_group nand0] A $bit9_mux
join_pin [spare $ident_group nand0] B $ident_term
join_pin [spare $ident_group nand0] Y $bit9_d

if {$term_pin eq "A_N"} {
    # The group's tie-low output with the fewest loads left
    set constant ""
    foreach role {tie_lo0 tie_lo1 tie_lo2} {
        set net [net_of [spare $ident_group $role] L_LO]
        if {$constant eq "" || [llength [loads_of $net]] < [llength [loads_of $constant]]} {
            set constant $net
        }
    }
} else {
    set constant [net_of [spare $ident_group tie_hi] L_HI]
}
join_pin $bit8_gate $term_pin $constant

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------

# Reach is the distance in x plus y from the joined pin to the farthest other pin of its net
proc pin_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        return [center [$iterm getInst]]
    }
    list [to_microns $x] [to_microns $y]
}

set out [open $report_dir/metal_map.txt w]
puts $out [format "%-30s %-6s %-28s %10s" "Cell" "Pin" "Net" "Reach um"]
foreach item $joined {
    lassign $item inst_name pin net_name
    lassign [pin_place [[$block findInst $inst_name] findITerm $pin]] x y
    set reach 0.0
    foreach iterm [[$block findNet $net_name] getITerms] {
        lassign [pin_place $iterm] px py
        set reach [expr {max($reach, abs($px - $x) + abs($py - $y))}]
    }
    puts $out [format "%-30s %-6s %-28s %10.1f" $inst_name $pin $net_name $reach]
}
puts $out "nets touched: [dict size $touched]"
close $out
puts [exec cat $report_dir/metal_map.txt]

set touched_file [open $::env(FLOW_DIR)/touched_nets.txt w]
puts $touched_file [join [lsort [dict keys $touched]] \n]
close $touched_file

# ------------------------------------------------------------------------------
# Global routes of the changed nets
# ------------------------------------------------------------------------------

dict for {name flag} $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

write_db $::env(FLOW_DIR)/mapped.odb
