# ==============================================================================
# ulsc_lp.limits.toml  Specification limits of the low-power revision
# ==============================================================================
#
# The low-power revision is the production function of the ULSC at 133 MHz on the base's die and pins, for a chip
# whose power budget no longer holds the production revision's 21.4 mW. It is a new layout after the reliability
# review, so the production rules hold from its first run: 60 ps hold uncertainty and 0.8 ns transition on core nets.
# Its power on the sustained workload is at most 16.0 mW, a quarter below the production revision's.

kind  = "block"
kit   = "ihp-sg13g2"
cells = 64000                  # ceiling: twice the planned 32,000 instances

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# ------------------------------------------------------------------------------
# Bars
# ------------------------------------------------------------------------------

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[timing]
max_slew_ns = 0.8              # core nets, production rule; clock nets 0.5 ns in the SDC

[[timing.clock]]
name      = "core_clk"
modes     = ["func"]
period_ns = 7.518              # 133 MHz

[[timing.clock]]
name      = "axil_clk"
modes     = ["func"]
period_ns = 15.036             # 66.5 MHz, two core periods, divided from the core clock's source

[[timing.clock]]
name      = "*"
modes     = ["shift"]
period_ns = 20.0               # scan shift, 50 MHz

# Catch-all last, so that a later named entry can only tighten it
[[timing.clock]]
name           = "*"
uncertainty_ns = [0.06, 0.25]  # hold (production rule), setup

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "s_est_*"
modes     = ["func"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = "m_cmd_*"
modes     = ["func"]
input_ns  = [0.0, 3.75]
output_ns = [0.0, 3.75]

[[timing.port]]
name      = "s_axil_*"
modes     = ["func"]
input_ns  = [0.0, 6.8]
output_ns = [0.0, 6.8]

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 25

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_beats_per_cycle"          # FIGURE beats_per_cycle, workload run
min    = 1.0

[[goal]]
figure = "bench_command_latency_cycles"   # FIGURE command_latency_cycles, workload run
max    = 18

[[goal]]
figure = "macro_area_um2"                 # ten 256x64 and one 256x32 SRAM
min    = 981000

# The base's die: the low-power revision keeps its outline and pins, so that it takes the same slot in the chip
[[goal]]
figure = "die_area_um2"
min    = 2975000
max    = 2985000

# Sign-off's power on the workload run at the typical corner; the production revision drew 21.43 mW
[[goal]]
figure = "power_mw"
max    = 16.0

# The power goal is taken on the workload run, in the functional mode, at the typical corner
[power]
mode     = "func"
corner   = "typ_1p20V_25C"
workload = "test=workload"
