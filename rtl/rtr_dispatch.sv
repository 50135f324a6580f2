module rtr_dispatch
  import rtr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   in_valid,
  input  logic                   in_ur,
  input  logic                   in_non_posted,
  input  logic [FUNC_W-1:0]      in_function,
  input  logic [HDR_W-1:0]       in_data,
  input  logic [SIDE_W-2:0]      in_side,
  output logic [TILES-1:0]       dsp_valid,
  output logic                   dsp_class,
  output logic [TILE_FUNC_W-1:0] dsp_func,
  output logic [HDR_W-1:0]       dsp_data,
  output logic [SIDE_W-1:0]      dsp_side,
  output logic                   ur_valid
);

  logic [FUNC_W-TILE_FUNC_W-1:0] tile;
  logic [SIDE_W-2:0]             side;

  assign tile = in_function[FUNC_W-1:TILE_FUNC_W];

  // one valid a tile, the rest is shared along the spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dsp_valid <= '0;
      ur_valid <= 1'b0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        dsp_valid[t] <= in_valid && !in_ur && tile == (FUNC_W - TILE_FUNC_W)'(t);
      end
      ur_valid <= in_valid && in_ur;
    end
  end

  always_ff @(posedge clk) begin
    dsp_class <= in_non_posted;
    dsp_func <= in_function[TILE_FUNC_W-1:0];
    dsp_data <= in_data;
    side <= in_side;
  end

  assign dsp_side = {1'b0, side};

endmodule
