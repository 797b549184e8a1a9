// Macros are held off in shift (ce_in low), so their read data stays unknown.
// A scan flop that took it through D instead of SI would pass the X down its chain.

module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [127:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [127:0] wd_in;
  input clk;
  input ce_in;

  assign rd_out = {128{1'bx}};
endmodule

module fakeram7_256x32 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [31:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [31:0] wd_in;
  input clk;
  input ce_in;

  assign rd_out = {32{1'bx}};
endmodule
