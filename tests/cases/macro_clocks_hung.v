// Bad input of scripts/macro_clock_paths.py: the gate of macro u_b hangs
// below the register clock gate u_reg_gate, so its path holds two gates.
module hung (clk, en_a, en_b, en_r);
 input clk;
 input en_a;
 input en_b;
 input en_r;
 wire n_root;
 wire n_reg;
 wire n_a;
 wire n_b;
 BUFx4_ASAP7_75t_R root_buf (.A(clk), .Y(n_root));
 ICGx1_ASAP7_75t_R u_reg_gate (.CLK(n_root), .ENA(en_r), .SE(1'b0), .GCLK(n_reg));
 ICGx1_ASAP7_75t_R u_gate_a (.CLK(n_root), .ENA(en_a), .SE(1'b0), .GCLK(n_a));
 ICGx1_ASAP7_75t_R u_gate_b (.CLK(n_reg), .ENA(en_b), .SE(1'b0), .GCLK(n_b));
 fakeram_256x64 u_a (.clk(n_a), .rd_out());
 fakeram_256x64 u_b (.clk(n_b), .rd_out());
endmodule
