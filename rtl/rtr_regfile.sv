module rtr_regfile
  import rtr_pkg::*;
(
  input  logic                      clk,
  input  logic                      read,
  input  logic [REGFILE_ADDR_W-1:0] raddr,
  output logic [REGFILE_W-1:0]      rdata,
  input  logic                      write,
  input  logic [REGFILE_ADDR_W-1:0] waddr,
  input  logic [REGFILE_W-1:0]      wdata,
  input  logic [REGFILE_W-1:0]      wmask
);

  fakeregfile_128x64 u_mem (
    .rclk(clk),
    .ren_in(read),
    .raddr_in(raddr),
    .rdata_out(rdata),
    .wclk(clk),
    .wen_in(write),
    .waddr_in(waddr),
    .wdata_in(wdata),
    .wmask_in(wmask)
  );

endmodule
