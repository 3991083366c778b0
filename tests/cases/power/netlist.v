module wgrad_tile (clk,
    enable,
    in_a,
    out_a,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input enable;
 input in_a;
 output out_a;
 input scan_en;
 input scan_in;
 output scan_out;

 wire _01_;
 wire _02_;
 wire _03_;
 wire _04_;
 wire _07_;
 wire clknet_0_clk;
 wire gated_clk;
 wire net1;
 wire net2;
 wire net4;
 wire spare_0_0_low;

 TAPCELL_ASAP7_75t_R TAP_TAPCELL_ROW_0_1 ();
 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 ICGx1_ASAP7_75t_R \u_gate.u_cell  (.CLK(clknet_0_clk),
    .ENA(net1),
    .GCLK(gated_clk),
    .SE(scan_en));
 BUFx2_ASAP7_75t_R input1 (.A(enable),
    .Y(net1));
 BUFx2_ASAP7_75t_R input2 (.A(in_a),
    .Y(net2));
 SDFHx1_ASAP7_75t_R \data[0]$_DFF_P_  (.CLK(gated_clk),
    .D(_01_),
    .QN(_02_),
    .SE(scan_en),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_R \data[1]$_DFF_P_  (.CLK(gated_clk),
    .D(_03_),
    .QN(_04_),
    .SE(scan_en),
    .SI(_02_));
 NAND2xp33_ASAP7_75t_R _05_ (.A(_02_),
    .B(net2),
    .Y(_01_));
 INVxp33_ASAP7_75t_R _06_ (.A(_04_),
    .Y(_07_));
 HB1xp67_ASAP7_75t_R hold3 (.A(_07_),
    .Y(_03_));
 BUFx2_ASAP7_75t_R rebuffer4 (.A(_04_),
    .Y(net4));
 BUFx2_ASAP7_75t_R output5 (.A(net4),
    .Y(out_a));
 BUFx2_ASAP7_75t_R output6 (.A(_04_),
    .Y(scan_out));
 fakeram_256x64 \u_ram.u_mem  (.rd_out(),
    .addr_in(),
    .we_in(_02_),
    .wd_in(),
    .clk(clknet_0_clk),
    .ce_in(net1));
 SDFHx1_ASAP7_75t_R spare_0_0_flop0 (.CLK(clknet_0_clk),
    .D(spare_0_0_low),
    .QN(),
    .SE(spare_0_0_low),
    .SI(spare_0_0_low));
 TIELOx1_ASAP7_75t_R spare_0_0_tie0 (.L(spare_0_0_low));
endmodule
