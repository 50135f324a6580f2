// masked write. a read of the word being written returns unknown in the masked bits.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [128];
  logic [63:0] collide;

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  assign collide = (wen_in && waddr_in == raddr_in) ? wmask_in : '0;

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      for (int i = 0; i < 64; i++) begin
        rdata_out[i] <= collide[i] ? 1'bx : mem[raddr_in][i];
      end
    end
  end

endmodule
