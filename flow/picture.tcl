# ==============================================================================
# picture.tcl  Picture of the routed block
# ==============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# Without a window the layer controls stay at their defaults: every layer is drawn
save_image -resolution 1.0 $::env(PICTURE)
