module rtr_pick
  import rtr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   enq_valid,
  input  logic [TILE_FUNC_W-1:0] enq_func,
  input  logic                   enq_class,

  input  logic                   fc_valid,
  input  logic [TILE_FUNC_W-1:0] fc_func,
  input  logic                   fc_class,
  input  logic                   fc_stop,

  input  logic [CLASSES-1:0]     credit_return,

  input  logic                   head_valid,
  input  logic [TILE_FUNC_W-1:0] head_func,
  input  logic                   head_class,
  input  logic                   head_pass,

  input  logic                   next_valid,
  input  logic [TILE_FUNC_W-1:0] next_func,
  input  logic                   next_pass,

  output logic [TILE_QUEUES-1:0] nonempty,

  output logic                   pick_valid,
  output logic [TILE_FUNC_W-1:0] pick_func,
  output logic                   pick_class,
  output logic                   pick_last
);

  localparam int OCC_W = 9;

  logic [TILE_QUEUES-1:0]    blocked;
  logic [FUNCS_PER_TILE-1:0] pass_head;
  logic [TILE_QUEUES-1:1]    rr_mask;
  logic [OCC_W-1:0]          occ [TILE_QUEUES];
  logic [TILE_QUEUES-1:0]    one_left;
  logic [TILE_QUEUES-1:0]    enq_hit;
  logic [TILE_QUEUES-1:0]    fc_hit;
  logic [TILE_QUEUES-1:0]    request;
  logic [TILE_QUEUES-1:0]    grant;
  logic [TILE_QUEUES-1:1]    mask_next;
  logic [QUEUE_W-1:0]        grant_index;
  logic                      grant_any;
  logic                      mask_clk;
  logic [CLASSES-1:0]        credit_nonzero;
  logic [CLASSES-1:0]        credit_avail;
  logic [CLASSES-1:0]        credit_take;
  logic [LANE_CREDIT_W-1:0]  credit [CLASSES];

  // occ holds count - 1 as the state of a 9-bit lfsr (x^9 + x^5 + 1, xnor
  // form), so a step up or down is a shift and needs no adder. state 0 is one
  // entry, and an enqueue into an empty queue loads it.
  for (genvar q = 0; q < TILE_QUEUES; q++) begin : g_queue
    logic             occ_enable;
    logic [OCC_W-1:0] occ_up;
    logic [OCC_W-1:0] occ_down;
    logic [OCC_W-1:0] occ_next;
    logic             occ_clk;
    logic [OCC_W-1:0] occ_value;

    assign one_left[q] = nonempty[q] & (occ[q] == '0);
    assign enq_hit[q] = enq_valid & ({enq_func, enq_class} == QUEUE_W'(q));
    assign fc_hit[q] = fc_valid & ({fc_func, fc_class} == QUEUE_W'(q));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        nonempty[q] <= 1'b0;
      end else begin
        nonempty[q] <= enq_hit[q] | (nonempty[q] & ~(grant[q] & one_left[q]));
      end
    end

    assign occ_enable = enq_hit[q] ? ~grant[q] : (grant[q] & ~one_left[q]);
    assign occ_up = {occ[q][7:0], ~(occ[q][8] ^ occ[q][4])};
    assign occ_down = {~(occ[q][0] ^ occ[q][5]), occ[q][8:1]};
    assign occ_next = enq_hit[q] ? (occ_up & {OCC_W{nonempty[q]}}) : occ_down;

    rtr_clock_gate u_occ_gate (
      .clk(clk),
      .en(occ_enable),
      .scan_en(scan_en),
      .gclk(occ_clk)
    );

    always_ff @(posedge occ_clk) begin
      occ_value <= occ_next;
    end

    assign occ[q] = occ_value;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        blocked[q] <= 1'b1;
      end else if (fc_hit[q]) begin
        blocked[q] <= fc_stop;
      end
    end
  end

  // ordering check
  for (genvar f = 0; f < FUNCS_PER_TILE; f++) begin : g_func
    logic head_hit;
    logic next_hit;

    assign request[2*f] = nonempty[2*f] & ~blocked[2*f] & credit_avail[CLASS_P];
    assign request[2*f+1] = nonempty[2*f+1] & ~blocked[2*f+1] & credit_avail[CLASS_NP] & (~nonempty[2*f] | pass_head[f]);

    assign head_hit = head_valid & (head_class == CLASS_NP) & (head_func == TILE_FUNC_W'(f));
    assign next_hit = next_valid & (next_func == TILE_FUNC_W'(f));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pass_head[f] <= 1'b0;
      end else if (grant[2*f+1]) begin
        pass_head[f] <= 1'b0;
      end else if (head_hit) begin
        pass_head[f] <= head_pass;
      end else if (next_hit) begin
        pass_head[f] <= next_pass;
      end
    end
  end

  rtr_round_robin #(
    .WIDTH(TILE_QUEUES),
    .GROUP(16)
  ) u_round_robin (
    .request(request),
    .mask(rr_mask),
    .grant(grant),
    .index(grant_index),
    .any(grant_any),
    .mask_next(mask_next)
  );

  rtr_clock_gate u_mask_gate (
    .clk(clk),
    .en(grant_any | ~rst_n),
    .scan_en(scan_en),
    .gclk(mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    if (!rst_n) begin
      rr_mask <= '0;
    end else begin
      rr_mask <= mask_next;
    end
  end

  // output-lane credits, both outcomes formed ahead of the pick
  for (genvar c = 0; c < CLASSES; c++) begin : g_class
    logic [LANE_CREDIT_W-1:0] credit_kept;
    logic [LANE_CREDIT_W-1:0] credit_spent;

    assign credit_avail[c] = credit_nonzero[c] | credit_return[c];
    assign credit_take[c] = grant_any & (grant_index[0] == 1'(c));
    assign credit_kept = credit[c] + LANE_CREDIT_W'(credit_return[c]);
    assign credit_spent = credit_kept - 1'b1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[c] <= LANE_CREDIT_W'(MERGE_DEPTH);
        credit_nonzero[c] <= 1'b1;
      end else begin
        credit[c] <= credit_take[c] ? credit_spent : credit_kept;
        credit_nonzero[c] <= credit_take[c] ? (credit_spent != '0) : credit_avail[c];
      end
    end
  end

  // pick register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= grant_any;
    end
  end

  always_ff @(posedge clk) begin
    pick_func <= grant_index[QUEUE_W-1:1];
    pick_class <= grant_index[0];
    pick_last <= |(grant & one_left);
  end

endmodule
