module rtr_dequeue
  import rtr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      pick_valid,
  input  logic [TILE_FUNC_W-1:0]    pick_func,
  input  logic                      pick_class,
  input  logic                      pick_last,

  input  logic                      new_head_valid,
  input  logic [TILE_FUNC_W-1:0]    new_head_func,
  input  logic                      new_head_class,
  input  logic [SLOT_W-1:0]         new_head_slot,

  output logic                      read_valid,
  output logic                      read_bank,
  output logic [INDEX_W-1:0]        read_index,
  input  logic [HDR_W-1:0]          hdr_rdata [2],
  input  logic [SIDE_W-1:0]         side_rdata [2],

  output logic                      link_read,
  output logic [REGFILE_ADDR_W-1:0] link_raddr,
  input  logic [REGFILE_W-1:0]      link_rdata,

  output logic                      release_valid,
  output logic [SLOT_W-1:0]         release_slot,

  output logic                      next_valid,
  output logic [TILE_FUNC_W-1:0]    next_func,
  output logic                      next_pass,

  output logic                      tout_valid_p,
  output logic                      tout_valid_np,
  output logic [TILE_FUNC_W-1:0]    tout_func,
  output logic [HDR_W-1:0]          tout_data,
  output logic [SIDE_W-1:0]         tout_side
);

  logic [SLOT_W-1:0]       head [TILE_QUEUES];
  logic [QUEUE_W-1:0]      d1_queue;
  logic [SLOT_W-1:0]       d1_slot;
  logic                    follows;

  logic                    d2_valid;
  logic [TILE_FUNC_W-1:0]  d2_func;
  logic                    d2_class;
  logic                    d2_last;
  logic [SLOT_W-1:0]       d2_slot;
  logic [QUEUE_W-1:0]      d2_queue;
  logic [LINK_FIELD_W-1:0] link_field;
  logic [SLOT_W-1:0]       link_next;
  logic                    link_pass;
  logic                    chain;
  logic                    out_clk;

  // d1 head slot, from the link data while the previous pick of the queue is in d2
  assign d1_queue = {pick_func, pick_class};
  assign d2_queue = {d2_func, d2_class};

  assign link_field = link_rdata[d2_slot[1:0] * LINK_FIELD_W +: LINK_FIELD_W];
  assign link_next = link_field[SLOT_W-1:0];
  assign link_pass = link_field[SLOT_W];

  assign follows = d2_valid & ~d2_last & (d2_queue == d1_queue);
  assign d1_slot = follows ? link_next : head[d1_queue];

  assign read_valid = pick_valid;
  assign read_bank = d1_slot[SLOT_W-1];
  assign read_index = d1_slot[INDEX_W-1:0];

  assign link_read = pick_valid & ~pick_last;
  assign link_raddr = d1_slot[SLOT_W-1:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d2_valid <= 1'b0;
    end else begin
      d2_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    d2_func <= pick_func;
    d2_class <= pick_class;
    d2_last <= pick_last;
    d2_slot <= d1_slot;
  end

  // d2 slot release and next head
  assign release_valid = d2_valid;
  assign release_slot = d2_slot;

  assign chain = d2_valid & ~d2_last & ~(pick_valid & (d1_queue == d2_queue));

  assign next_valid = chain & (d2_class == CLASS_NP);
  assign next_func = d2_func;
  assign next_pass = link_pass;

  // head flip-flops, where a new head from the enqueue wins
  for (genvar q = 0; q < TILE_QUEUES; q++) begin : g_queue
    logic              new_hit;
    logic              chain_hit;
    logic              head_clk;
    logic [SLOT_W-1:0] head_value;

    assign new_hit = new_head_valid & ({new_head_func, new_head_class} == QUEUE_W'(q));
    assign chain_hit = chain & (d2_queue == QUEUE_W'(q));

    rtr_clock_gate u_head_gate (
      .clk(clk),
      .en(new_hit | chain_hit),
      .scan_en(scan_en),
      .gclk(head_clk)
    );

    always_ff @(posedge head_clk) begin
      head_value <= new_hit ? new_head_slot : link_next;
    end

    assign head[q] = head_value;
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tout_valid_p <= 1'b0;
      tout_valid_np <= 1'b0;
    end else begin
      tout_valid_p <= d2_valid & (d2_class == CLASS_P);
      tout_valid_np <= d2_valid & (d2_class == CLASS_NP);
    end
  end

  rtr_clock_gate u_out_gate (
    .clk(clk),
    .en(d2_valid),
    .scan_en(scan_en),
    .gclk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    tout_func <= d2_func;
    tout_data <= hdr_rdata[d2_slot[SLOT_W-1]];
    tout_side <= side_rdata[d2_slot[SLOT_W-1]];
  end

endmodule
