// ==========================================================================
// vt_slvt_heavy.v : netlist with SLVT above its share
// ==========================================================================

// Three of eight logic cells are SLVT (37.5%). The tap is not counted.
module viq (clk, a, b, y);
  input  clk;
  input  a;
  input  b;
  output y;
  wire   n1, n2, n3, n4, n5, n6, n7;

  NAND2x1_ASAP7_75t_SL   u_nand  (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL     u_inv   (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL     u_buf   (.A(n2), .Y(n3));
  AND2x2_ASAP7_75t_L     u_and   (.A(n3), .B(a), .Y(n4));
  OR2x2_ASAP7_75t_L      u_or    (.A(n4), .B(b), .Y(n5));
  XOR2x1_ASAP7_75t_L     u_xor   (.A(n5), .B(a), .Y(n6));
  INVx1_ASAP7_75t_R      u_out   (.A(n6), .Y(n7));
  DFFHQNx1_ASAP7_75t_L   u_reg   (.CLK(clk), .D(n7), .QN(y));
  TAPCELL_ASAP7_75t_L    u_tap   ();
endmodule
