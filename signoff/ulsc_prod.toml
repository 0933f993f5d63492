# ==============================================================================
# ulsc_prod.toml  Sign-off configuration of the production revision
# ==============================================================================

include = "signoff/ulsc.limits.toml"
design  = "design.json"

# axil_clk is divided from core_clk's source with rising edges aligned, so their paths are timed as synchronous
related_clocks = [["core_clk", "axil_clk"]]

# ------------------------------------------------------------------------------
# Layout results
# ------------------------------------------------------------------------------

[files]
synth = "build/flow/synth/ulsc.v"
def   = "build/prod/final/ulsc_prod.def"
gds   = "build/prod/final/ulsc_prod.gds"

# ------------------------------------------------------------------------------
# Production limits
# ------------------------------------------------------------------------------

# The 0.8 ns transition limit on core nets stands in the production SDCs, which the electrical checks read.
# Hold uncertainty of 60 ps on each clock, so these entries tighten the catch-all of the limits
[[timing.clock]]
name           = "core_clk"
uncertainty_ns = [0.06, 0.25]

[[timing.clock]]
name           = "axil_clk"
uncertainty_ns = [0.06, 0.25]

# ------------------------------------------------------------------------------
# Frozen base
# ------------------------------------------------------------------------------

[frozen]
start  = "build/flow/final/ulsc.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
reason = "the production revision is an ECO on the routed base: clock tree, macros, pins and flops stay as signed off, and only sizes and buffers may change"

# Added, resized and moved cells, at most 4% of the base's 38,897 instances (38,886 cells, the 986 spare cells among
# them, and 11 SRAMs). The 98,920 fill cells are left out: they carry no function, and the ECO removes them and fills
# again around every change.
[[goal]]
figure = "eco_changed_cells"
value  = "cells_added + cells_resized + cells_moved"
max    = 1555

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The platform's copy of this Liberty limits A_DOUT to 0.064 fF, which no cell meets: take the kit's memory views
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
[macro.lib]
slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib"
fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ulsc_prod_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ulsc_prod_shift.sdc"]

# ------------------------------------------------------------------------------
# Test ports
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]

# ------------------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------------------


[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "axil_rst_n"]
modes  = ["func"]
reason = "asynchronous reset ports, each into a two-flop synchronizer of its own domain"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "axil_rst_n"]
modes  = ["shift"]
reason = "test mode drives the domain resets straight from the ports for scan"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from axil_clk to core_clk registers"
