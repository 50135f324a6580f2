module rtr_ur_queue
  import rtr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  write,
  input  logic                  write_class,
  input  logic [HDR_W-1:0]      data,
  input  logic [SIDE_W-2:0]     side,
  input  logic                  pop_p,
  input  logic                  pop_np,
  output logic [UR_COUNT_W-1:0] count_p,
  output logic [UR_COUNT_W-1:0] count_np,
  output logic                  np_clear,
  output logic [OUT_W-1:0]      head_p,
  output logic [OUT_W-1:0]      head_np
);

  localparam int ENTRY_W = SIDE_W - 1 + HDR_W;

  logic [ENTRY_W-1:0]  entry_p;
  logic [ENTRY_W-1:0]  entry_np;
  // a posted head needs only its count
  /* verilator lint_off UNUSEDSIGNAL */
  logic                request_next_p;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                request_next_np;

  rtr_order_buffer #(
    .DEPTH(UR_DEPTH),
    .WIDTH(ENTRY_W)
  ) u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_p(write && write_class == CLASS_P),
    .write_np(write && write_class == CLASS_NP),
    .write_data({side, data}),
    .pop_p(pop_p),
    .pop_np(pop_np),
    .count_p(count_p),
    .count_np(count_np),
    .request_next({request_next_np, request_next_p}),
    .head_p(entry_p),
    .head_np(entry_np)
  );

  // The merge takes this queue into its choice late in the cycle, so the permission of
  // the non-posted head comes from a flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      np_clear <= 1'b0;
    end else begin
      np_clear <= request_next_np;
    end
  end

  // an unsupported request leaves as function 0 with the sideband flag set
  assign head_p = {FUNC_W'(0), (SIDE_W'(1) << SIDE_UR_BIT) | SIDE_W'(entry_p[ENTRY_W-1:HDR_W]), entry_p[HDR_W-1:0]};
  assign head_np = {FUNC_W'(0), (SIDE_W'(1) << SIDE_UR_BIT) | SIDE_W'(entry_np[ENTRY_W-1:HDR_W]), entry_np[HDR_W-1:0]};

endmodule
