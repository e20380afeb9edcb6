// ----------------------------------------------------------------------------
// vt_unparsed.v   netlist with unmapped logic, which count_vt.py must refuse
// ----------------------------------------------------------------------------

module vt_unparsed (clk, d, q);
  input clk;
  input d;
  output q;
  reg q;
  wire n1;

  INVx1_ASAP7_75t_R u_invert (.A(d), .Y(n1));
  always @(posedge clk) q <= n1;
endmodule
