// Netlist fragment with the withdrawn SRAM shape, for the selftest of
// scripts/check_withdrawn.py, which must fail on it.
module withdrawn_case (input clk, input [7:0] addr, output [127:0] data);
  fakeram_256x128 u_macro (.clk(clk), .ce_in(1'b1), .we_in(1'b0), .addr_in(addr),
                           .wd_in(128'b0), .rd_out(data));
endmodule
