// ============================================================================
// vt_slvt_heavy.v     netlist with 40% SLVT cells, for check_vt.py
// ============================================================================

// Four of the ten logic cells are SLVT. The taps and fillers would bring the
// share under 35% if they were counted.
module vt_slvt_heavy (clk, a, b, y, q);
  input clk;
  input a;
  input b;
  output y;
  output q;
  wire n1, n2, n3, n4, n5, n6, n7;
  wire [63:0] rd;

  INVx1_ASAP7_75t_L      u_inv0 (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_L   u_nand0 (.A(n1), .B(b), .Y(n2));
  BUFx2_ASAP7_75t_L      u_buf0 (.A(n2), .Y(n3));
  AND2x2_ASAP7_75t_L     u_and0 (.A(n3), .B(a), .Y(n4));
  DFFHQNx1_ASAP7_75t_L   u_flop0 (.CLK(clk), .D(n4), .QN(q));
  INVx2_ASAP7_75t_R      u_inv1 (.A(n4), .Y(n5));
  INVx1_ASAP7_75t_SL     u_inv2 (.A(n5), .Y(n6));
  NOR2xp33_ASAP7_75t_SL  u_nor0 (.A(n6), .B(b), .Y(n7));
  BUFx4_ASAP7_75t_SL     u_buf1 (.A(n7), .Y(y));
  TIELOx1_ASAP7_75t_SL   u_tie0 (.L());

  fakeram_256x64 u_macro (.clk(clk), .ce_in(1'b0), .we_in(1'b0), .addr_in(8'd0),
                          .wd_in(64'd0), .rd_out(rd));

  TAPCELL_ASAP7_75t_L    u_tap0 ();
  TAPCELL_ASAP7_75t_L    u_tap1 ();
  FILLER_ASAP7_75t_L     u_fill0 ();
  FILLER_ASAP7_75t_L     u_fill1 ();
  FILLERxp5_ASAP7_75t_L  u_fill2 ();
endmodule
