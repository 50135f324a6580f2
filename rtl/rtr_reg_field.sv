module rtr_reg_field #(
  parameter int               WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] value
);

  logic field_clk;

  // the gate opens during reset as well, because the reset is synchronous
  rtr_clock_gate u_gate (
    .clk(clk),
    .en(write || !rst_n),
    .scan_en(scan_en),
    .gclk(field_clk)
  );

  always_ff @(posedge field_clk) begin
    if (!rst_n) begin
      value <= RESET;
    end else begin
      value <= write_data;
    end
  end

endmodule
