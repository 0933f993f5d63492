# ==============================================================================
# ulsc_480.toml  Sign-off configuration of the 480-user derivative
# ==============================================================================

include = "signoff/ulsc_480.limits.toml"
# The frozen RTL with the derivative's patch, its 512-deep wrappers and its bind file, as make ulsc_480-sources
# writes them
design  = "eco/ulsc_480/design.json"

# axil_clk is divided from core_clk's source with rising edges aligned, so their paths are timed as synchronous
related_clocks = [["core_clk", "axil_clk"]]

# ------------------------------------------------------------------------------
# Layout results
# ------------------------------------------------------------------------------

# The patched RTL laid out on the derivative's own outline
[files]
synth = "build/ulsc_480/synth/ulsc.v"
def   = "build/ulsc_480/final/ulsc_480.def"
gds   = "build/ulsc_480/final/ulsc_480.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The platform's copy of the 512x64 Liberty limits A_DOUT to 0.064 fF, which no cell meets, and it has no 512x32
# views: take the kit's memory views of both. Simulation takes a model of each macro whose read data are wrong until
# the edge after the read, so that a read register loading one edge early fails the bench.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["eco/ulsc_480/sram_two_cycle.v"]
[macro.lib]
slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"
fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["eco/ulsc_480/sram_two_cycle.v"]
[macro.lib]
slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib"
fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ulsc_480_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ulsc_480_shift.sdc"]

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
what   = "constant_output"
names  = ["m_cmd_tdata[17]", "m_cmd_tdata[18]", "m_cmd_tdata[19]", "m_cmd_tdata[20]", "m_cmd_tdata[21]",
          "m_cmd_tdata[22]", "m_cmd_tdata[23]"]
reason = "bits 23 to 17 of the command word are zero by its definition (interface specification, section 8.2)"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from axil_clk to core_clk registers"

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

[decks]
density = true
