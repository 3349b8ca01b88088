// ============================================================================
// withdrawn_macro.v  --  netlist that uses the withdrawn 256x64 RAM
// ============================================================================
module withdrawn_macro (clk, ce, we, addr, wdata, rdata);
  input clk;
  input ce;
  input we;
  input [7:0] addr;
  input [63:0] wdata;
  output [63:0] rdata;

  fakeram_256x64 \u_buffer.u_macro  (
    .clk(clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );
endmodule
