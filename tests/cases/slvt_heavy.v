// deliberately bad input for scripts/vt_share.py: two of three cells are SLVT
module slvt_heavy (input a, input b, output y);
  wire n1;
  wire n2;
  INVx1_ASAP7_75t_SL u_inv0 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv1 (.A(b), .Y(n2));
  NAND2x1_ASAP7_75t_L u_nand (.A(n1), .B(n2), .Y(y));
endmodule
