// Stand-in for a stitched netlist with 16 short chains and six faults: chain 3
// has one flop more than its report line, chain 6 ends in an inverter, scan_out[9]
// is driven from the end of chain 10, the clock gate of chain 12 has its test
// enable tied low, the last flop of chain 15 is on core_clk, and one scan flop is
// in no chain. A tied-off spare flop is left out of the count.
module amv (core_clk, cfg_clk, byp_clk, core_rst_n, cfg_rst_n, byp_rst_n, ci_valid, ci_ready, ci_data,
  fo_valid, fo_ready, fo_data, byp_in_valid, byp_in_data, byp_out_valid, byp_out_data,
  axi_awvalid, axi_awready, axi_awaddr, axi_wvalid, axi_wready, axi_wdata, axi_wstrb,
  axi_bvalid, axi_bready, axi_bresp, axi_arvalid, axi_arready, axi_araddr,
  axi_rvalid, axi_rready, axi_rdata, axi_rresp, scan_en, scan_in, scan_out);
 input core_clk, cfg_clk, byp_clk, core_rst_n, cfg_rst_n, byp_rst_n;
 input ci_valid, fo_ready, byp_in_valid, axi_awvalid, axi_wvalid, axi_bready, axi_arvalid, axi_rready, scan_en;
 output ci_ready, fo_valid, byp_out_valid, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid;
 input [191:0] ci_data;
 output [319:0] fo_data;
 input [511:0] byp_in_data;
 output [511:0] byp_out_data;
 input [11:0] axi_awaddr, axi_araddr;
 input [31:0] axi_wdata;
 input [3:0] axi_wstrb;
 output [1:0] axi_bresp, axi_rresp;
 output [31:0] axi_rdata;
 input [15:0] scan_in;
 output [15:0] scan_out;

 wire low, core_gated, cfg_gated, spare;
 wire n0_0, n0_1;
 wire n1_0, n1_1, n1_2;
 wire n2_0, n2_1, n2_2, n2_3;
 wire n3_0, n3_1, n3_2;
 wire n4_0, n4_1, n4_2;
 wire n5_0, n5_1, n5_2, n5_3;
 wire n6_0, n6_1;
 wire n7_0, n7_1, n7_2;
 wire n8_0, n8_1, n8_2, n8_3;
 wire n9_0, n9_1;
 wire n10_0, n10_1, n10_2;
 wire n11_0, n11_1, n11_2, n11_3;
 wire n12_0, n12_1;
 wire n13_0, n13_1, n13_2;
 wire n14_0, n14_1, n14_2, n14_3;
 wire n15_0, n15_1;

 TIELOx1_ASAP7_75t_L tie (.L(low));
 ICGx4_ASAP7_75t_L core_gate (.CLK(core_clk), .ENA(low), .SE(scan_en), .GCLK(core_gated));
 ICGx4_ASAP7_75t_L cfg_gate (.CLK(cfg_clk), .ENA(low), .SE(low), .GCLK(cfg_gated));

 SDFHx1_ASAP7_75t_L c0_0 (.CLK(core_gated), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(n0_0));
 SDFHx1_ASAP7_75t_L c0_1 (.CLK(core_gated), .D(low), .SE(scan_en), .SI(n0_0), .QN(n0_1));
 SDFHx1_ASAP7_75t_L c1_0 (.CLK(core_gated), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(n1_0));
 SDFHx1_ASAP7_75t_L c1_1 (.CLK(core_gated), .D(low), .SE(scan_en), .SI(n1_0), .QN(n1_1));
 SDFHx1_ASAP7_75t_L c1_2 (.CLK(core_gated), .D(low), .SE(scan_en), .SI(n1_1), .QN(n1_2));
 SDFHx1_ASAP7_75t_L c2_0 (.CLK(core_gated), .D(low), .SE(scan_en), .SI(scan_in[2]), .QN(n2_0));
 SDFHx1_ASAP7_75t_L c2_1 (.CLK(core_gated), .D(low), .SE(scan_en), .SI(n2_0), .QN(n2_1));
 SDFHx1_ASAP7_75t_L c2_2 (.CLK(core_gated), .D(low), .SE(scan_en), .SI(n2_1), .QN(n2_2));
 SDFHx1_ASAP7_75t_L c2_3 (.CLK(core_gated), .D(low), .SE(scan_en), .SI(n2_2), .QN(n2_3));
 SDFHx1_ASAP7_75t_L c3_0 (.CLK(core_gated), .D(low), .SE(scan_en), .SI(scan_in[3]), .QN(n3_0));
 SDFHx1_ASAP7_75t_L c3_1 (.CLK(core_gated), .D(low), .SE(scan_en), .SI(n3_0), .QN(n3_1));
 SDFHx1_ASAP7_75t_L c3_2 (.CLK(core_gated), .D(low), .SE(scan_en), .SI(n3_1), .QN(n3_2));
 SDFHx1_ASAP7_75t_L c4_0 (.CLK(core_gated), .D(low), .SE(scan_en), .SI(scan_in[4]), .QN(n4_0));
 SDFHx1_ASAP7_75t_L c4_1 (.CLK(core_gated), .D(low), .SE(scan_en), .SI(n4_0), .QN(n4_1));
 SDFHx1_ASAP7_75t_L c4_2 (.CLK(core_gated), .D(low), .SE(scan_en), .SI(n4_1), .QN(n4_2));
 SDFHx1_ASAP7_75t_L c5_0 (.CLK(core_gated), .D(low), .SE(scan_en), .SI(scan_in[5]), .QN(n5_0));
 SDFHx1_ASAP7_75t_L c5_1 (.CLK(core_gated), .D(low), .SE(scan_en), .SI(n5_0), .QN(n5_1));
 SDFHx1_ASAP7_75t_L c5_2 (.CLK(core_gated), .D(low), .SE(scan_en), .SI(n5_1), .QN(n5_2));
 SDFHx1_ASAP7_75t_L c5_3 (.CLK(core_gated), .D(low), .SE(scan_en), .SI(n5_2), .QN(n5_3));
 SDFHx1_ASAP7_75t_L c6_0 (.CLK(core_gated), .D(low), .SE(scan_en), .SI(scan_in[6]), .QN(n6_0));
 SDFHx1_ASAP7_75t_L c6_1 (.CLK(core_gated), .D(low), .SE(scan_en), .SI(n6_0), .QN(n6_1));
 SDFHx1_ASAP7_75t_L c7_0 (.CLK(core_gated), .D(low), .SE(scan_en), .SI(scan_in[7]), .QN(n7_0));
 SDFHx1_ASAP7_75t_L c7_1 (.CLK(core_gated), .D(low), .SE(scan_en), .SI(n7_0), .QN(n7_1));
 SDFHx1_ASAP7_75t_L c7_2 (.CLK(core_gated), .D(low), .SE(scan_en), .SI(n7_1), .QN(n7_2));
 SDFHx1_ASAP7_75t_L c8_0 (.CLK(core_gated), .D(low), .SE(scan_en), .SI(scan_in[8]), .QN(n8_0));
 SDFHx1_ASAP7_75t_L c8_1 (.CLK(core_gated), .D(low), .SE(scan_en), .SI(n8_0), .QN(n8_1));
 SDFHx1_ASAP7_75t_L c8_2 (.CLK(core_gated), .D(low), .SE(scan_en), .SI(n8_1), .QN(n8_2));
 SDFHx1_ASAP7_75t_L c8_3 (.CLK(core_gated), .D(low), .SE(scan_en), .SI(n8_2), .QN(n8_3));
 SDFHx1_ASAP7_75t_L c9_0 (.CLK(core_gated), .D(low), .SE(scan_en), .SI(scan_in[9]), .QN(n9_0));
 SDFHx1_ASAP7_75t_L c9_1 (.CLK(core_gated), .D(low), .SE(scan_en), .SI(n9_0), .QN(n9_1));
 SDFHx1_ASAP7_75t_L c10_0 (.CLK(core_gated), .D(low), .SE(scan_en), .SI(scan_in[10]), .QN(n10_0));
 SDFHx1_ASAP7_75t_L c10_1 (.CLK(core_gated), .D(low), .SE(scan_en), .SI(n10_0), .QN(n10_1));
 SDFHx1_ASAP7_75t_L c10_2 (.CLK(core_gated), .D(low), .SE(scan_en), .SI(n10_1), .QN(n10_2));
 SDFHx1_ASAP7_75t_L c11_0 (.CLK(core_gated), .D(low), .SE(scan_en), .SI(scan_in[11]), .QN(n11_0));
 SDFHx1_ASAP7_75t_L c11_1 (.CLK(core_gated), .D(low), .SE(scan_en), .SI(n11_0), .QN(n11_1));
 SDFHx1_ASAP7_75t_L c11_2 (.CLK(core_gated), .D(low), .SE(scan_en), .SI(n11_1), .QN(n11_2));
 SDFHx1_ASAP7_75t_L c11_3 (.CLK(core_gated), .D(low), .SE(scan_en), .SI(n11_2), .QN(n11_3));
 SDFHx1_ASAP7_75t_L c12_0 (.CLK(cfg_gated), .D(low), .SE(scan_en), .SI(scan_in[12]), .QN(n12_0));
 SDFHx1_ASAP7_75t_L c12_1 (.CLK(cfg_gated), .D(low), .SE(scan_en), .SI(n12_0), .QN(n12_1));
 SDFHx1_ASAP7_75t_L c13_0 (.CLK(cfg_clk), .D(low), .SE(scan_en), .SI(scan_in[13]), .QN(n13_0));
 SDFHx1_ASAP7_75t_L c13_1 (.CLK(cfg_clk), .D(low), .SE(scan_en), .SI(n13_0), .QN(n13_1));
 SDFHx1_ASAP7_75t_L c13_2 (.CLK(cfg_clk), .D(low), .SE(scan_en), .SI(n13_1), .QN(n13_2));
 SDFHx1_ASAP7_75t_L c14_0 (.CLK(byp_clk), .D(low), .SE(scan_en), .SI(scan_in[14]), .QN(n14_0));
 SDFHx1_ASAP7_75t_L c14_1 (.CLK(byp_clk), .D(low), .SE(scan_en), .SI(n14_0), .QN(n14_1));
 SDFHx1_ASAP7_75t_L c14_2 (.CLK(byp_clk), .D(low), .SE(scan_en), .SI(n14_1), .QN(n14_2));
 SDFHx1_ASAP7_75t_L c14_3 (.CLK(byp_clk), .D(low), .SE(scan_en), .SI(n14_2), .QN(n14_3));
 SDFHx1_ASAP7_75t_L c15_0 (.CLK(byp_clk), .D(low), .SE(scan_en), .SI(scan_in[15]), .QN(n15_0));
 SDFHx1_ASAP7_75t_L c15_1 (.CLK(core_gated), .D(low), .SE(scan_en), .SI(n15_0), .QN(n15_1));
 SDFHx1_ASAP7_75t_L unchained (.CLK(core_gated), .D(low), .SE(scan_en), .SI(low), .QN(spare));
 SDFHx1_ASAP7_75t_L spare_000_14 (.CLK(low), .D(low), .SE(low), .SI(low), .QN());

 BUFx2_ASAP7_75t_L out0 (.A(n0_1), .Y(scan_out[0]));
 BUFx2_ASAP7_75t_L out1 (.A(n1_2), .Y(scan_out[1]));
 BUFx2_ASAP7_75t_L out2 (.A(n2_3), .Y(scan_out[2]));
 BUFx2_ASAP7_75t_L out3 (.A(n3_2), .Y(scan_out[3]));
 BUFx2_ASAP7_75t_L out4 (.A(n4_2), .Y(scan_out[4]));
 BUFx2_ASAP7_75t_L out5 (.A(n5_3), .Y(scan_out[5]));
 INVx1_ASAP7_75t_L out6 (.A(n6_1), .Y(scan_out[6]));
 BUFx2_ASAP7_75t_L out7 (.A(n7_2), .Y(scan_out[7]));
 BUFx2_ASAP7_75t_L out8 (.A(n8_3), .Y(scan_out[8]));
 BUFx2_ASAP7_75t_L out9 (.A(n10_2), .Y(scan_out[9]));
 BUFx2_ASAP7_75t_L out10 (.A(n10_2), .Y(scan_out[10]));
 BUFx2_ASAP7_75t_L out11 (.A(n11_3), .Y(scan_out[11]));
 BUFx2_ASAP7_75t_L out12 (.A(n12_1), .Y(scan_out[12]));
 BUFx2_ASAP7_75t_L out13 (.A(n13_2), .Y(scan_out[13]));
 BUFx2_ASAP7_75t_L out14 (.A(n14_3), .Y(scan_out[14]));
 BUFx2_ASAP7_75t_L out15 (.A(n15_1), .Y(scan_out[15]));

 assign {ci_ready, fo_valid, byp_out_valid, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid} = 8'd0;
 assign fo_data = 320'd0;
 assign byp_out_data = 512'd0;
 assign {axi_bresp, axi_rresp} = 4'd0;
 assign axi_rdata = 32'd0;
endmodule
