module rtr_first_set #(
  parameter int WIDTH = 256
) (
  input  logic [WIDTH-1:0]         bits,
  output logic [$clog2(WIDTH)-1:0] index
);

  localparam int LEVELS = $clog2(WIDTH);

  // heap order: node n has children 2n and 2n+1, leaf WIDTH+i is bit i
  logic              found [2:2*WIDTH-1];
  logic [LEVELS-1:0] where [1:2*WIDTH-1];

  for (genvar i = 0; i < WIDTH; i++) begin : g_leaf
    assign found[WIDTH+i] = bits[i];
    assign where[WIDTH+i] = '0;
  end

  for (genvar n = 1; n < WIDTH; n++) begin : g_node
    localparam int HEIGHT = LEVELS - $clog2(n + 1) + 1;
    if (n > 1) begin : g_found
      assign found[n] = found[2*n] | found[2*n+1];
    end
    assign where[n] = found[2*n] ? where[2*n] : (where[2*n+1] | LEVELS'(1 << (HEIGHT - 1)));
  end

  assign index = where[1];

endmodule
