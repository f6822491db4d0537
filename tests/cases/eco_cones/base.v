module top(clk, a, b, c, d, scan_en, scan_in, scan_out, y, q);
  input clk;
  input a;
  input b;
  input c;
  input [1:0] d;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  output y;
  output [1:0] q;
  wire _01_;
  wire _02_;
  wire _03_;
  wire _04_;
  wire _05_;
  wire _10_;
  ICGx2_ASAP7_75t_L \u_gate.u_icg  (
    .GCLK(_10_),
    .CLK(clk),
    .ENA(c),
    .SE(scan_en)
  );
  AND2x2_ASAP7_75t_R _20_ (
    .Y(_01_),
    .A(a),
    .B(b)
  );
  DFFHQNx1_ASAP7_75t_R \u_core.first[0]$_DFF_P_  (
    .QN(_02_),
    .CLK(clk),
    .D(_01_)
  );
  INVx1_ASAP7_75t_R _21_ (
    .Y(_03_),
    .A(_02_)
  );
  OR2x2_ASAP7_75t_R _22_ (
    .Y(_04_),
    .A(_03_),
    .B(c)
  );
  DFFHQNx1_ASAP7_75t_R \u_core.second$_DFF_P_  (
    .QN(_05_),
    .CLK(_10_),
    .D(_04_)
  );
  store_2 \u_store.u_macro  (
    .clk(clk),
    .wd_in({ _03_, a }),
    .rd_out(q)
  );
  BUFx2_ASAP7_75t_R _23_ (
    .Y(y),
    .A(_05_)
  );
  TIELOx1_ASAP7_75t_L _24_ (
    .L(scan_out[0])
  );
endmodule
