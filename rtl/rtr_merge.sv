module rtr_merge
  import rtr_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [TILES-1:0]                    tout_valid_p,
  input  logic [TILES-1:0]                    tout_valid_np,
  input  logic [TILES-1:0][TILE_FUNC_W-1:0]   tout_func,
  input  logic [TILES-1:0][HDR_W-1:0]         tout_data,
  input  logic [TILES-1:0][SIDE_W-2:0]        tout_side,
  output logic [TILES-1:0]                    tout_credit_p,
  output logic [TILES-1:0]                    tout_credit_np,
  output logic [CLASSES-1:0][TILES-1:0]       tile_left,
  input  logic [CLASSES-1:0][UR_COUNT_W-1:0]  ur_count,
  input  logic                                ur_np_clear,
  input  logic [OUT_W-1:0]                    ur_head_p,
  input  logic [OUT_W-1:0]                    ur_head_np,
  output logic                                ur_pop_p,
  output logic                                ur_pop_np,
  input  logic                                hdr_out_ready_p,
  input  logic                                hdr_out_ready_np,
  output logic                                hdr_out_valid_p,
  output logic                                hdr_out_valid_np,
  output logic [HDR_W-1:0]                    hdr_out_data,
  output logic [SIDE_W-1:0]                   hdr_out_side,
  output logic [FUNC_W-1:0]                   hdr_out_func
);

  localparam int SOURCES = TILES + 1;
  localparam int UR_SOURCE = TILES;
  localparam int ENTRY_W = TILE_FUNC_W + SIDE_W - 1 + HDR_W;
  localparam int BUFFER_COUNT_W = $clog2(MERGE_DEPTH + 1);

  logic [TILES-1:0]              request_next_p;
  logic [TILES-1:0]              request_next_np;
  logic [TILES-1:0][OUT_W-1:0]   candidate_p;
  logic [TILES-1:0][OUT_W-1:0]   candidate_np;
  logic                          ur_request_p;
  logic                          ur_request_np;

  logic [TILES-1:0]              select_p;
  logic [TILES-1:0]              select_np;
  logic                          tile_request_p;
  logic                          tile_request_np;
  logic                          ur_blocked_p;
  logic                          ur_blocked_np;
  logic                          choose_ur_p;
  logic                          choose_ur_np;
  logic [SOURCES-1:0]            winner_p;
  logic [SOURCES-1:0]            winner_np;
  logic [SOURCES-1:0]            last_p;
  logic [SOURCES-1:0]            last_np;
  logic [SOURCES-1:0]            last_next_p;
  logic [SOURCES-1:0]            last_next_np;
  logic [SOURCES-1:0]            pop_p;
  logic [SOURCES-1:0]            pop_np;
  logic [OUT_W-1:0]              tile_data_p;
  logic [OUT_W-1:0]              tile_data_np;
  logic [OUT_W-1:0]              winner_data_p;
  logic [OUT_W-1:0]              winner_data_np;

  logic                          ready_p;
  logic                          ready_np;
  logic                          out_valid;
  logic                          out_class;
  logic [OUT_W-1:0]              out_data;
  logic                          out_clk;
  logic                          hold_valid;
  logic [OUT_W-1:0]              hold_data;
  logic                          hold_clk;
  logic                          last_class;

  logic                          transfer;
  logic                          stalled;
  logic                          go_p;
  logic                          go_np;
  logic                          pick_p;
  logic                          pick_np;
  logic                          swap;
  logic                          next_valid;
  logic                          next_class;

  // Round robin over the tiles with the UR queue above tile 7. The tile part is the lowest
  // tile requesting above the last winner, else the lowest tile, and the top bit tells
  // whether that tile goes before a requesting UR queue.
  function automatic logic [TILES:0] tile_round_robin(input logic [TILES-1:0] request, input logic [SOURCES-1:0] last);
    logic [TILES-1:0] above;
    logic [TILES-1:0] masked;
    logic [TILES-1:0] lowest;
    logic             blocked;

    above = ~(last[TILES-1:0] | (last[TILES-1:0] - 1'b1));
    masked = request & above;
    if (masked != '0) begin
      lowest = masked & (~masked + 1'b1);
      blocked = 1'b1;
    end else begin
      lowest = request & (~request + 1'b1);
      blocked = last[UR_SOURCE] && request != '0;
    end
    return {blocked, lowest};
  endfunction

  // tile buffers, written straight from the tile ports
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    // the credit unit counts a tile's headers at its port, so these counts are not read
    /* verilator lint_off UNUSEDSIGNAL */
    logic [BUFFER_COUNT_W-1:0] count_p;
    logic [BUFFER_COUNT_W-1:0] count_np;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [ENTRY_W-1:0]        head_p;
    logic [ENTRY_W-1:0]        head_np;

    rtr_order_buffer #(
      .DEPTH(MERGE_DEPTH),
      .WIDTH(ENTRY_W)
    ) u_buffer (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .write_p(tout_valid_p[t]),
      .write_np(tout_valid_np[t]),
      .write_data({tout_func[t], tout_side[t], tout_data[t]}),
      .pop_p(pop_p[t]),
      .pop_np(pop_np[t]),
      .count_p(count_p),
      .count_np(count_np),
      .request_next({request_next_np[t], request_next_p[t]}),
      .head_p(head_p),
      .head_np(head_np)
    );

    assign candidate_p[t] = {FUNC_W'({TILE_W'(t), head_p[ENTRY_W-1 -: TILE_FUNC_W]}), 1'b0, head_p[HDR_W+SIDE_W-2:0]};
    assign candidate_np[t] = {FUNC_W'({TILE_W'(t), head_np[ENTRY_W-1 -: TILE_FUNC_W]}), 1'b0, head_np[HDR_W+SIDE_W-2:0]};
  end

  assign ur_request_p = ur_count[CLASS_P] != '0;
  assign ur_request_np = ur_count[CLASS_NP] != '0 && ur_np_clear;

  // ready registers
  always_ff @(posedge clk) begin
    ready_p <= hdr_out_ready_p;
    ready_np <= hdr_out_ready_np;
  end

  // class choice, from flops only
  assign transfer = hdr_out_valid_p || hdr_out_valid_np;
  assign stalled = out_valid && !transfer;

  assign go_p = ready_p && (tile_request_p || ur_request_p) && (!stalled || out_class == CLASS_NP);
  assign go_np = ready_np && (hold_valid || tile_request_np || ur_request_np) && !stalled;
  assign pick_np = go_np && (!go_p || last_class == CLASS_P);
  assign pick_p = go_p && !pick_np;

  // a non-posted header that was not taken steps aside for a posted one
  assign swap = pick_p && stalled;

  // Tiles are chosen one cycle ahead, but a UR written in this cycle is seen only
  // now, so the UR queue joins the registered tile choice here.
  assign choose_ur_p = ur_request_p && !ur_blocked_p;
  assign choose_ur_np = ur_request_np && !ur_blocked_np;
  assign winner_p = choose_ur_p ? SOURCES'(1) << UR_SOURCE : SOURCES'(select_p);
  assign winner_np = choose_ur_np ? SOURCES'(1) << UR_SOURCE : SOURCES'(select_np);
  assign pop_p = winner_p & {SOURCES{pick_p}};
  assign pop_np = winner_np & {SOURCES{pick_np && !hold_valid}};

  // output data from the registered one-hot tile choice
  always_comb begin
    tile_data_p = '0;
    tile_data_np = '0;
    for (int t = 0; t < TILES; t++) begin
      tile_data_p |= candidate_p[t] & {OUT_W{select_p[t]}};
      tile_data_np |= candidate_np[t] & {OUT_W{select_np[t]}};
    end
  end

  assign winner_data_p = choose_ur_p ? ur_head_p : tile_data_p;
  assign winner_data_np = choose_ur_np ? ur_head_np : tile_data_np;

  // last winners, and the tile choice for the next cycle from the buffers after this edge
  assign last_next_p = pick_p ? winner_p : last_p;
  assign last_next_np = pick_np && !hold_valid ? winner_np : last_np;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_p <= SOURCES'(1) << UR_SOURCE;
      last_np <= SOURCES'(1) << UR_SOURCE;
      last_class <= CLASS_NP;
      select_p <= '0;
      select_np <= '0;
      tile_request_p <= 1'b0;
      tile_request_np <= 1'b0;
      ur_blocked_p <= 1'b0;
      ur_blocked_np <= 1'b0;
    end else begin
      last_p <= last_next_p;
      last_np <= last_next_np;
      if (pick_p || pick_np) begin
        last_class <= pick_np;
      end
      {ur_blocked_p, select_p} <= tile_round_robin(request_next_p, last_next_p);
      {ur_blocked_np, select_np} <= tile_round_robin(request_next_np, last_next_np);
      tile_request_p <= request_next_p != '0;
      tile_request_np <= request_next_np != '0;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      out_valid <= next_valid;
      hold_valid <= swap || (hold_valid && !pick_np);
    end
  end

  always_ff @(posedge clk) begin
    out_class <= next_class;
  end

  rtr_clock_gate u_out_gate (
    .clk(clk),
    .en(pick_p || pick_np),
    .scan_en(scan_en),
    .gclk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (pick_p) begin
      out_data <= winner_data_p;
    end else if (hold_valid) begin
      out_data <= hold_data;
    end else begin
      out_data <= winner_data_np;
    end
  end

  rtr_clock_gate u_hold_gate (
    .clk(clk),
    .en(swap),
    .scan_en(scan_en),
    .gclk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= out_data;
  end

  // a valid needs the ready of its class in the cycle before, so every valid cycle is a transfer
  assign next_valid = pick_p || pick_np || stalled;
  assign next_class = pick_p || pick_np ? pick_np : out_class;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_out_valid_p <= 1'b0;
      hdr_out_valid_np <= 1'b0;
    end else begin
      hdr_out_valid_p <= next_valid && next_class == CLASS_P && hdr_out_ready_p;
      hdr_out_valid_np <= next_valid && next_class == CLASS_NP && hdr_out_ready_np;
    end
  end

  assign {hdr_out_func, hdr_out_side, hdr_out_data} = out_data;

  // merge credits back to the tiles, and headers that left each tile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tout_credit_p <= '0;
      tout_credit_np <= '0;
      tile_left <= '0;
    end else begin
      tout_credit_p <= pop_p[TILES-1:0];
      tout_credit_np <= pop_np[TILES-1:0];
      tile_left[CLASS_P] <= tout_valid_p;
      tile_left[CLASS_NP] <= tout_valid_np;
    end
  end

  assign ur_pop_p = pop_p[UR_SOURCE];
  assign ur_pop_np = pop_np[UR_SOURCE];

endmodule
