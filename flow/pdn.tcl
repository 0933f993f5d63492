# ==============================================================================
# pdn.tcl  Power grid of the core and the SRAM straps
# ==============================================================================

source flow/lib.tcl

read_stage pins

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}        -power
add_global_connection -net VSS -pin_pattern {^VSS$}        -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}       -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}  -power
add_global_connection -net VSS -pin_pattern {^VSS!$}       -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# Block pins on TopMetal1 alone, since TopMetal2 belongs to the chip
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1

# Metal5 stays off the logic: stripes there would block the rails' via stacks and the channels' routes
add_pdn_stripe  -grid core_grid -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core_grid -layer TopMetal1 -width 2.2  -pitch 75.6 -offset 13.6 -spacing 4.0

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------------------
# SRAM straps
# ------------------------------------------------------------------------------

# Metal5 straps cross the upright Metal4 supply pins of every bank
define_pdn_grid -name sram_grid -macro -voltage_domains CORE \
    -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} \
    -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO)]

add_pdn_stripe  -grid sram_grid -layer Metal5 -width 2.2 -pitch 12.6 -offset 3.0 -spacing 4.0

add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

supply_check

write_stage pdn
