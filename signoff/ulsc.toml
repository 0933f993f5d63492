# ==============================================================================
# ulsc.toml  Sign-off configuration of the ULSC block
# ==============================================================================

include = "signoff/ulsc.limits.toml"
design  = "design.json"

# ------------------------------------------------------------------------------
# Layout results
# ------------------------------------------------------------------------------

[files]
synth = "build/flow/synth/ulsc.v"
def   = "build/flow/final/ulsc.def"
gds   = "build/flow/final/ulsc.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ulsc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ulsc_shift.sdc"]
