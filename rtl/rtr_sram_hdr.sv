module rtr_sram_hdr
  import rtr_pkg::*;
(
  input  logic               clk,
  input  logic               enable,
  input  logic               write,
  input  logic [INDEX_W-1:0] addr,
  input  logic [HDR_W-1:0]   wdata,
  output logic [HDR_W-1:0]   rdata
);

  fakeram_256x128 u_mem (
    .clk(clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
