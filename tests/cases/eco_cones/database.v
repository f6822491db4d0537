module top (a,
    b,
    c,
    clk,
    scan_en,
    y,
    d,
    q,
    scan_in,
    scan_out);
 input a;
 input b;
 input c;
 input clk;
 input scan_en;
 output y;
 input [1:0] d;
 output [1:0] q;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire _01_;
 wire _02_;
 wire _03_;
 wire _04_;
 wire _05_;
 wire _10_;
 wire net1;
 wire net2;
 wire net3;
 wire clknet_leaf_0_clk;

 TAPCELL_ASAP7_75t_L TAP_0 ();
 ICGx2_ASAP7_75t_L \u_gate.u_icg  (.CLK(clknet_leaf_0_clk),
    .ENA(c),
    .GCLK(_10_),
    .SE(net3));
 BUFx2_ASAP7_75t_R clkbuf_leaf_0_clk (.A(clk),
    .Y(clknet_leaf_0_clk));
 AND2x2_ASAP7_75t_L _20_ (.A(a),
    .B(b),
    .Y(_01_));
 BUFx2_ASAP7_75t_R hold1 (.A(_01_),
    .Y(net2));
 SDFHx1_ASAP7_75t_R \u_core.first[0]$_DFF_P_  (.CLK(clknet_leaf_0_clk),
    .D(net2),
    .QN(_02_),
    .SE(net3),
    .SI(scan_in[0]));
 INVx1_ASAP7_75t_R _21_ (.A(_02_),
    .Y(_03_));
 OR2x2_ASAP7_75t_R _22_ (.A(c),
    .B(_03_),
    .Y(_04_));
 SDFHx1_ASAP7_75t_R \u_core.second$_DFF_P_  (.CLK(_10_),
    .D(_04_),
    .QN(_05_),
    .SE(net3),
    .SI(_02_));
 store_2 \u_store.u_macro  (.clk(clknet_leaf_0_clk),
    .rd_out({q[1],
    q[0]}),
    .wd_in({_03_,
    a}));
 BUFx2_ASAP7_75t_R _23_ (.A(_05_),
    .Y(net1));
 BUFx2_ASAP7_75t_R output1 (.A(net1),
    .Y(y));
 BUFx2_ASAP7_75t_R scan_enable_buffer_0_0 (.A(scan_en),
    .Y(net3));
 BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(_05_),
    .Y(scan_out[0]));
endmodule
