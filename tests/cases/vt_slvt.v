// ----------------------------------------------------------------------------
// vt_slvt.v   netlist with one SLVT cell, which count_vt.py must refuse
// ----------------------------------------------------------------------------

module vt_slvt (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  wire n2;

  INVx1_ASAP7_75t_R u_invert (.A(d), .Y(n1));
  BUFx2_ASAP7_75t_SL u_buffer (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n2), .QN(q));
endmodule
