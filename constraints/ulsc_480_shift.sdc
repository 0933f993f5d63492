# ==============================================================================
# ulsc_480_shift.sdc  Scan shift mode constraints, 480-user derivative
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set shift_period 20.0

create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name axil_clk -period $shift_period [get_ports axil_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.06 [all_clocks]

# The two clock ports may arrive 0.10 ns apart, so paths between the clocks carry that skew on top
set_clock_uncertainty -setup 0.35 -from [get_clocks core_clk] -to [get_clocks axil_clk]
set_clock_uncertainty -setup 0.35 -from [get_clocks axil_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold  0.16 -from [get_clocks core_clk] -to [get_clocks axil_clk]
set_clock_uncertainty -hold  0.16 -from [get_clocks axil_clk] -to [get_clocks core_clk]

set_max_transition 0.5 -clock_path [all_clocks]
set_max_transition 0.8 [current_design]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan shift with the clock gates open and the reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Port electrical
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.025 [all_outputs]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Scan chains, core_clk
# ------------------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]

set scan_inputs  [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports scan_out[*]]

set_input_delay  {*}$core_outside -max 8.0 $scan_inputs
set_input_delay  {*}$core_outside -min 0.0 $scan_inputs
set_output_delay {*}$core_outside -max 8.0 $scan_outputs
set_output_delay {*}$core_outside -min 0.0 $scan_outputs

# ------------------------------------------------------------------------------
# Functional ports held by the tester, core_clk
# ------------------------------------------------------------------------------

set core_inputs  [get_ports {s_est_tvalid s_est_tdata[*] s_est_tuser[*] s_est_tlast m_cmd_tready}]
set core_outputs [get_ports {s_est_tready m_cmd_tvalid m_cmd_tdata[*]}]

set_input_delay  {*}$core_outside -max 8.0 $core_inputs
set_input_delay  {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 8.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# ------------------------------------------------------------------------------
# Functional ports held by the tester, axil_clk
# ------------------------------------------------------------------------------

set axil_outside [at_mean_arrival axil_clk]

set axil_inputs  [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
                             s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready
                             s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]

set_input_delay  {*}$axil_outside -max 8.0 $axil_inputs
set_input_delay  {*}$axil_outside -min 0.0 $axil_inputs
set_output_delay {*}$axil_outside -max 8.0 $axil_outputs
set_output_delay {*}$axil_outside -min 0.0 $axil_outputs

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# In test mode the reset ports drive every register's reset directly: bound that tree to half a shift period, no hold check
set_max_delay [expr {$shift_period / 2}] -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay [expr {$shift_period / 2}] -ignore_clock_latency -from [get_ports axil_rst_n]
set_false_path -hold -from [get_ports axil_rst_n]
