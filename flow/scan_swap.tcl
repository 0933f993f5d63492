# ==============================================================================
# scan_swap.tcl  Flip-flops replaced by their scan twins
# ==============================================================================

source flow/lib.tcl

read_stage floorplan

set block [ord::get_db_block]
set db    [ord::get_db]

set twins {
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "the net scan_en is missing"
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# The scan twin has the flop's pins plus SCD and SCE, so the cell is made anew and takes over the name
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $twins $master_name]} continue

    set twin [$db findMaster [dict get $twins $master_name]]
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $twin "${name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
}

set left 0
foreach inst [$block getInsts] {
    if {[dict exists $twins [[$inst getMaster] getName]]} {
        incr left
    }
}
if {$left} {
    error "$left flip-flops have no scan twin"
}
puts "scan_swap: $swapped flip-flops replaced"

write_stage scan_swap
