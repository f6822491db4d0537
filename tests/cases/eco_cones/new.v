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
  wire _101_;
  wire _102_;
  wire _103_;
  wire _104_;
  wire _105_;
  wire _106_;
  wire _107_;
  wire _108_;
  wire _110_;
  ICGx2_ASAP7_75t_L \u_gate.u_icg  (
    .GCLK(_110_),
    .CLK(clk),
    .ENA(c),
    .SE(scan_en)
  );
  OR2x2_ASAP7_75t_R _120_ (
    .Y(_101_),
    .A(b),
    .B(a)
  );
  DFFHQNx1_ASAP7_75t_R \u_core.first[0]$_DFF_P_  (
    .QN(_102_),
    .CLK(clk),
    .D(_101_)
  );
  INVx1_ASAP7_75t_R _121_ (
    .Y(_103_),
    .A(_102_)
  );
  OR2x2_ASAP7_75t_R _122_ (
    .Y(_104_),
    .A(c),
    .B(_103_)
  );
  DFFHQNx1_ASAP7_75t_R \u_core.second$_DFF_P_  (
    .QN(_105_),
    .CLK(_110_),
    .D(_104_)
  );
  store_2 \u_store.u_macro  (
    .clk(clk),
    .wd_in({ _103_, a }),
    .rd_out(q)
  );
  AND2x2_ASAP7_75t_L _123_ (
    .Y(_106_),
    .A(a),
    .B(c)
  );
  DFFHQNx1_ASAP7_75t_R \u_axi.count$_DFF_P_  (
    .QN(_107_),
    .CLK(_110_),
    .D(_106_)
  );
  INVx1_ASAP7_75t_R _124_ (
    .Y(_108_),
    .A(_107_)
  );
  AND2x2_ASAP7_75t_R _125_ (
    .Y(y),
    .A(_105_),
    .B(_108_)
  );
  TIELOx1_ASAP7_75t_L _126_ (
    .L(scan_out[0])
  );
endmodule
