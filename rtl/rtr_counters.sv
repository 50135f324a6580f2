module rtr_counters
  import rtr_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic [COUNTERS-1:0]                count_event,
  output logic [COUNTERS-1:0][COUNTER_W-1:0] counters
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counters <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        counters[i] <= counters[i] + COUNTER_W'(count_event[i]);
      end
    end
  end

endmodule
