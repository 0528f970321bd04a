// Slice netlist with three SLVT cells in five, over the 32% limit.
module wcse_slice_w(clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire q;

  BUFx2_ASAP7_75t_SL buffer_1 (
    .A(a),
    .Y(n1)
  );
  INVx1_ASAP7_75t_SL inverter_1 (
    .A(n1),
    .Y(n2)
  );
  INVx1_ASAP7_75t_SL inverter_2 (
    .A(n2),
    .Y(n3)
  );
  DFFHQNx1_ASAP7_75t_L flop (
    .CLK(clk),
    .D(n3),
    .QN(q)
  );
  INVx1_ASAP7_75t_R output_inverter (
    .A(q),
    .Y(y)
  );
  TAPCELL_ASAP7_75t_R tap_0 ();
endmodule
