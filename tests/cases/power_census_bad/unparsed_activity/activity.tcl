set "::so::activity(axil_clk)" {1.33012e+08 0.499979}
set "::so::activity(core_clk)" {2.66028e+08 0.499993}
set "::so::activity(d_in)" {1.0e+07 0.5}
set "::so::activity(en)" {5.0e+06 0.1}
set "::so::activity(clkbuf_0_core_clk.A)" {2.66028e+08 0.499993}
set "::so::activity(clkbuf_0_core_clk.X)" {2.66028e+08 0.499993}
set "::so::activity(u_loop.u_gate.u_cell.CLK)" {2.66028e+08 0.499993}
set "::so::activity(u_loop.u_gate.u_cell.GATE)" {5.0e+06 0.1}
set "::so::activity(u_loop.u_gate.u_cell.GCLK)" {2.66028e+07 0.05}
set "::so::activity(_1_.X)" {1.0e+06
set "::so::activity(u_loop.held\[0\]\$_DFFE_PP_.CLK)" {2.66028e+08 0.499993}
set "::so::activity(u_loop.held\[0\]\$_DFFE_PP_.D)" {1.0e+06 0.5}
set "::so::activity(u_loop.held\[0\]\$_DFFE_PP_.Q)" {1.0e+06 0.5}
set "::so::activity(u_loop.data\[0\]\$_DFF_P_.CLK)" {2.66028e+07 0.05}
set "::so::activity(u_loop.data\[0\]\$_DFF_P_.D)" {1.0e+07 0.5}
set "::so::activity(u_loop.data\[0\]\$_DFF_P_.Q)" {5.0e+06 0.5}
set "::so::activity(u_loop.held\[0\]\$_DFFE_PP_.RESET_B)" {0 1}
set "::so::activity(u_loop.held\[0\]\$_DFFE_PP_.SCD)" {0 0}
set "::so::activity(u_loop.held\[0\]\$_DFFE_PP_.SCE)" {0 0}
set "::so::activity(u_loop.data\[0\]\$_DFF_P_.RESET_B)" {0 1}
set "::so::activity(u_loop.data\[0\]\$_DFF_P_.SCD)" {0 0}
set "::so::activity(u_loop.data\[0\]\$_DFF_P_.SCE)" {0 0}
set "::so::activity(u_loop.u_gate.u_cell.SCE)" {0 0}
set "::so::activity(_1_.A0)" {1.0e+06 0.5}
set "::so::activity(_1_.A1)" {1.0e+07 0.5}
set "::so::activity(_1_.S)" {5.0e+06 0.1}
set "::so::activity(_2_.L_HI)" {0 1}
set "::so::activity(_3_.L_LO)" {0 0}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
