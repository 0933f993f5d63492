module ulsc (axil_clk,
    core_clk,
    d_in,
    en,
    q_gated,
    q_out);
 input axil_clk;
 input core_clk;
 input d_in;
 input en;
 output q_gated;
 output q_out;

 wire clock_root;
 wire gated_clock;
 wire d_mux;
 wire high;
 wire low;

 sg13g2_buf_16 clkbuf_0_core_clk (.A(core_clk),
    .X(clock_root));
 sg13g2_slgcp_1 \u_loop.u_gate.u_cell  (.GATE(en),
    .SCE(low),
    .CLK(clock_root),
    .GCLK(gated_clock));
 sg13g2_mux2_1 _1_ (.A0(q_out),
    .A1(d_in),
    .S(en),
    .X(d_mux));
 sg13g2_sdfrbpq_1 \u_loop.held[0]$_DFFE_PP_  (.Q(q_out),
    .CLK(clock_root),
    .RESET_B(high),
    .SCD(low),
    .D(d_mux),
    .SCE(low));
 sg13g2_sdfrbpq_1 \u_loop.data[0]$_DFF_P_  (.Q(q_gated),
    .CLK(gated_clock),
    .RESET_B(high),
    .SCD(low),
    .D(d_in),
    .SCE(low));
 sg13g2_tiehi _2_ (.L_HI(high));
 sg13g2_tielo _3_ (.L_LO(low));
endmodule
