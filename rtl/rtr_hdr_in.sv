module rtr_hdr_in
  import rtr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              hdr_in_valid,
  input  logic [HDR_W-1:0]  hdr_in_data,
  input  logic [SIDE_W-2:0] hdr_in_side,
  output logic              valid,
  output logic [HDR_W-1:0]  data,
  output logic [SIDE_W-2:0] side,
  output logic              non_posted,
  output logic              route_address,
  output logic              route_id,
  output logic              route_function0,
  output logic [ADDR_W-1:2] address
);

  logic       with_data;
  logic [4:0] tlp_type;
  logic       posted;

  // input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= hdr_in_valid;
    end
  end

  // the address is formed on entry to keep the header size off the bar compares
  always_ff @(posedge clk) begin
    data <= hdr_in_data;
    side <= hdr_in_side;
    if (hdr_in_data[29]) begin
      address <= {hdr_in_data[95:64], hdr_in_data[127:98]};
    end else begin
      address <= {32'b0, hdr_in_data[95:66]};
    end
  end

  // class and routing kind from fmt and type
  assign with_data = data[30];
  assign tlp_type = data[28:24];

  assign posted = (tlp_type == 5'b00000 && with_data) || tlp_type[4:3] == 2'b10;
  assign non_posted = !posted;

  always_comb begin
    route_address = 1'b0;
    route_id = 1'b0;
    route_function0 = 1'b0;
    unique case (tlp_type)
      5'b00000,
      5'b00001,
      5'b01100,
      5'b01101,
      5'b01110,
      5'b10001: route_address = 1'b1;
      5'b00100,
      5'b10010: route_id = 1'b1;
      5'b10011,
      5'b10100: route_function0 = 1'b1;
      default: ;
    endcase
  end

endmodule
