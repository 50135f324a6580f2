module rtr_order_buffer #(
  parameter int DEPTH = 6,
  parameter int WIDTH = 8,
  localparam int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               write_p,
  input  logic               write_np,
  input  logic [WIDTH-1:0]   write_data,
  input  logic               pop_p,
  input  logic               pop_np,
  output logic [COUNT_W-1:0] count_p,
  output logic [COUNT_W-1:0] count_np,
  output logic               np_clear,
  output logic [WIDTH-1:0]   head_p,
  output logic [WIDTH-1:0]   head_np
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [1:0]              write;
  logic [1:0]              pop;
  logic [1:0][PTR_W-1:0]   write_ptr;
  logic [1:0][PTR_W-1:0]   read_ptr;
  logic [1:0][COUNT_W-1:0] count;
  logic [WIDTH-1:0]        entry [2][DEPTH];
  logic [COUNT_W-1:0]      ahead [DEPTH];

  function automatic logic [PTR_W-1:0] next_ptr(input logic [PTR_W-1:0] ptr);
    return ptr == PTR_W'(DEPTH - 1) ? '0 : ptr + 1'b1;
  endfunction

  assign write = {write_np, write_p};
  assign pop = {pop_np, pop_p};

  // pointers and counts, index 0 posted and 1 non-posted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (write[c]) begin
          write_ptr[c] <= next_ptr(write_ptr[c]);
        end
        if (pop[c]) begin
          read_ptr[c] <= next_ptr(read_ptr[c]);
        end
        count[c] <= count[c] + COUNT_W'(write[c]) - COUNT_W'(pop[c]);
      end
    end
  end

  // entries
  for (genvar c = 0; c < 2; c++) begin : g_class
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic             entry_clk;
      logic [WIDTH-1:0] value;

      rtr_clock_gate u_gate (
        .clk(clk),
        .en(write[c] && write_ptr[c] == PTR_W'(i)),
        .scan_en(scan_en),
        .gclk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= write_data;
      end

      assign entry[c][i] = value;
    end
  end

  // posted headers ahead of each non-posted entry
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write_np && write_ptr[1] == PTR_W'(i)) begin
        ahead[i] <= count[0] - COUNT_W'(pop_p);
      end else if (pop_p && ahead[i] != '0) begin
        ahead[i] <= ahead[i] - 1'b1;
      end
    end
  end

  assign count_p = count[0];
  assign count_np = count[1];
  assign np_clear = ahead[read_ptr[1]] == '0;
  assign head_p = entry[0][read_ptr[0]];
  assign head_np = entry[1][read_ptr[1]];

endmodule
