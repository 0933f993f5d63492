# ==============================================================================
# ulsc_480_bind.sby  Proof of the two-cycle bank read checks
# ==============================================================================

# The bind file's assertions on the whole derivative, with the SRAM macros and
# the clock-gate cells cut, so that read data and gated clocks are free. Every
# clock is a free input as well, which covers any relation between the clocks.

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_liberty -lib cells.lib
read_liberty -lib wide.lib
read_liberty -lib narrow.lib
read_slang --top ulsc rtl/ulsc_sram_512x64.sv rtl/ulsc_sram_512x32.sv rtl/ulsc_clock_gate.sv rtl/ulsc_reset_sync.sv rtl/ulsc_est_rx.sv rtl/ulsc_combiner.sv rtl/ulsc_profile_slice.sv rtl/ulsc_profile.sv rtl/ulsc_peak.sv rtl/ulsc_first_path.sv rtl/ulsc_loop.sv rtl/ulsc_cmd_tx.sv rtl/ulsc_oam.sv rtl/ulsc_axil.sv rtl/ulsc.sv tb/ulsc_480_bind.sv
hierarchy -top ulsc
cutpoint -blackbox
prep -top ulsc

[files]
cells.lib
wide.lib
narrow.lib
rtl
tb
