module rtr_fc_dist
  import rtr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   fc_valid,
  input  logic [FUNC_W-1:0]      fc_function,
  input  logic                   fc_class,
  input  logic                   fc_stop,
  output logic [TILES-1:0]       tfc_valid,
  output logic [TILE_FUNC_W-1:0] tfc_func,
  output logic                   tfc_class,
  output logic                   tfc_stop
);

  logic              event_valid;
  logic [FUNC_W-1:0] event_function;
  logic              event_class;
  logic              event_stop;
  logic              in_range;
  logic [TILE_W-1:0] tile;

  // the entry register has no reset, so an event in the first cycle after a core reset is kept
  always_ff @(posedge clk) begin
    event_valid <= fc_valid;
    event_function <= fc_function;
    event_class <= fc_class;
    event_stop <= fc_stop;
  end

  assign in_range = {1'b0, event_function} < (FUNC_W + 1)'(FUNCS);
  assign tile = event_function[TILE_FUNC_W +: TILE_W];

  // delivery to the tile, which drops events of the reset cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tfc_valid <= '0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        tfc_valid[t] <= event_valid && in_range && tile == TILE_W'(t);
      end
    end
  end

  always_ff @(posedge clk) begin
    tfc_func <= event_function[TILE_FUNC_W-1:0];
    tfc_class <= event_class;
    tfc_stop <= event_stop;
  end

endmodule
