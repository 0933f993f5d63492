# ==============================================================================
# pins.tcl  Ports at the base's pin positions
# ==============================================================================

source flow/lib.tcl

read_stage scan_swap

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# ------------------------------------------------------------------------------
# Base pins
# ------------------------------------------------------------------------------

# The base's pin stage places the ports by the base netlist's connections, so the speed grade takes each pin shape
# from the base's pin DEF instead of placing its own
set in [open $::env(BASE_PIN_DEF)]
set text [read $in]
close $in
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
    error "$::env(BASE_PIN_DEF) has no PINS section"
}

set base_pins [dict create]
foreach statement [split $section ";"] {
    set statement [string trim $statement]
    if {$statement eq ""} continue
    if {![regexp {^- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)$} \
              $statement -> name layer x1 y1 x2 y2 status x y orientation]} {
        error "pin statement not read: $statement"
    }
    if {$orientation ne "N"} {
        error "pin $name has orientation $orientation"
    }
    dict set base_pins $name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] $status]
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set placed 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $base_pins $name]} {
        error "port $name has no pin in $::env(BASE_PIN_DEF)"
    }
    lassign [dict get $base_pins $name] layer_name x1 y1 x2 y2 status
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
    # The database calls a DEF pin's FIXED status FIRM
    $bpin setPlacementStatus [string map {FIXED FIRM} $status]
    incr placed
}
if {$placed != [dict size $base_pins]} {
    error "$placed ports, [dict size $base_pins] pins in $::env(BASE_PIN_DEF)"
}
puts "pins: $placed ports at the base's positions"

write_stage pins
