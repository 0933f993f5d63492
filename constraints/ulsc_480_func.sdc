# ==============================================================================
# ulsc_480_func.sdc  Functional mode constraints, 480-user derivative
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set core_period 7.518
set axil_period [expr {2 * $core_period}]

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name axil_clk -period $axil_period [get_ports axil_clk]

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

# The layout flow sets scan_controls_free to time shift paths in this mode, for hold repair
if {![info exists ::scan_controls_free] || !$::scan_controls_free} {
    # Scan shift and test bypass held off in functional mode
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# ------------------------------------------------------------------------------
# Port electrical
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.025 [all_outputs]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Estimate stream, core_clk
# ------------------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]

set est_inputs  [get_ports {s_est_tvalid s_est_tdata[*] s_est_tuser[*] s_est_tlast}]
set est_outputs [get_ports s_est_tready]

set_input_delay  {*}$core_outside -max 3.0 $est_inputs
set_input_delay  {*}$core_outside -min 0.0 $est_inputs
set_output_delay {*}$core_outside -max 3.0 $est_outputs
set_output_delay {*}$core_outside -min 0.0 $est_outputs

# ------------------------------------------------------------------------------
# Bank reads, core_clk
# ------------------------------------------------------------------------------

set bank_clocks [get_pins {*u_macro/A_CLK}]

# Every read of a 512-deep bank is a two-cycle path, because its data settle about 6.8 ns after the bank's clock at
# the slow corner. No access reaches a bank at the edge after its read, and each read register loads only at the
# second edge, which the bind file asserts at every read. Every path from a bank's clock pin ends at such a register.
set_multicycle_path -setup 2 -from $bank_clocks
# The hold check stays at the launch edge, as for a one-cycle read
set_multicycle_path -hold 1 -from $bank_clocks

# ------------------------------------------------------------------------------
# Command stream, core_clk
# ------------------------------------------------------------------------------

set cmd_inputs  [get_ports m_cmd_tready]
set cmd_outputs [get_ports {m_cmd_tvalid m_cmd_tdata[*]}]

set_input_delay  {*}$core_outside -max 3.75 $cmd_inputs
set_input_delay  {*}$core_outside -min 0.0  $cmd_inputs
set_output_delay {*}$core_outside -max 3.75 $cmd_outputs
set_output_delay {*}$core_outside -min 0.0  $cmd_outputs

# ------------------------------------------------------------------------------
# AXI4-Lite, axil_clk
# ------------------------------------------------------------------------------

set axil_outside [at_mean_arrival axil_clk]

set axil_inputs  [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
                             s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready
                             s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]

set_input_delay  {*}$axil_outside -max 6.8 $axil_inputs
set_input_delay  {*}$axil_outside -min 0.0 $axil_inputs
set_output_delay {*}$axil_outside -max 6.8 $axil_outputs
set_output_delay {*}$axil_outside -min 0.0 $axil_outputs

# ------------------------------------------------------------------------------
# Test ports, core_clk
# ------------------------------------------------------------------------------

set test_inputs  [get_ports {scan_en test_mode scan_in[*]}]
set test_outputs [get_ports scan_out[*]]

set_input_delay  {*}$core_outside -max 2.5 $test_inputs
set_input_delay  {*}$core_outside -min 0.0 $test_inputs
set_output_delay {*}$core_outside -max 2.5 $test_outputs
set_output_delay {*}$core_outside -min 0.0 $test_outputs

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# Asynchronous reset ports reach only the first synchronizer stage: bound the wire to a period, no hold check
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay $axil_period -ignore_clock_latency -from [get_ports axil_rst_n]
set_false_path -hold -from [get_ports axil_rst_n]
