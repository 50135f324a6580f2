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
  output logic [1:0]         request_next,
  output logic [WIDTH-1:0]   head_p,
  output logic [WIDTH-1:0]   head_np
);

  logic [1:0]              write;
  logic [1:0]              pop;
  logic [1:0][DEPTH-1:0]   write_ptr;
  logic [1:0][DEPTH-1:0]   read_ptr;
  logic [1:0][DEPTH-1:0]   read_next;
  logic [1:0][COUNT_W-1:0] count;
  logic [1:0][COUNT_W-1:0] count_next;
  logic [WIDTH-1:0]        entry [2][DEPTH];
  logic [COUNT_W-1:0]      ahead [DEPTH];
  logic [COUNT_W-1:0]      ahead_next [DEPTH];
  logic                    np_clear_next;

  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] ptr);
    return {ptr[DEPTH-2:0], ptr[DEPTH-1]};
  endfunction

  assign write = {write_np, write_p};
  assign pop = {pop_np, pop_p};

  // one-hot pointers and counts, index 0 posted and 1 non-posted
  for (genvar c = 0; c < 2; c++) begin : g_next
    assign read_next[c] = pop[c] ? rotate(read_ptr[c]) : read_ptr[c];
    assign count_next[c] = count[c] + COUNT_W'(write[c]) - COUNT_W'(pop[c]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= {2{DEPTH'(1)}};
      read_ptr <= {2{DEPTH'(1)}};
      count <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (write[c]) begin
          write_ptr[c] <= rotate(write_ptr[c]);
        end
        read_ptr[c] <= read_next[c];
        count[c] <= count_next[c];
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
        .en(write[c] && write_ptr[c][i]),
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
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write_np && write_ptr[1][i]) begin
        ahead_next[i] = count[0] - COUNT_W'(pop_p);
      end else if (pop_p && ahead[i] != '0) begin
        ahead_next[i] = ahead[i] - 1'b1;
      end else begin
        ahead_next[i] = ahead[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    ahead <= ahead_next;
  end

  // heads after this edge that may leave, for a choice made one cycle ahead
  always_comb begin
    np_clear_next = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      np_clear_next |= read_next[1][i] && ahead_next[i] == '0;
    end
  end

  assign request_next[0] = count_next[0] != '0;
  assign request_next[1] = count_next[1] != '0 && np_clear_next;

  // heads
  always_comb begin
    head_p = '0;
    head_np = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_p |= entry[0][i] & {WIDTH{read_ptr[0][i]}};
      head_np |= entry[1][i] & {WIDTH{read_ptr[1][i]}};
    end
  end

  assign count_p = count[0];
  assign count_np = count[1];

endmodule
