// sideband in the lower half of each word
module rtr_sram_attr
  import rtr_pkg::*;
(
  input  logic               clk,
  input  logic               enable,
  input  logic               write,
  input  logic [INDEX_W-1:0] addr,
  input  logic [SIDE_W-1:0]  wdata,
  output logic [SIDE_W-1:0]  rdata
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] word;
  /* verilator lint_on UNUSEDSIGNAL */

  fakeram_256x64 u_mem (
    .clk(clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(addr),
    .wd_in({32'b0, wdata}),
    .rd_out(word)
  );

  assign rdata = word[SIDE_W-1:0];

endmodule
