// below[i] is the OR of bits[i-1:0]
module rtr_prefix_or #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] bits,
  output logic [WIDTH-1:0] below,
  output logic             any
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] level [LEVELS+1];

  assign level[0] = bits;

  // sklansky tree, log2(WIDTH) levels
  for (genvar k = 0; k < LEVELS; k++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (((i >> k) & 1) == 1) begin : g_join
        assign level[k+1][i] = level[k][i] | level[k][((i >> k) << k) - 1];
      end else begin : g_pass
        assign level[k+1][i] = level[k][i];
      end
    end
  end

  assign below = {level[LEVELS][WIDTH-2:0], 1'b0};
  assign any = level[LEVELS][WIDTH-1];

endmodule
