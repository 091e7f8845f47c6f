// ----------------------------------------------------------------------
// measure_vt_slvt.v
// Netlist with three SLVT cells of four
// ----------------------------------------------------------------------

module measure_vt_slvt (a, b, y);
  input  a;
  input  b;
  output y;
  wire   n1;
  wire   n2;
  wire   n3;

  INVx1_ASAP7_75t_SL    u_inv (.A(a), .Y(n1));
  NAND2x1_ASAP7_75t_SL  u_nand (.A(n1), .B(b), .Y(n2));
  BUFx2_ASAP7_75t_SL    u_buf (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_R     u_out (.A(n3), .Y(y));
endmodule
