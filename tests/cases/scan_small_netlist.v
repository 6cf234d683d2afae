module scan_shift_case (clk,
    rst_n,
    pclk,
    presetn,
    test_mode,
    scan_en,
    scan_in,
    scan_out,
    apb_psel,
    apb_pwrite,
    apb_paddr,
    apb_pready);
 input clk;
 input rst_n;
 input pclk;
 input presetn;
 input test_mode;
 input scan_en;
 input [15:0] scan_in;
 output [15:0] scan_out;
 input apb_psel;
 input apb_pwrite;
 input [3:0] apb_paddr;
 output apb_pready;

 wire _d0_0_;
 wire _d0_1_;
 wire _d10_0_;
 wire _d10_10_;
 wire _d10_11_;
 wire _d10_1_;
 wire _d10_2_;
 wire _d10_3_;
 wire _d10_4_;
 wire _d10_5_;
 wire _d10_6_;
 wire _d10_7_;
 wire _d10_8_;
 wire _d10_9_;
 wire _d11_0_;
 wire _d11_10_;
 wire _d11_11_;
 wire _d11_12_;
 wire _d11_1_;
 wire _d11_2_;
 wire _d11_3_;
 wire _d11_4_;
 wire _d11_5_;
 wire _d11_6_;
 wire _d11_7_;
 wire _d11_8_;
 wire _d11_9_;
 wire _d12_0_;
 wire _d12_10_;
 wire _d12_11_;
 wire _d12_12_;
 wire _d12_13_;
 wire _d12_1_;
 wire _d12_2_;
 wire _d12_3_;
 wire _d12_4_;
 wire _d12_5_;
 wire _d12_6_;
 wire _d12_7_;
 wire _d12_8_;
 wire _d12_9_;
 wire _d13_0_;
 wire _d13_10_;
 wire _d13_11_;
 wire _d13_12_;
 wire _d13_13_;
 wire _d13_14_;
 wire _d13_1_;
 wire _d13_2_;
 wire _d13_3_;
 wire _d13_4_;
 wire _d13_5_;
 wire _d13_6_;
 wire _d13_7_;
 wire _d13_8_;
 wire _d13_9_;
 wire _d14_0_;
 wire _d14_10_;
 wire _d14_11_;
 wire _d14_12_;
 wire _d14_13_;
 wire _d14_14_;
 wire _d14_15_;
 wire _d14_1_;
 wire _d14_2_;
 wire _d14_3_;
 wire _d14_4_;
 wire _d14_5_;
 wire _d14_6_;
 wire _d14_7_;
 wire _d14_8_;
 wire _d14_9_;
 wire _d15_0_;
 wire _d15_1_;
 wire _d15_2_;
 wire _d15_3_;
 wire _d15_4_;
 wire _d1_0_;
 wire _d1_1_;
 wire _d1_2_;
 wire _d2_0_;
 wire _d2_1_;
 wire _d2_2_;
 wire _d2_3_;
 wire _d3_0_;
 wire _d3_1_;
 wire _d3_2_;
 wire _d3_3_;
 wire _d3_4_;
 wire _d4_0_;
 wire _d4_1_;
 wire _d4_2_;
 wire _d4_3_;
 wire _d4_4_;
 wire _d4_5_;
 wire _d5_0_;
 wire _d5_1_;
 wire _d5_2_;
 wire _d5_3_;
 wire _d5_4_;
 wire _d5_5_;
 wire _d5_6_;
 wire _d6_0_;
 wire _d6_1_;
 wire _d6_2_;
 wire _d6_3_;
 wire _d6_4_;
 wire _d6_5_;
 wire _d6_6_;
 wire _d6_7_;
 wire _d7_0_;
 wire _d7_1_;
 wire _d7_2_;
 wire _d7_3_;
 wire _d7_4_;
 wire _d7_5_;
 wire _d7_6_;
 wire _d7_7_;
 wire _d7_8_;
 wire _d8_0_;
 wire _d8_1_;
 wire _d8_2_;
 wire _d8_3_;
 wire _d8_4_;
 wire _d8_5_;
 wire _d8_6_;
 wire _d8_7_;
 wire _d8_8_;
 wire _d8_9_;
 wire _d9_0_;
 wire _d9_10_;
 wire _d9_1_;
 wire _d9_2_;
 wire _d9_3_;
 wire _d9_4_;
 wire _d9_5_;
 wire _d9_6_;
 wire _d9_7_;
 wire _d9_8_;
 wire _d9_9_;
 wire _q0_0_;
 wire _q0_1_;
 wire _q10_0_;
 wire _q10_10_;
 wire _q10_11_;
 wire _q10_1_;
 wire _q10_2_;
 wire _q10_3_;
 wire _q10_4_;
 wire _q10_5_;
 wire _q10_6_;
 wire _q10_7_;
 wire _q10_8_;
 wire _q10_9_;
 wire _q11_0_;
 wire _q11_10_;
 wire _q11_11_;
 wire _q11_12_;
 wire _q11_1_;
 wire _q11_2_;
 wire _q11_3_;
 wire _q11_4_;
 wire _q11_5_;
 wire _q11_6_;
 wire _q11_7_;
 wire _q11_8_;
 wire _q11_9_;
 wire _q12_0_;
 wire _q12_10_;
 wire _q12_11_;
 wire _q12_12_;
 wire _q12_13_;
 wire _q12_1_;
 wire _q12_2_;
 wire _q12_3_;
 wire _q12_4_;
 wire _q12_5_;
 wire _q12_6_;
 wire _q12_7_;
 wire _q12_8_;
 wire _q12_9_;
 wire _q13_0_;
 wire _q13_10_;
 wire _q13_11_;
 wire _q13_12_;
 wire _q13_13_;
 wire _q13_14_;
 wire _q13_1_;
 wire _q13_2_;
 wire _q13_3_;
 wire _q13_4_;
 wire _q13_5_;
 wire _q13_6_;
 wire _q13_7_;
 wire _q13_8_;
 wire _q13_9_;
 wire _q14_0_;
 wire _q14_10_;
 wire _q14_11_;
 wire _q14_12_;
 wire _q14_13_;
 wire _q14_14_;
 wire _q14_15_;
 wire _q14_1_;
 wire _q14_2_;
 wire _q14_3_;
 wire _q14_4_;
 wire _q14_5_;
 wire _q14_6_;
 wire _q14_7_;
 wire _q14_8_;
 wire _q14_9_;
 wire _q15_0_;
 wire _q15_1_;
 wire _q15_2_;
 wire _q15_3_;
 wire _q15_4_;
 wire _q1_0_;
 wire _q1_1_;
 wire _q1_2_;
 wire _q2_0_;
 wire _q2_1_;
 wire _q2_2_;
 wire _q2_3_;
 wire _q3_0_;
 wire _q3_1_;
 wire _q3_2_;
 wire _q3_3_;
 wire _q3_4_;
 wire _q4_0_;
 wire _q4_1_;
 wire _q4_2_;
 wire _q4_3_;
 wire _q4_4_;
 wire _q4_5_;
 wire _q5_0_;
 wire _q5_1_;
 wire _q5_2_;
 wire _q5_3_;
 wire _q5_4_;
 wire _q5_5_;
 wire _q5_6_;
 wire _q6_0_;
 wire _q6_1_;
 wire _q6_2_;
 wire _q6_3_;
 wire _q6_4_;
 wire _q6_5_;
 wire _q6_6_;
 wire _q6_7_;
 wire _q7_0_;
 wire _q7_1_;
 wire _q7_2_;
 wire _q7_3_;
 wire _q7_4_;
 wire _q7_5_;
 wire _q7_6_;
 wire _q7_7_;
 wire _q7_8_;
 wire _q8_0_;
 wire _q8_1_;
 wire _q8_2_;
 wire _q8_3_;
 wire _q8_4_;
 wire _q8_5_;
 wire _q8_6_;
 wire _q8_7_;
 wire _q8_8_;
 wire _q8_9_;
 wire _q9_0_;
 wire _q9_10_;
 wire _q9_1_;
 wire _q9_2_;
 wire _q9_3_;
 wire _q9_4_;
 wire _q9_5_;
 wire _q9_6_;
 wire _q9_7_;
 wire _q9_8_;
 wire _q9_9_;
 wire clknet_0;
 wire clknet_1;
 wire data_out_net;
 wire gate_enable_a;
 wire gate_enable_b;
 wire gated_clk_a;
 wire gated_clk_b;
 wire gated_clk_b_buffered;
 wire hold_net_6;
 wire pclknet_0;
 wire release_d_0;
 wire release_d_1;
 wire release_d_2;
 wire release_d_3;
 wire release_qn_0;
 wire release_qn_1;
 wire release_qn_2;
 wire release_qn_3;
 wire release_set;
 wire scan_en_buffered;
 wire scan_in_buffered_0;
 wire scan_in_buffered_1;
 wire scan_in_buffered_10;
 wire scan_in_buffered_11;
 wire scan_in_buffered_12;
 wire scan_in_buffered_13;
 wire scan_in_buffered_14;
 wire scan_in_buffered_15;
 wire scan_in_buffered_2;
 wire scan_in_buffered_3;
 wire scan_in_buffered_4;
 wire scan_in_buffered_5;
 wire scan_in_buffered_6;
 wire scan_in_buffered_7;
 wire scan_in_buffered_8;
 wire scan_in_buffered_9;
 wire scan_inverted_7;

 BUFx4_ASAP7_75t_SL clkbuf_0 (.A(clk),
    .Y(clknet_0));
 BUFx4_ASAP7_75t_SL clkbuf_1 (.A(clknet_0),
    .Y(clknet_1));
 BUFx4_ASAP7_75t_SL pclkbuf_0 (.A(pclk),
    .Y(pclknet_0));
 BUFx2_ASAP7_75t_L scan_en_buffer (.A(scan_en),
    .Y(scan_en_buffered));
 ICGx1_ASAP7_75t_L \u_gate_a.u_icg  (.ENA(gate_enable_a),
    .SE(scan_en_buffered),
    .CLK(clknet_1),
    .GCLK(gated_clk_a));
 ICGx1_ASAP7_75t_L \u_gate_b.u_icg  (.ENA(gate_enable_b),
    .SE(scan_en),
    .CLK(clknet_0),
    .GCLK(gated_clk_b));
 BUFx2_ASAP7_75t_L gated_buffer (.A(gated_clk_b),
    .Y(gated_clk_b_buffered));
 DFFASRHQNx1_ASAP7_75t_L \u_reset_sync.release_q[0]$_DFF_PN0_  (.CLK(clknet_0),
    .D(release_d_0),
    .RESETN(rst_n),
    .SETN(release_set),
    .QN(release_qn_0));
 DFFASRHQNx1_ASAP7_75t_L \u_reset_sync.release_q[1]$_DFF_PN0_  (.CLK(clknet_0),
    .D(release_d_1),
    .RESETN(rst_n),
    .SETN(release_set),
    .QN(release_qn_1));
 DFFASRHQNx1_ASAP7_75t_L \u_reset_sync.release_q[2]$_DFF_PN0_  (.CLK(pclknet_0),
    .D(release_d_2),
    .RESETN(presetn),
    .SETN(release_set),
    .QN(release_qn_2));
 DFFASRHQNx1_ASAP7_75t_L \u_reset_sync.release_q[3]$_DFF_PN0_  (.CLK(pclknet_0),
    .D(release_d_3),
    .RESETN(presetn),
    .SETN(release_set),
    .QN(release_qn_3));
 TIEHIx1_ASAP7_75t_L tie_high (.H(release_set));
 INVx1_ASAP7_75t_L release_inverter_0 (.A(release_qn_0),
    .Y(release_d_0));
 INVx1_ASAP7_75t_L release_inverter_1 (.A(release_qn_1),
    .Y(release_d_1));
 INVx1_ASAP7_75t_L release_inverter_2 (.A(release_qn_2),
    .Y(release_d_2));
 INVx1_ASAP7_75t_L release_inverter_3 (.A(release_qn_3),
    .Y(release_d_3));
 BUFx2_ASAP7_75t_L scan_in_buffer_0 (.A(scan_in[0]),
    .Y(scan_in_buffered_0));
 SDFHx2_ASAP7_75t_SL \u_unit0.state_q[0]$_DFFE_PP_  (.CLK(clknet_0),
    .D(_d0_0_),
    .SE(scan_en_buffered),
    .SI(scan_in_buffered_0),
    .QN(_q0_0_));
 NAND2x1_ASAP7_75t_L _g0_0_ (.A(apb_paddr[0]),
    .B(_q0_1_),
    .Y(_d0_0_));
 SDFHx1_ASAP7_75t_L \u_unit0.state_q[1]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d0_1_),
    .SE(scan_en_buffered),
    .SI(_q0_0_),
    .QN(_q0_1_));
 XOR2x2_ASAP7_75t_L _g0_1_ (.A(apb_paddr[1]),
    .B(_q0_0_),
    .Y(_d0_1_));
 BUFx2_ASAP7_75t_L scan_out_buffer_0 (.A(_q0_1_),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_L scan_in_buffer_1 (.A(scan_in[1]),
    .Y(scan_in_buffered_1));
 SDFHx1_ASAP7_75t_L \u_unit1.state_q[0]$_DFFE_PP_  (.CLK(clknet_0),
    .D(_d1_0_),
    .SE(scan_en_buffered),
    .SI(scan_in_buffered_1),
    .QN(_q1_0_));
 NAND2x1_ASAP7_75t_L _g1_0_ (.A(apb_paddr[1]),
    .B(_q1_2_),
    .Y(_d1_0_));
 SDFHx1_ASAP7_75t_L \u_unit1.state_q[1]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d1_1_),
    .SE(scan_en_buffered),
    .SI(_q1_0_),
    .QN(_q1_1_));
 XOR2x2_ASAP7_75t_L _g1_1_ (.A(apb_paddr[2]),
    .B(_q1_0_),
    .Y(_d1_1_));
 SDFHx1_ASAP7_75t_L \u_unit1.state_q[2]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d1_2_),
    .SE(scan_en_buffered),
    .SI(_q1_1_),
    .QN(_q1_2_));
 XOR2x2_ASAP7_75t_L _g1_2_ (.A(apb_paddr[3]),
    .B(_q1_1_),
    .Y(_d1_2_));
 BUFx2_ASAP7_75t_L scan_out_buffer_1 (.A(_q1_2_),
    .Y(scan_out[1]));
 BUFx2_ASAP7_75t_L scan_in_buffer_2 (.A(scan_in[2]),
    .Y(scan_in_buffered_2));
 SDFHx1_ASAP7_75t_L \u_unit2.state_q[0]$_DFFE_PP_  (.CLK(clknet_0),
    .D(_d2_0_),
    .SE(scan_en_buffered),
    .SI(scan_in_buffered_2),
    .QN(_q2_0_));
 NAND2x1_ASAP7_75t_L _g2_0_ (.A(apb_paddr[2]),
    .B(_q2_3_),
    .Y(_d2_0_));
 SDFHx1_ASAP7_75t_L \u_unit2.state_q[1]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d2_1_),
    .SE(scan_en_buffered),
    .SI(_q2_0_),
    .QN(_q2_1_));
 XOR2x2_ASAP7_75t_L _g2_1_ (.A(apb_paddr[3]),
    .B(_q2_0_),
    .Y(_d2_1_));
 SDFHx2_ASAP7_75t_SL \u_unit2.state_q[2]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d2_2_),
    .SE(scan_en_buffered),
    .SI(_q2_1_),
    .QN(_q2_2_));
 XOR2x2_ASAP7_75t_L _g2_2_ (.A(apb_paddr[0]),
    .B(_q2_1_),
    .Y(_d2_2_));
 SDFHx1_ASAP7_75t_L \u_unit2.state_q[3]$_DFFE_PP_  (.CLK(clknet_0),
    .D(_d2_3_),
    .SE(scan_en_buffered),
    .SI(_q2_2_),
    .QN(_q2_3_));
 XOR2x2_ASAP7_75t_L _g2_3_ (.A(apb_paddr[1]),
    .B(_q2_2_),
    .Y(_d2_3_));
 BUFx2_ASAP7_75t_L scan_out_buffer_2 (.A(_q2_3_),
    .Y(scan_out[2]));
 BUFx2_ASAP7_75t_L scan_in_buffer_3 (.A(scan_in[3]),
    .Y(scan_in_buffered_3));
 SDFHx1_ASAP7_75t_L \u_unit3.state_q[0]$_DFFE_PP_  (.CLK(gated_clk_a),
    .D(_d3_0_),
    .SE(scan_en_buffered),
    .SI(scan_in_buffered_3),
    .QN(_q3_0_));
 NAND2x1_ASAP7_75t_L _g3_0_ (.A(apb_paddr[3]),
    .B(_q3_4_),
    .Y(_d3_0_));
 SDFHx2_ASAP7_75t_SL \u_unit3.state_q[1]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d3_1_),
    .SE(scan_en_buffered),
    .SI(_q3_0_),
    .QN(_q3_1_));
 XOR2x2_ASAP7_75t_L _g3_1_ (.A(apb_paddr[0]),
    .B(_q3_0_),
    .Y(_d3_1_));
 SDFHx1_ASAP7_75t_L \u_unit3.state_q[2]$_DFFE_PP_  (.CLK(gated_clk_a),
    .D(_d3_2_),
    .SE(scan_en_buffered),
    .SI(_q3_1_),
    .QN(_q3_2_));
 XOR2x2_ASAP7_75t_L _g3_2_ (.A(apb_paddr[1]),
    .B(_q3_1_),
    .Y(_d3_2_));
 SDFHx1_ASAP7_75t_L \u_unit3.state_q[3]$_DFFE_PP_  (.CLK(clknet_0),
    .D(_d3_3_),
    .SE(scan_en_buffered),
    .SI(_q3_2_),
    .QN(_q3_3_));
 XOR2x2_ASAP7_75t_L _g3_3_ (.A(apb_paddr[2]),
    .B(_q3_2_),
    .Y(_d3_3_));
 SDFHx1_ASAP7_75t_L \u_unit3.state_q[4]$_DFFE_PP_  (.CLK(gated_clk_a),
    .D(_d3_4_),
    .SE(scan_en_buffered),
    .SI(_q3_3_),
    .QN(_q3_4_));
 XOR2x2_ASAP7_75t_L _g3_4_ (.A(apb_paddr[3]),
    .B(_q3_3_),
    .Y(_d3_4_));
 BUFx2_ASAP7_75t_L scan_out_buffer_3 (.A(_q3_4_),
    .Y(scan_out[3]));
 BUFx2_ASAP7_75t_L scan_in_buffer_4 (.A(scan_in[4]),
    .Y(scan_in_buffered_4));
 SDFHx2_ASAP7_75t_SL \u_unit4.state_q[0]$_DFFE_PP_  (.CLK(gated_clk_b_buffered),
    .D(_d4_0_),
    .SE(scan_en_buffered),
    .SI(scan_in_buffered_4),
    .QN(_q4_0_));
 NAND2x1_ASAP7_75t_L _g4_0_ (.A(apb_paddr[0]),
    .B(_q4_5_),
    .Y(_d4_0_));
 SDFHx1_ASAP7_75t_L \u_unit4.state_q[1]$_DFFE_PP_  (.CLK(gated_clk_b_buffered),
    .D(_d4_1_),
    .SE(scan_en_buffered),
    .SI(_q4_0_),
    .QN(_q4_1_));
 XOR2x2_ASAP7_75t_L _g4_1_ (.A(apb_paddr[1]),
    .B(_q4_0_),
    .Y(_d4_1_));
 SDFHx1_ASAP7_75t_L \u_unit4.state_q[2]$_DFFE_PP_  (.CLK(gated_clk_b_buffered),
    .D(_d4_2_),
    .SE(scan_en_buffered),
    .SI(_q4_1_),
    .QN(_q4_2_));
 XOR2x2_ASAP7_75t_L _g4_2_ (.A(apb_paddr[2]),
    .B(_q4_1_),
    .Y(_d4_2_));
 SDFHx1_ASAP7_75t_L \u_unit4.state_q[3]$_DFFE_PP_  (.CLK(gated_clk_b_buffered),
    .D(_d4_3_),
    .SE(scan_en_buffered),
    .SI(_q4_2_),
    .QN(_q4_3_));
 XOR2x2_ASAP7_75t_L _g4_3_ (.A(apb_paddr[3]),
    .B(_q4_2_),
    .Y(_d4_3_));
 SDFHx2_ASAP7_75t_SL \u_unit4.state_q[4]$_DFFE_PP_  (.CLK(gated_clk_b_buffered),
    .D(_d4_4_),
    .SE(scan_en_buffered),
    .SI(_q4_3_),
    .QN(_q4_4_));
 XOR2x2_ASAP7_75t_L _g4_4_ (.A(apb_paddr[0]),
    .B(_q4_3_),
    .Y(_d4_4_));
 SDFHx1_ASAP7_75t_L \u_unit4.state_q[5]$_DFFE_PP_  (.CLK(gated_clk_b_buffered),
    .D(_d4_5_),
    .SE(scan_en_buffered),
    .SI(_q4_4_),
    .QN(_q4_5_));
 XOR2x2_ASAP7_75t_L _g4_5_ (.A(apb_paddr[1]),
    .B(_q4_4_),
    .Y(_d4_5_));
 BUFx2_ASAP7_75t_L scan_out_buffer_4 (.A(_q4_5_),
    .Y(scan_out[4]));
 BUFx2_ASAP7_75t_L scan_in_buffer_5 (.A(scan_in[5]),
    .Y(scan_in_buffered_5));
 SDFHx1_ASAP7_75t_L \u_unit5.state_q[0]$_DFFE_PP_  (.CLK(clknet_0),
    .D(_d5_0_),
    .SE(scan_en_buffered),
    .SI(scan_in_buffered_5),
    .QN(_q5_0_));
 NAND2x1_ASAP7_75t_L _g5_0_ (.A(apb_paddr[1]),
    .B(_q5_6_),
    .Y(_d5_0_));
 SDFHx1_ASAP7_75t_L \u_unit5.state_q[1]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d5_1_),
    .SE(scan_en_buffered),
    .SI(_q5_0_),
    .QN(_q5_1_));
 XOR2x2_ASAP7_75t_L _g5_1_ (.A(apb_paddr[2]),
    .B(_q5_0_),
    .Y(_d5_1_));
 SDFHx1_ASAP7_75t_L \u_unit5.state_q[2]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d5_2_),
    .SE(scan_en_buffered),
    .SI(_q5_1_),
    .QN(_q5_2_));
 XOR2x2_ASAP7_75t_L _g5_2_ (.A(apb_paddr[3]),
    .B(_q5_1_),
    .Y(_d5_2_));
 SDFHx2_ASAP7_75t_SL \u_unit5.state_q[3]$_DFFE_PP_  (.CLK(clknet_0),
    .D(_d5_3_),
    .SE(scan_en_buffered),
    .SI(_q5_2_),
    .QN(_q5_3_));
 XOR2x2_ASAP7_75t_L _g5_3_ (.A(apb_paddr[0]),
    .B(_q5_2_),
    .Y(_d5_3_));
 SDFHx1_ASAP7_75t_L \u_unit5.state_q[4]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d5_4_),
    .SE(scan_en_buffered),
    .SI(_q5_3_),
    .QN(_q5_4_));
 XOR2x2_ASAP7_75t_L _g5_4_ (.A(apb_paddr[1]),
    .B(_q5_3_),
    .Y(_d5_4_));
 SDFHx1_ASAP7_75t_L \u_unit5.state_q[5]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d5_5_),
    .SE(scan_en_buffered),
    .SI(_q5_4_),
    .QN(_q5_5_));
 XOR2x2_ASAP7_75t_L _g5_5_ (.A(apb_paddr[2]),
    .B(_q5_4_),
    .Y(_d5_5_));
 SDFHx1_ASAP7_75t_L \u_unit5.state_q[6]$_DFFE_PP_  (.CLK(clknet_0),
    .D(_d5_6_),
    .SE(scan_en_buffered),
    .SI(_q5_5_),
    .QN(_q5_6_));
 XOR2x2_ASAP7_75t_L _g5_6_ (.A(apb_paddr[3]),
    .B(_q5_5_),
    .Y(_d5_6_));
 BUFx2_ASAP7_75t_L scan_out_buffer_5 (.A(_q5_6_),
    .Y(scan_out[5]));
 BUFx2_ASAP7_75t_L scan_in_buffer_6 (.A(scan_in[6]),
    .Y(scan_in_buffered_6));
 SDFHx1_ASAP7_75t_L \u_unit6.state_q[0]$_DFFE_PP_  (.CLK(clknet_0),
    .D(_d6_0_),
    .SE(scan_en_buffered),
    .SI(scan_in_buffered_6),
    .QN(_q6_0_));
 NAND2x1_ASAP7_75t_L _g6_0_ (.A(apb_paddr[2]),
    .B(_q6_7_),
    .Y(_d6_0_));
 SDFHx1_ASAP7_75t_L \u_unit6.state_q[1]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d6_1_),
    .SE(scan_en_buffered),
    .SI(_q6_0_),
    .QN(_q6_1_));
 XOR2x2_ASAP7_75t_L _g6_1_ (.A(apb_paddr[3]),
    .B(_q6_0_),
    .Y(_d6_1_));
 HB1xp67_ASAP7_75t_L hold_buffer_6 (.A(_q6_1_),
    .Y(hold_net_6));
 SDFHx2_ASAP7_75t_SL \u_unit6.state_q[2]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d6_2_),
    .SE(scan_en_buffered),
    .SI(hold_net_6),
    .QN(_q6_2_));
 XOR2x2_ASAP7_75t_L _g6_2_ (.A(apb_paddr[0]),
    .B(_q6_1_),
    .Y(_d6_2_));
 SDFHx1_ASAP7_75t_L \u_unit6.state_q[3]$_DFFE_PP_  (.CLK(clknet_0),
    .D(_d6_3_),
    .SE(scan_en_buffered),
    .SI(_q6_2_),
    .QN(_q6_3_));
 XOR2x2_ASAP7_75t_L _g6_3_ (.A(apb_paddr[1]),
    .B(_q6_2_),
    .Y(_d6_3_));
 SDFHx1_ASAP7_75t_L \u_unit6.state_q[4]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d6_4_),
    .SE(scan_en_buffered),
    .SI(_q6_3_),
    .QN(_q6_4_));
 XOR2x2_ASAP7_75t_L _g6_4_ (.A(apb_paddr[2]),
    .B(_q6_3_),
    .Y(_d6_4_));
 SDFHx1_ASAP7_75t_L \u_unit6.state_q[5]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d6_5_),
    .SE(scan_en_buffered),
    .SI(_q6_4_),
    .QN(_q6_5_));
 XOR2x2_ASAP7_75t_L _g6_5_ (.A(apb_paddr[3]),
    .B(_q6_4_),
    .Y(_d6_5_));
 SDFHx2_ASAP7_75t_SL \u_unit6.state_q[6]$_DFFE_PP_  (.CLK(clknet_0),
    .D(_d6_6_),
    .SE(scan_en_buffered),
    .SI(_q6_5_),
    .QN(_q6_6_));
 XOR2x2_ASAP7_75t_L _g6_6_ (.A(apb_paddr[0]),
    .B(_q6_5_),
    .Y(_d6_6_));
 SDFHx1_ASAP7_75t_L \u_unit6.state_q[7]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d6_7_),
    .SE(scan_en_buffered),
    .SI(_q6_6_),
    .QN(_q6_7_));
 XOR2x2_ASAP7_75t_L _g6_7_ (.A(apb_paddr[1]),
    .B(_q6_6_),
    .Y(_d6_7_));
 BUFx2_ASAP7_75t_L scan_out_buffer_6 (.A(_q6_7_),
    .Y(scan_out[6]));
 BUFx2_ASAP7_75t_L scan_in_buffer_7 (.A(scan_in[7]),
    .Y(scan_in_buffered_7));
 SDFHx1_ASAP7_75t_L \u_unit7.state_q[0]$_DFFE_PP_  (.CLK(clknet_0),
    .D(_d7_0_),
    .SE(scan_en_buffered),
    .SI(scan_in_buffered_7),
    .QN(_q7_0_));
 NAND2x1_ASAP7_75t_L _g7_0_ (.A(apb_paddr[3]),
    .B(_q7_8_),
    .Y(_d7_0_));
 SDFHx2_ASAP7_75t_SL \u_unit7.state_q[1]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d7_1_),
    .SE(scan_en_buffered),
    .SI(_q7_0_),
    .QN(_q7_1_));
 XOR2x2_ASAP7_75t_L _g7_1_ (.A(apb_paddr[0]),
    .B(_q7_0_),
    .Y(_d7_1_));
 SDFHx1_ASAP7_75t_L \u_unit7.state_q[2]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d7_2_),
    .SE(scan_en_buffered),
    .SI(_q7_1_),
    .QN(_q7_2_));
 XOR2x2_ASAP7_75t_L _g7_2_ (.A(apb_paddr[1]),
    .B(_q7_1_),
    .Y(_d7_2_));
 INVx1_ASAP7_75t_L scan_inverter_7 (.A(_q7_2_),
    .Y(scan_inverted_7));
 SDFHx1_ASAP7_75t_L \u_unit7.state_q[3]$_DFFE_PP_  (.CLK(clknet_0),
    .D(_d7_3_),
    .SE(scan_en_buffered),
    .SI(scan_inverted_7),
    .QN(_q7_3_));
 XOR2x2_ASAP7_75t_L _g7_3_ (.A(apb_paddr[2]),
    .B(_q7_2_),
    .Y(_d7_3_));
 SDFHx1_ASAP7_75t_L \u_unit7.state_q[4]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d7_4_),
    .SE(scan_en_buffered),
    .SI(_q7_3_),
    .QN(_q7_4_));
 XOR2x2_ASAP7_75t_L _g7_4_ (.A(apb_paddr[3]),
    .B(_q7_3_),
    .Y(_d7_4_));
 SDFHx2_ASAP7_75t_SL \u_unit7.state_q[5]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d7_5_),
    .SE(scan_en_buffered),
    .SI(_q7_4_),
    .QN(_q7_5_));
 XOR2x2_ASAP7_75t_L _g7_5_ (.A(apb_paddr[0]),
    .B(_q7_4_),
    .Y(_d7_5_));
 SDFHx1_ASAP7_75t_L \u_unit7.state_q[6]$_DFFE_PP_  (.CLK(clknet_0),
    .D(_d7_6_),
    .SE(scan_en_buffered),
    .SI(_q7_5_),
    .QN(_q7_6_));
 XOR2x2_ASAP7_75t_L _g7_6_ (.A(apb_paddr[1]),
    .B(_q7_5_),
    .Y(_d7_6_));
 SDFHx1_ASAP7_75t_L \u_unit7.state_q[7]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d7_7_),
    .SE(scan_en_buffered),
    .SI(_q7_6_),
    .QN(_q7_7_));
 XOR2x2_ASAP7_75t_L _g7_7_ (.A(apb_paddr[2]),
    .B(_q7_6_),
    .Y(_d7_7_));
 SDFHx1_ASAP7_75t_L \u_unit7.state_q[8]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d7_8_),
    .SE(scan_en_buffered),
    .SI(_q7_7_),
    .QN(_q7_8_));
 XOR2x2_ASAP7_75t_L _g7_8_ (.A(apb_paddr[3]),
    .B(_q7_7_),
    .Y(_d7_8_));
 BUFx2_ASAP7_75t_L scan_out_buffer_7 (.A(_q7_8_),
    .Y(scan_out[7]));
 BUFx2_ASAP7_75t_L scan_in_buffer_8 (.A(scan_in[8]),
    .Y(scan_in_buffered_8));
 SDFHx2_ASAP7_75t_SL \u_unit8.state_q[0]$_DFFE_PP_  (.CLK(clknet_0),
    .D(_d8_0_),
    .SE(scan_en_buffered),
    .SI(scan_in_buffered_8),
    .QN(_q8_0_));
 NAND2x1_ASAP7_75t_L _g8_0_ (.A(apb_paddr[0]),
    .B(_q8_9_),
    .Y(_d8_0_));
 SDFHx1_ASAP7_75t_L \u_unit8.state_q[1]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d8_1_),
    .SE(scan_en_buffered),
    .SI(_q8_0_),
    .QN(_q8_1_));
 XOR2x2_ASAP7_75t_L _g8_1_ (.A(apb_paddr[1]),
    .B(_q8_0_),
    .Y(_d8_1_));
 SDFHx1_ASAP7_75t_L \u_unit8.state_q[2]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d8_2_),
    .SE(scan_en_buffered),
    .SI(_q8_1_),
    .QN(_q8_2_));
 XOR2x2_ASAP7_75t_L _g8_2_ (.A(apb_paddr[2]),
    .B(_q8_1_),
    .Y(_d8_2_));
 SDFHx1_ASAP7_75t_L \u_unit8.state_q[3]$_DFFE_PP_  (.CLK(clknet_0),
    .D(_d8_3_),
    .SE(scan_en_buffered),
    .SI(_q8_2_),
    .QN(_q8_3_));
 XOR2x2_ASAP7_75t_L _g8_3_ (.A(apb_paddr[3]),
    .B(_q8_2_),
    .Y(_d8_3_));
 SDFHx2_ASAP7_75t_SL \u_unit8.state_q[4]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d8_4_),
    .SE(scan_en_buffered),
    .SI(_q8_3_),
    .QN(_q8_4_));
 XOR2x2_ASAP7_75t_L _g8_4_ (.A(apb_paddr[0]),
    .B(_q8_3_),
    .Y(_d8_4_));
 SDFHx1_ASAP7_75t_L \u_unit8.state_q[5]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d8_5_),
    .SE(scan_en_buffered),
    .SI(_q8_4_),
    .QN(_q8_5_));
 XOR2x2_ASAP7_75t_L _g8_5_ (.A(apb_paddr[1]),
    .B(_q8_4_),
    .Y(_d8_5_));
 SDFHx1_ASAP7_75t_L \u_unit8.state_q[6]$_DFFE_PP_  (.CLK(clknet_0),
    .D(_d8_6_),
    .SE(scan_en_buffered),
    .SI(_q8_5_),
    .QN(_q8_6_));
 XOR2x2_ASAP7_75t_L _g8_6_ (.A(apb_paddr[2]),
    .B(_q8_5_),
    .Y(_d8_6_));
 SDFHx1_ASAP7_75t_L \u_unit8.state_q[7]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d8_7_),
    .SE(scan_en_buffered),
    .SI(_q8_6_),
    .QN(_q8_7_));
 XOR2x2_ASAP7_75t_L _g8_7_ (.A(apb_paddr[3]),
    .B(_q8_6_),
    .Y(_d8_7_));
 SDFHx2_ASAP7_75t_SL \u_unit8.state_q[8]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d8_8_),
    .SE(scan_en_buffered),
    .SI(_q8_7_),
    .QN(_q8_8_));
 XOR2x2_ASAP7_75t_L _g8_8_ (.A(apb_paddr[0]),
    .B(_q8_7_),
    .Y(_d8_8_));
 SDFHx1_ASAP7_75t_L \u_unit8.state_q[9]$_DFFE_PP_  (.CLK(clknet_0),
    .D(_d8_9_),
    .SE(scan_en_buffered),
    .SI(_q8_8_),
    .QN(_q8_9_));
 XOR2x2_ASAP7_75t_L _g8_9_ (.A(apb_paddr[1]),
    .B(_q8_8_),
    .Y(_d8_9_));
 BUFx2_ASAP7_75t_L scan_out_buffer_8 (.A(_q8_9_),
    .Y(scan_out[8]));
 BUFx2_ASAP7_75t_L scan_in_buffer_9 (.A(scan_in[9]),
    .Y(scan_in_buffered_9));
 SDFHx1_ASAP7_75t_L \u_unit9.state_q[0]$_DFFE_PP_  (.CLK(clknet_0),
    .D(_d9_0_),
    .SE(scan_en_buffered),
    .SI(scan_in_buffered_9),
    .QN(_q9_0_));
 NAND2x1_ASAP7_75t_L _g9_0_ (.A(apb_paddr[1]),
    .B(_q9_10_),
    .Y(_d9_0_));
 SDFHx1_ASAP7_75t_L \u_unit9.state_q[1]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d9_1_),
    .SE(scan_en_buffered),
    .SI(_q9_0_),
    .QN(_q9_1_));
 XOR2x2_ASAP7_75t_L _g9_1_ (.A(apb_paddr[2]),
    .B(_q9_0_),
    .Y(_d9_1_));
 SDFHx1_ASAP7_75t_L \u_unit9.state_q[2]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d9_2_),
    .SE(scan_en_buffered),
    .SI(_q9_1_),
    .QN(_q9_2_));
 XOR2x2_ASAP7_75t_L _g9_2_ (.A(apb_paddr[3]),
    .B(_q9_1_),
    .Y(_d9_2_));
 SDFHx2_ASAP7_75t_SL \u_unit9.state_q[3]$_DFFE_PP_  (.CLK(clknet_0),
    .D(_d9_3_),
    .SE(scan_en_buffered),
    .SI(_q9_2_),
    .QN(_q9_3_));
 XOR2x2_ASAP7_75t_L _g9_3_ (.A(apb_paddr[0]),
    .B(_q9_2_),
    .Y(_d9_3_));
 SDFHx1_ASAP7_75t_L \u_unit9.state_q[4]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d9_4_),
    .SE(scan_en_buffered),
    .SI(_q9_3_),
    .QN(_q9_4_));
 XOR2x2_ASAP7_75t_L _g9_4_ (.A(apb_paddr[1]),
    .B(_q9_3_),
    .Y(_d9_4_));
 SDFHx1_ASAP7_75t_L \u_unit9.state_q[5]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d9_5_),
    .SE(scan_en_buffered),
    .SI(_q9_4_),
    .QN(_q9_5_));
 XOR2x2_ASAP7_75t_L _g9_5_ (.A(apb_paddr[2]),
    .B(_q9_4_),
    .Y(_d9_5_));
 SDFHx1_ASAP7_75t_L \u_unit9.state_q[6]$_DFFE_PP_  (.CLK(clknet_0),
    .D(_d9_6_),
    .SE(scan_en_buffered),
    .SI(_q9_5_),
    .QN(_q9_6_));
 XOR2x2_ASAP7_75t_L _g9_6_ (.A(apb_paddr[3]),
    .B(_q9_5_),
    .Y(_d9_6_));
 SDFHx2_ASAP7_75t_SL \u_unit9.state_q[7]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d9_7_),
    .SE(scan_en_buffered),
    .SI(_q9_6_),
    .QN(_q9_7_));
 XOR2x2_ASAP7_75t_L _g9_7_ (.A(apb_paddr[0]),
    .B(_q9_6_),
    .Y(_d9_7_));
 SDFHx1_ASAP7_75t_L \u_unit9.state_q[8]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d9_8_),
    .SE(scan_en_buffered),
    .SI(_q9_7_),
    .QN(_q9_8_));
 XOR2x2_ASAP7_75t_L _g9_8_ (.A(apb_paddr[1]),
    .B(_q9_7_),
    .Y(_d9_8_));
 SDFHx1_ASAP7_75t_L \u_unit9.state_q[9]$_DFFE_PP_  (.CLK(clknet_0),
    .D(_d9_9_),
    .SE(scan_en_buffered),
    .SI(_q9_8_),
    .QN(_q9_9_));
 XOR2x2_ASAP7_75t_L _g9_9_ (.A(apb_paddr[2]),
    .B(_q9_8_),
    .Y(_d9_9_));
 SDFHx1_ASAP7_75t_L \u_unit9.state_q[10]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d9_10_),
    .SE(scan_en_buffered),
    .SI(_q9_9_),
    .QN(_q9_10_));
 XOR2x2_ASAP7_75t_L _g9_10_ (.A(apb_paddr[3]),
    .B(_q9_9_),
    .Y(_d9_10_));
 BUFx2_ASAP7_75t_L scan_out_buffer_9 (.A(_q9_10_),
    .Y(scan_out[9]));
 BUFx2_ASAP7_75t_L scan_in_buffer_10 (.A(scan_in[10]),
    .Y(scan_in_buffered_10));
 SDFHx1_ASAP7_75t_L \u_unit10.state_q[0]$_DFFE_PP_  (.CLK(clknet_0),
    .D(_d10_0_),
    .SE(scan_en_buffered),
    .SI(scan_in_buffered_10),
    .QN(_q10_0_));
 NAND2x1_ASAP7_75t_L _g10_0_ (.A(apb_paddr[2]),
    .B(_q10_11_),
    .Y(_d10_0_));
 SDFHx1_ASAP7_75t_L \u_unit10.state_q[1]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d10_1_),
    .SE(scan_en_buffered),
    .SI(_q10_0_),
    .QN(_q10_1_));
 XOR2x2_ASAP7_75t_L _g10_1_ (.A(apb_paddr[3]),
    .B(_q10_0_),
    .Y(_d10_1_));
 SDFHx2_ASAP7_75t_SL \u_unit10.state_q[2]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d10_2_),
    .SE(scan_en_buffered),
    .SI(_q10_1_),
    .QN(_q10_2_));
 XOR2x2_ASAP7_75t_L _g10_2_ (.A(apb_paddr[0]),
    .B(_q10_1_),
    .Y(_d10_2_));
 SDFHx1_ASAP7_75t_L \u_unit10.state_q[3]$_DFFE_PP_  (.CLK(clknet_0),
    .D(_d10_3_),
    .SE(scan_en_buffered),
    .SI(_q10_2_),
    .QN(_q10_3_));
 XOR2x2_ASAP7_75t_L _g10_3_ (.A(apb_paddr[1]),
    .B(_q10_2_),
    .Y(_d10_3_));
 SDFHx1_ASAP7_75t_L \u_unit10.state_q[4]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d10_4_),
    .SE(scan_en_buffered),
    .SI(_q10_3_),
    .QN(_q10_4_));
 XOR2x2_ASAP7_75t_L _g10_4_ (.A(apb_paddr[2]),
    .B(_q10_3_),
    .Y(_d10_4_));
 SDFHx1_ASAP7_75t_L \u_unit10.state_q[5]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d10_5_),
    .SE(scan_en_buffered),
    .SI(_q10_4_),
    .QN(_q10_5_));
 XOR2x2_ASAP7_75t_L _g10_5_ (.A(apb_paddr[3]),
    .B(_q10_4_),
    .Y(_d10_5_));
 SDFHx2_ASAP7_75t_SL \u_unit10.state_q[6]$_DFFE_PP_  (.CLK(clknet_0),
    .D(_d10_6_),
    .SE(scan_en_buffered),
    .SI(_q10_5_),
    .QN(_q10_6_));
 XOR2x2_ASAP7_75t_L _g10_6_ (.A(apb_paddr[0]),
    .B(_q10_5_),
    .Y(_d10_6_));
 SDFHx1_ASAP7_75t_L \u_unit10.state_q[7]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d10_7_),
    .SE(scan_en_buffered),
    .SI(_q10_6_),
    .QN(_q10_7_));
 XOR2x2_ASAP7_75t_L _g10_7_ (.A(apb_paddr[1]),
    .B(_q10_6_),
    .Y(_d10_7_));
 SDFHx1_ASAP7_75t_L \u_unit10.state_q[8]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d10_8_),
    .SE(scan_en_buffered),
    .SI(_q10_7_),
    .QN(_q10_8_));
 XOR2x2_ASAP7_75t_L _g10_8_ (.A(apb_paddr[2]),
    .B(_q10_7_),
    .Y(_d10_8_));
 SDFHx1_ASAP7_75t_L \u_unit10.state_q[9]$_DFFE_PP_  (.CLK(clknet_0),
    .D(_d10_9_),
    .SE(scan_en_buffered),
    .SI(_q10_8_),
    .QN(_q10_9_));
 XOR2x2_ASAP7_75t_L _g10_9_ (.A(apb_paddr[3]),
    .B(_q10_8_),
    .Y(_d10_9_));
 SDFHx2_ASAP7_75t_SL \u_unit10.state_q[10]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d10_10_),
    .SE(scan_en_buffered),
    .SI(_q10_9_),
    .QN(_q10_10_));
 XOR2x2_ASAP7_75t_L _g10_10_ (.A(apb_paddr[0]),
    .B(_q10_9_),
    .Y(_d10_10_));
 SDFHx1_ASAP7_75t_L \u_unit10.state_q[11]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d10_11_),
    .SE(scan_en_buffered),
    .SI(_q10_10_),
    .QN(_q10_11_));
 XOR2x2_ASAP7_75t_L _g10_11_ (.A(apb_paddr[1]),
    .B(_q10_10_),
    .Y(_d10_11_));
 BUFx2_ASAP7_75t_L scan_out_buffer_10 (.A(_q10_11_),
    .Y(scan_out[10]));
 BUFx2_ASAP7_75t_L scan_in_buffer_11 (.A(scan_in[11]),
    .Y(scan_in_buffered_11));
 SDFHx1_ASAP7_75t_L \u_unit11.state_q[0]$_DFFE_PP_  (.CLK(clknet_0),
    .D(_d11_0_),
    .SE(scan_en_buffered),
    .SI(scan_in_buffered_11),
    .QN(_q11_0_));
 NAND2x1_ASAP7_75t_L _g11_0_ (.A(apb_paddr[3]),
    .B(_q11_12_),
    .Y(_d11_0_));
 SDFHx2_ASAP7_75t_SL \u_unit11.state_q[1]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d11_1_),
    .SE(scan_en_buffered),
    .SI(_q11_0_),
    .QN(_q11_1_));
 XOR2x2_ASAP7_75t_L _g11_1_ (.A(apb_paddr[0]),
    .B(_q11_0_),
    .Y(_d11_1_));
 SDFHx1_ASAP7_75t_L \u_unit11.state_q[2]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d11_2_),
    .SE(scan_en_buffered),
    .SI(_q11_1_),
    .QN(_q11_2_));
 XOR2x2_ASAP7_75t_L _g11_2_ (.A(apb_paddr[1]),
    .B(_q11_1_),
    .Y(_d11_2_));
 SDFHx1_ASAP7_75t_L \u_unit11.state_q[3]$_DFFE_PP_  (.CLK(clknet_0),
    .D(_d11_3_),
    .SE(scan_en_buffered),
    .SI(_q11_2_),
    .QN(_q11_3_));
 XOR2x2_ASAP7_75t_L _g11_3_ (.A(apb_paddr[2]),
    .B(_q11_2_),
    .Y(_d11_3_));
 SDFHx1_ASAP7_75t_L \u_unit11.state_q[4]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d11_4_),
    .SE(scan_en_buffered),
    .SI(_q11_3_),
    .QN(_q11_4_));
 XOR2x2_ASAP7_75t_L _g11_4_ (.A(apb_paddr[3]),
    .B(_q11_3_),
    .Y(_d11_4_));
 SDFHx2_ASAP7_75t_SL \u_unit11.state_q[5]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d11_5_),
    .SE(scan_en_buffered),
    .SI(_q11_4_),
    .QN(_q11_5_));
 XOR2x2_ASAP7_75t_L _g11_5_ (.A(apb_paddr[0]),
    .B(_q11_4_),
    .Y(_d11_5_));
 SDFHx1_ASAP7_75t_L \u_unit11.state_q[6]$_DFFE_PP_  (.CLK(clknet_0),
    .D(_d11_6_),
    .SE(scan_en_buffered),
    .SI(_q11_5_),
    .QN(_q11_6_));
 XOR2x2_ASAP7_75t_L _g11_6_ (.A(apb_paddr[1]),
    .B(_q11_5_),
    .Y(_d11_6_));
 SDFHx1_ASAP7_75t_L \u_unit11.state_q[7]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d11_7_),
    .SE(scan_en_buffered),
    .SI(_q11_6_),
    .QN(_q11_7_));
 XOR2x2_ASAP7_75t_L _g11_7_ (.A(apb_paddr[2]),
    .B(_q11_6_),
    .Y(_d11_7_));
 SDFHx1_ASAP7_75t_L \u_unit11.state_q[8]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d11_8_),
    .SE(scan_en_buffered),
    .SI(_q11_7_),
    .QN(_q11_8_));
 XOR2x2_ASAP7_75t_L _g11_8_ (.A(apb_paddr[3]),
    .B(_q11_7_),
    .Y(_d11_8_));
 SDFHx2_ASAP7_75t_SL \u_unit11.state_q[9]$_DFFE_PP_  (.CLK(clknet_0),
    .D(_d11_9_),
    .SE(scan_en_buffered),
    .SI(_q11_8_),
    .QN(_q11_9_));
 XOR2x2_ASAP7_75t_L _g11_9_ (.A(apb_paddr[0]),
    .B(_q11_8_),
    .Y(_d11_9_));
 SDFHx1_ASAP7_75t_L \u_unit11.state_q[10]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d11_10_),
    .SE(scan_en_buffered),
    .SI(_q11_9_),
    .QN(_q11_10_));
 XOR2x2_ASAP7_75t_L _g11_10_ (.A(apb_paddr[1]),
    .B(_q11_9_),
    .Y(_d11_10_));
 SDFHx1_ASAP7_75t_L \u_unit11.state_q[11]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d11_11_),
    .SE(scan_en_buffered),
    .SI(_q11_10_),
    .QN(_q11_11_));
 XOR2x2_ASAP7_75t_L _g11_11_ (.A(apb_paddr[2]),
    .B(_q11_10_),
    .Y(_d11_11_));
 SDFHx1_ASAP7_75t_L \u_unit11.state_q[12]$_DFFE_PP_  (.CLK(clknet_0),
    .D(_d11_12_),
    .SE(scan_en_buffered),
    .SI(_q11_11_),
    .QN(_q11_12_));
 XOR2x2_ASAP7_75t_L _g11_12_ (.A(apb_paddr[3]),
    .B(_q11_11_),
    .Y(_d11_12_));
 BUFx2_ASAP7_75t_L scan_out_buffer_11 (.A(_q11_12_),
    .Y(scan_out[11]));
 BUFx2_ASAP7_75t_L scan_in_buffer_12 (.A(scan_in[12]),
    .Y(scan_in_buffered_12));
 SDFHx2_ASAP7_75t_SL \u_unit12.state_q[0]$_DFFE_PP_  (.CLK(clknet_0),
    .D(_d12_0_),
    .SE(scan_en_buffered),
    .SI(scan_in_buffered_12),
    .QN(_q12_0_));
 NAND2x1_ASAP7_75t_L _g12_0_ (.A(apb_paddr[0]),
    .B(_q12_13_),
    .Y(_d12_0_));
 SDFHx1_ASAP7_75t_L \u_unit12.state_q[1]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d12_1_),
    .SE(scan_en_buffered),
    .SI(_q12_0_),
    .QN(_q12_1_));
 XOR2x2_ASAP7_75t_L _g12_1_ (.A(apb_paddr[1]),
    .B(_q12_0_),
    .Y(_d12_1_));
 SDFHx1_ASAP7_75t_L \u_unit12.state_q[2]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d12_2_),
    .SE(scan_en_buffered),
    .SI(_q12_1_),
    .QN(_q12_2_));
 XOR2x2_ASAP7_75t_L _g12_2_ (.A(apb_paddr[2]),
    .B(_q12_1_),
    .Y(_d12_2_));
 SDFHx1_ASAP7_75t_L \u_unit12.state_q[3]$_DFFE_PP_  (.CLK(clknet_0),
    .D(_d12_3_),
    .SE(scan_en_buffered),
    .SI(_q12_2_),
    .QN(_q12_3_));
 XOR2x2_ASAP7_75t_L _g12_3_ (.A(apb_paddr[3]),
    .B(_q12_2_),
    .Y(_d12_3_));
 SDFHx2_ASAP7_75t_SL \u_unit12.state_q[4]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d12_4_),
    .SE(scan_en_buffered),
    .SI(_q12_3_),
    .QN(_q12_4_));
 XOR2x2_ASAP7_75t_L _g12_4_ (.A(apb_paddr[0]),
    .B(_q12_3_),
    .Y(_d12_4_));
 SDFHx1_ASAP7_75t_L \u_unit12.state_q[5]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d12_5_),
    .SE(scan_en_buffered),
    .SI(_q12_4_),
    .QN(_q12_5_));
 XOR2x2_ASAP7_75t_L _g12_5_ (.A(apb_paddr[1]),
    .B(_q12_4_),
    .Y(_d12_5_));
 SDFHx1_ASAP7_75t_L \u_unit12.state_q[6]$_DFFE_PP_  (.CLK(clknet_0),
    .D(_d12_6_),
    .SE(scan_en_buffered),
    .SI(_q12_5_),
    .QN(_q12_6_));
 XOR2x2_ASAP7_75t_L _g12_6_ (.A(apb_paddr[2]),
    .B(_q12_5_),
    .Y(_d12_6_));
 SDFHx1_ASAP7_75t_L \u_unit12.state_q[7]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d12_7_),
    .SE(scan_en_buffered),
    .SI(_q12_6_),
    .QN(_q12_7_));
 XOR2x2_ASAP7_75t_L _g12_7_ (.A(apb_paddr[3]),
    .B(_q12_6_),
    .Y(_d12_7_));
 SDFHx2_ASAP7_75t_SL \u_unit12.state_q[8]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d12_8_),
    .SE(scan_en_buffered),
    .SI(_q12_7_),
    .QN(_q12_8_));
 XOR2x2_ASAP7_75t_L _g12_8_ (.A(apb_paddr[0]),
    .B(_q12_7_),
    .Y(_d12_8_));
 SDFHx1_ASAP7_75t_L \u_unit12.state_q[9]$_DFFE_PP_  (.CLK(clknet_0),
    .D(_d12_9_),
    .SE(scan_en_buffered),
    .SI(_q12_8_),
    .QN(_q12_9_));
 XOR2x2_ASAP7_75t_L _g12_9_ (.A(apb_paddr[1]),
    .B(_q12_8_),
    .Y(_d12_9_));
 SDFHx1_ASAP7_75t_L \u_unit12.state_q[10]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d12_10_),
    .SE(scan_en_buffered),
    .SI(_q12_9_),
    .QN(_q12_10_));
 XOR2x2_ASAP7_75t_L _g12_10_ (.A(apb_paddr[2]),
    .B(_q12_9_),
    .Y(_d12_10_));
 SDFHx1_ASAP7_75t_L \u_unit12.state_q[11]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d12_11_),
    .SE(scan_en_buffered),
    .SI(_q12_10_),
    .QN(_q12_11_));
 XOR2x2_ASAP7_75t_L _g12_11_ (.A(apb_paddr[3]),
    .B(_q12_10_),
    .Y(_d12_11_));
 SDFHx2_ASAP7_75t_SL \u_unit12.state_q[12]$_DFFE_PP_  (.CLK(clknet_0),
    .D(_d12_12_),
    .SE(scan_en_buffered),
    .SI(_q12_11_),
    .QN(_q12_12_));
 XOR2x2_ASAP7_75t_L _g12_12_ (.A(apb_paddr[0]),
    .B(_q12_11_),
    .Y(_d12_12_));
 SDFHx1_ASAP7_75t_L \u_unit12.state_q[13]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d12_13_),
    .SE(scan_en_buffered),
    .SI(_q12_12_),
    .QN(_q12_13_));
 XOR2x2_ASAP7_75t_L _g12_13_ (.A(apb_paddr[1]),
    .B(_q12_12_),
    .Y(_d12_13_));
 BUFx2_ASAP7_75t_L scan_out_buffer_12 (.A(_q12_13_),
    .Y(scan_out[12]));
 BUFx2_ASAP7_75t_L scan_in_buffer_13 (.A(scan_in[13]),
    .Y(scan_in_buffered_13));
 SDFHx1_ASAP7_75t_L \u_unit13.state_q[0]$_DFFE_PP_  (.CLK(clknet_0),
    .D(_d13_0_),
    .SE(scan_en_buffered),
    .SI(scan_in_buffered_13),
    .QN(_q13_0_));
 NAND2x1_ASAP7_75t_L _g13_0_ (.A(apb_paddr[1]),
    .B(_q13_14_),
    .Y(_d13_0_));
 SDFHx1_ASAP7_75t_L \u_unit13.state_q[1]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d13_1_),
    .SE(scan_en_buffered),
    .SI(_q13_0_),
    .QN(_q13_1_));
 XOR2x2_ASAP7_75t_L _g13_1_ (.A(apb_paddr[2]),
    .B(_q13_0_),
    .Y(_d13_1_));
 SDFHx1_ASAP7_75t_L \u_unit13.state_q[2]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d13_2_),
    .SE(scan_en_buffered),
    .SI(_q13_1_),
    .QN(_q13_2_));
 XOR2x2_ASAP7_75t_L _g13_2_ (.A(apb_paddr[3]),
    .B(_q13_1_),
    .Y(_d13_2_));
 SDFHx2_ASAP7_75t_SL \u_unit13.state_q[3]$_DFFE_PP_  (.CLK(clknet_0),
    .D(_d13_3_),
    .SE(scan_en_buffered),
    .SI(_q13_2_),
    .QN(_q13_3_));
 XOR2x2_ASAP7_75t_L _g13_3_ (.A(apb_paddr[0]),
    .B(_q13_2_),
    .Y(_d13_3_));
 SDFHx1_ASAP7_75t_L \u_unit13.state_q[4]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d13_4_),
    .SE(scan_en_buffered),
    .SI(_q13_3_),
    .QN(_q13_4_));
 XOR2x2_ASAP7_75t_L _g13_4_ (.A(apb_paddr[1]),
    .B(_q13_3_),
    .Y(_d13_4_));
 SDFHx1_ASAP7_75t_L \u_unit13.state_q[5]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d13_5_),
    .SE(scan_en_buffered),
    .SI(_q13_4_),
    .QN(_q13_5_));
 XOR2x2_ASAP7_75t_L _g13_5_ (.A(apb_paddr[2]),
    .B(_q13_4_),
    .Y(_d13_5_));
 SDFHx1_ASAP7_75t_L \u_unit13.state_q[6]$_DFFE_PP_  (.CLK(clknet_0),
    .D(_d13_6_),
    .SE(scan_en_buffered),
    .SI(_q13_5_),
    .QN(_q13_6_));
 XOR2x2_ASAP7_75t_L _g13_6_ (.A(apb_paddr[3]),
    .B(_q13_5_),
    .Y(_d13_6_));
 SDFHx2_ASAP7_75t_SL \u_unit13.state_q[7]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d13_7_),
    .SE(scan_en_buffered),
    .SI(_q13_6_),
    .QN(_q13_7_));
 XOR2x2_ASAP7_75t_L _g13_7_ (.A(apb_paddr[0]),
    .B(_q13_6_),
    .Y(_d13_7_));
 SDFHx1_ASAP7_75t_L \u_unit13.state_q[8]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d13_8_),
    .SE(scan_en_buffered),
    .SI(_q13_7_),
    .QN(_q13_8_));
 XOR2x2_ASAP7_75t_L _g13_8_ (.A(apb_paddr[1]),
    .B(_q13_7_),
    .Y(_d13_8_));
 SDFHx1_ASAP7_75t_L \u_unit13.state_q[9]$_DFFE_PP_  (.CLK(clknet_0),
    .D(_d13_9_),
    .SE(scan_en_buffered),
    .SI(_q13_8_),
    .QN(_q13_9_));
 XOR2x2_ASAP7_75t_L _g13_9_ (.A(apb_paddr[2]),
    .B(_q13_8_),
    .Y(_d13_9_));
 SDFHx1_ASAP7_75t_L \u_unit13.state_q[10]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d13_10_),
    .SE(scan_en_buffered),
    .SI(_q13_9_),
    .QN(_q13_10_));
 XOR2x2_ASAP7_75t_L _g13_10_ (.A(apb_paddr[3]),
    .B(_q13_9_),
    .Y(_d13_10_));
 SDFHx2_ASAP7_75t_SL \u_unit13.state_q[11]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d13_11_),
    .SE(scan_en_buffered),
    .SI(_q13_10_),
    .QN(_q13_11_));
 XOR2x2_ASAP7_75t_L _g13_11_ (.A(apb_paddr[0]),
    .B(_q13_10_),
    .Y(_d13_11_));
 SDFHx1_ASAP7_75t_L \u_unit13.state_q[12]$_DFFE_PP_  (.CLK(clknet_0),
    .D(_d13_12_),
    .SE(scan_en_buffered),
    .SI(_q13_11_),
    .QN(_q13_12_));
 XOR2x2_ASAP7_75t_L _g13_12_ (.A(apb_paddr[1]),
    .B(_q13_11_),
    .Y(_d13_12_));
 SDFHx1_ASAP7_75t_L \u_unit13.state_q[13]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d13_13_),
    .SE(scan_en_buffered),
    .SI(_q13_12_),
    .QN(_q13_13_));
 XOR2x2_ASAP7_75t_L _g13_13_ (.A(apb_paddr[2]),
    .B(_q13_12_),
    .Y(_d13_13_));
 SDFHx1_ASAP7_75t_L \u_unit13.state_q[14]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d13_14_),
    .SE(scan_en_buffered),
    .SI(_q13_13_),
    .QN(_q13_14_));
 XOR2x2_ASAP7_75t_L _g13_14_ (.A(apb_paddr[3]),
    .B(_q13_13_),
    .Y(_d13_14_));
 BUFx2_ASAP7_75t_L scan_out_buffer_13 (.A(_q13_14_),
    .Y(scan_out[13]));
 BUFx2_ASAP7_75t_L scan_in_buffer_14 (.A(scan_in[14]),
    .Y(scan_in_buffered_14));
 SDFHx1_ASAP7_75t_L \u_unit14.state_q[0]$_DFFE_PP_  (.CLK(clknet_0),
    .D(_d14_0_),
    .SE(scan_en_buffered),
    .SI(scan_in_buffered_14),
    .QN(_q14_0_));
 NAND2x1_ASAP7_75t_L _g14_0_ (.A(apb_paddr[2]),
    .B(_q14_15_),
    .Y(_d14_0_));
 SDFHx1_ASAP7_75t_L \u_unit14.state_q[1]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d14_1_),
    .SE(scan_en_buffered),
    .SI(_q14_0_),
    .QN(_q14_1_));
 XOR2x2_ASAP7_75t_L _g14_1_ (.A(apb_paddr[3]),
    .B(_q14_0_),
    .Y(_d14_1_));
 SDFHx2_ASAP7_75t_SL \u_unit14.state_q[2]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d14_2_),
    .SE(scan_en_buffered),
    .SI(_q14_1_),
    .QN(_q14_2_));
 XOR2x2_ASAP7_75t_L _g14_2_ (.A(apb_paddr[0]),
    .B(_q14_1_),
    .Y(_d14_2_));
 SDFHx1_ASAP7_75t_L \u_unit14.state_q[3]$_DFFE_PP_  (.CLK(clknet_0),
    .D(_d14_3_),
    .SE(scan_en_buffered),
    .SI(_q14_2_),
    .QN(_q14_3_));
 XOR2x2_ASAP7_75t_L _g14_3_ (.A(apb_paddr[1]),
    .B(_q14_2_),
    .Y(_d14_3_));
 SDFHx1_ASAP7_75t_L \u_unit14.state_q[4]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d14_4_),
    .SE(scan_en_buffered),
    .SI(_q14_3_),
    .QN(_q14_4_));
 XOR2x2_ASAP7_75t_L _g14_4_ (.A(apb_paddr[2]),
    .B(_q14_3_),
    .Y(_d14_4_));
 SDFHx1_ASAP7_75t_L \u_unit14.state_q[5]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d14_5_),
    .SE(scan_en_buffered),
    .SI(_q14_4_),
    .QN(_q14_5_));
 XOR2x2_ASAP7_75t_L _g14_5_ (.A(apb_paddr[3]),
    .B(_q14_4_),
    .Y(_d14_5_));
 SDFHx2_ASAP7_75t_SL \u_unit14.state_q[6]$_DFFE_PP_  (.CLK(clknet_0),
    .D(_d14_6_),
    .SE(scan_en_buffered),
    .SI(_q14_5_),
    .QN(_q14_6_));
 XOR2x2_ASAP7_75t_L _g14_6_ (.A(apb_paddr[0]),
    .B(_q14_5_),
    .Y(_d14_6_));
 SDFHx1_ASAP7_75t_L \u_unit14.state_q[7]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d14_7_),
    .SE(scan_en_buffered),
    .SI(_q14_6_),
    .QN(_q14_7_));
 XOR2x2_ASAP7_75t_L _g14_7_ (.A(apb_paddr[1]),
    .B(_q14_6_),
    .Y(_d14_7_));
 SDFHx1_ASAP7_75t_L \u_unit14.state_q[8]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d14_8_),
    .SE(scan_en_buffered),
    .SI(_q14_7_),
    .QN(_q14_8_));
 XOR2x2_ASAP7_75t_L _g14_8_ (.A(apb_paddr[2]),
    .B(_q14_7_),
    .Y(_d14_8_));
 SDFHx1_ASAP7_75t_L \u_unit14.state_q[9]$_DFFE_PP_  (.CLK(clknet_0),
    .D(_d14_9_),
    .SE(scan_en_buffered),
    .SI(_q14_8_),
    .QN(_q14_9_));
 XOR2x2_ASAP7_75t_L _g14_9_ (.A(apb_paddr[3]),
    .B(_q14_8_),
    .Y(_d14_9_));
 SDFHx2_ASAP7_75t_SL \u_unit14.state_q[10]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d14_10_),
    .SE(scan_en_buffered),
    .SI(_q14_9_),
    .QN(_q14_10_));
 XOR2x2_ASAP7_75t_L _g14_10_ (.A(apb_paddr[0]),
    .B(_q14_9_),
    .Y(_d14_10_));
 SDFHx1_ASAP7_75t_L \u_unit14.state_q[11]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d14_11_),
    .SE(scan_en_buffered),
    .SI(_q14_10_),
    .QN(_q14_11_));
 XOR2x2_ASAP7_75t_L _g14_11_ (.A(apb_paddr[1]),
    .B(_q14_10_),
    .Y(_d14_11_));
 SDFHx1_ASAP7_75t_L \u_unit14.state_q[12]$_DFFE_PP_  (.CLK(clknet_0),
    .D(_d14_12_),
    .SE(scan_en_buffered),
    .SI(_q14_11_),
    .QN(_q14_12_));
 XOR2x2_ASAP7_75t_L _g14_12_ (.A(apb_paddr[2]),
    .B(_q14_11_),
    .Y(_d14_12_));
 SDFHx1_ASAP7_75t_L \u_unit14.state_q[13]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d14_13_),
    .SE(scan_en_buffered),
    .SI(_q14_12_),
    .QN(_q14_13_));
 XOR2x2_ASAP7_75t_L _g14_13_ (.A(apb_paddr[3]),
    .B(_q14_12_),
    .Y(_d14_13_));
 SDFHx2_ASAP7_75t_SL \u_unit14.state_q[14]$_DFFE_PP_  (.CLK(clknet_1),
    .D(_d14_14_),
    .SE(scan_en_buffered),
    .SI(_q14_13_),
    .QN(_q14_14_));
 XOR2x2_ASAP7_75t_L _g14_14_ (.A(apb_paddr[0]),
    .B(_q14_13_),
    .Y(_d14_14_));
 SDFHx1_ASAP7_75t_L \u_unit14.state_q[15]$_DFFE_PP_  (.CLK(clknet_0),
    .D(_d14_15_),
    .SE(scan_en_buffered),
    .SI(_q14_14_),
    .QN(_q14_15_));
 XOR2x2_ASAP7_75t_L _g14_15_ (.A(apb_paddr[1]),
    .B(_q14_14_),
    .Y(_d14_15_));
 BUFx2_ASAP7_75t_L scan_out_buffer_14 (.A(_q14_15_),
    .Y(scan_out[14]));
 BUFx2_ASAP7_75t_L scan_in_buffer_15 (.A(scan_in[15]),
    .Y(scan_in_buffered_15));
 SDFHx1_ASAP7_75t_L \u_unit15.state_q[0]$_DFFE_PP_  (.CLK(pclknet_0),
    .D(_d15_0_),
    .SE(scan_en_buffered),
    .SI(scan_in_buffered_15),
    .QN(_q15_0_));
 NAND2x1_ASAP7_75t_L _g15_0_ (.A(apb_paddr[3]),
    .B(_q15_4_),
    .Y(_d15_0_));
 SDFHx2_ASAP7_75t_SL \u_unit15.state_q[1]$_DFFE_PP_  (.CLK(pclknet_0),
    .D(_d15_1_),
    .SE(scan_en_buffered),
    .SI(_q15_0_),
    .QN(_q15_1_));
 XOR2x2_ASAP7_75t_L _g15_1_ (.A(apb_paddr[0]),
    .B(_q15_0_),
    .Y(_d15_1_));
 SDFHx1_ASAP7_75t_L \u_unit15.state_q[2]$_DFFE_PP_  (.CLK(pclknet_0),
    .D(_d15_2_),
    .SE(scan_en_buffered),
    .SI(_q15_1_),
    .QN(_q15_2_));
 XOR2x2_ASAP7_75t_L _g15_2_ (.A(apb_paddr[1]),
    .B(_q15_1_),
    .Y(_d15_2_));
 SDFHx1_ASAP7_75t_L \u_unit15.state_q[3]$_DFFE_PP_  (.CLK(pclknet_0),
    .D(_d15_3_),
    .SE(scan_en_buffered),
    .SI(_q15_2_),
    .QN(_q15_3_));
 XOR2x2_ASAP7_75t_L _g15_3_ (.A(apb_paddr[2]),
    .B(_q15_2_),
    .Y(_d15_3_));
 SDFHx1_ASAP7_75t_L \u_unit15.state_q[4]$_DFFE_PP_  (.CLK(pclknet_0),
    .D(_d15_4_),
    .SE(scan_en_buffered),
    .SI(_q15_3_),
    .QN(_q15_4_));
 XOR2x2_ASAP7_75t_L _g15_4_ (.A(apb_paddr[3]),
    .B(_q15_3_),
    .Y(_d15_4_));
 BUFx2_ASAP7_75t_L scan_out_buffer_15 (.A(_q15_4_),
    .Y(scan_out[15]));
 AND2x2_ASAP7_75t_L _enable_a_ (.A(_q3_1_),
    .B(apb_paddr[0]),
    .Y(gate_enable_a));
 OR2x2_ASAP7_75t_L _enable_b_ (.A(_q4_0_),
    .B(apb_paddr[1]),
    .Y(gate_enable_b));
 AO21x1_ASAP7_75t_L _out_ (.A1(_q0_1_),
    .A2(_q5_3_),
    .B(_q15_4_),
    .Y(data_out_net));
 BUFx2_ASAP7_75t_L output_buffer (.A(data_out_net),
    .Y(apb_pready));
endmodule
