# ==============================================================================
# ulsc_480.limits.toml  Specification limits of the 480-user derivative
# ==============================================================================
#
# The 480-user derivative is the production function of the ULSC for twelve carrier-sectors, with every bank 512
# entries deep, at 133 MHz on an outline of its own. It is a new layout after the reliability review, so the
# production rules hold from its first run: 60 ps hold uncertainty and 0.8 ns transition on core nets. Its outline,
# 1.4:1 at 52% starting utilization, was fixed at its RTL freeze and stands below as the die goal.

kind  = "block"
kit   = "ihp-sg13g2"
cells = 72000                  # ceiling: twice the planned 36,000 instances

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
figure = "macro_area_um2"                 # ten 512x64 and one 512x32 SRAM, 1,580,744 um2
min    = 1580000

# 52% of (1,580,744 um2 of macros + 563,400 um2 of cells placed at RTL freeze) over the core at 1.4:1 gives 454 rows
# of 3.78 um and 5,005 sites of 0.48 um, a core of 2,402.40 x 1,716.12 um, and with 10.08 um east and west and
# 11.34 um north and south a die of 2,422.56 x 1,738.80 um = 4,212,347 um2
[[goal]]
figure = "die_area_um2"
min    = 4204000
max    = 4221000
