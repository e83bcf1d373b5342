module svr (clk_core,
    adc_s1_data,
    dec_out);
 input clk_core;
 input [0:0] adc_s1_data;
 output dec_out;

 wire clknet;
 wire clkhalf;
 wire bank_rclk;
 wire bank_wclk;
 wire net1;
 wire capture_q;
 wire pfb_d;
 wire pfb_q;
 wire shared_d;
 wire shared_buffered;
 wire dft_q;
 wire tap_q;
 wire bus_q;
 wire bus_d;
 wire bus_buffered;
 wire lane_dec;
 wire gather_q;
 wire spare_0_low;
 wire spare_0_out;
 wire tie_low;
 wire gate_tie_low;

 BUFx12f_ASAP7_75t_L clkbuf_0_clk_core (.A(clk_core),
    .Y(clknet));
 ICGx2_ASAP7_75t_L \u_clock_ctrl.u_half_gate.u_icg  (.CLK(clknet),
    .ENA(tap_q),
    .SE(gate_tie_low),
    .GCLK(clkhalf));
 BUFx12f_ASAP7_75t_L \u_tap_bank0.u_ram_rclk_buffer  (.A(clknet),
    .Y(bank_rclk));
 BUFx12f_ASAP7_75t_L \u_tap_bank0.u_ram_wclk_buffer  (.A(clkhalf),
    .Y(bank_wclk));
 BUFx2_ASAP7_75t_L input1 (.A(adc_s1_data[0]),
    .Y(net1));
 SDFHx1_ASAP7_75t_L \u_channelizer.u_adc_capture.s1[0]$_DFF_P_  (.CLK(clknet),
    .D(net1),
    .QN(capture_q));
 INVx1_ASAP7_75t_L _100_ (.A(capture_q),
    .Y(pfb_d));
 SDFHx1_ASAP7_75t_L \u_channelizer.g_component[0].u_pfb.acc$_DFF_P_  (.CLK(clknet),
    .D(pfb_d),
    .QN(pfb_q));
 NAND2xp5_ASAP7_75t_L _101_ (.A(pfb_q),
    .B(capture_q),
    .Y(shared_d));
 BUFx2_ASAP7_75t_L rebuffer5 (.A(shared_d),
    .Y(shared_buffered));
 SDFHx1_ASAP7_75t_L \u_channelizer.g_component[0].u_dft10.bin$_DFF_P_  (.CLK(clknet),
    .D(shared_buffered),
    .QN(dft_q));
 SDFHx1_ASAP7_75t_L \u_tap_ctrl.state$_DFF_P_  (.CLK(clknet),
    .D(shared_buffered),
    .QN(tap_q));
 SDFHx1_ASAP7_75t_L \u_channelizer.sc_data[0]$_DFF_P_  (.CLK(clknet),
    .D(dft_q),
    .QN(bus_q));
 INVx1_ASAP7_75t_L _102_ (.A(bus_q),
    .Y(bus_d));
 BUFx4_ASAP7_75t_L rebuffer6 (.A(bus_d),
    .Y(bus_buffered));
 svr_lane u_lane0 (.clk_core(clknet),
    .sc_data(bus_buffered),
    .tap_load_valid(tie_low),
    .dec_data(lane_dec));
 SDFHx1_ASAP7_75t_L \u_gather.out$_DFF_P_  (.CLK(clkhalf),
    .D(lane_dec),
    .QN(gather_q));
 BUFx2_ASAP7_75t_L output7 (.A(gather_q),
    .Y(dec_out));
 fakeregfile_64x64 \u_tap_bank0.u_ram  (.rclk(bank_rclk),
    .wclk(bank_wclk),
    .ren_in(tap_q),
    .wen_in(tie_low));
 TIELOx1_ASAP7_75t_L spare_0_tie (.L(spare_0_low));
 INVx1_ASAP7_75t_L spare_0_inv (.A(spare_0_low),
    .Y(spare_0_out));
 TIELOx1_ASAP7_75t_L svr_7 (.L(tie_low));
 TIELOx1_ASAP7_75t_L svr_8 (.L(gate_tie_low));
endmodule
