module rtr_enqueue
  import rtr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      in_valid,
  input  logic [TILE_FUNC_W-1:0]    in_func,
  input  logic                      in_class,
  input  logic [RID_W-1:0]          in_rid,
  input  logic                      in_ido,

  input  logic [TILE_QUEUES-1:0]    nonempty,

  input  logic                      read_valid,
  input  logic                      read_bank,

  input  logic                      pick_valid,
  input  logic [TILE_FUNC_W-1:0]    pick_func,
  input  logic                      pick_class,
  input  logic                      pick_last,

  input  logic                      release_valid,
  input  logic [SLOT_W-1:0]         release_slot,

  output logic                      write_bank,
  output logic [INDEX_W-1:0]        write_index,

  output logic                      tail_read,
  output logic [REGFILE_ADDR_W-1:0] tail_raddr,
  input  logic [REGFILE_W-1:0]      tail_rdata,
  output logic                      tail_write,
  output logic [REGFILE_ADDR_W-1:0] tail_waddr,
  output logic [REGFILE_W-1:0]      tail_wdata,
  output logic [REGFILE_W-1:0]      tail_wmask,

  output logic                      link_write,
  output logic [REGFILE_ADDR_W-1:0] link_waddr,
  output logic [REGFILE_W-1:0]      link_wdata,
  output logic [REGFILE_W-1:0]      link_wmask,

  output logic                      head_valid,
  output logic [TILE_FUNC_W-1:0]    head_func,
  output logic                      head_class,
  output logic [SLOT_W-1:0]         head_slot,
  output logic                      head_pass
);

  localparam int FIELD_SEL_W = $clog2(TAIL_FIELDS_PER_WORD);
  localparam int TAIL_POSITIONS = REGFILE_W / TAIL_FIELD_W;
  localparam int LINK_POSITIONS = REGFILE_W / LINK_FIELD_W;

  typedef struct packed {
    logic                  mixed;
    logic [RID_HASH_W-1:0] hash;
    logic [SLOT_W-1:0]     np_tail;
    logic [SLOT_W-1:0]     p_tail;
  } tail_field_t;

  localparam tail_field_t P_FIELDS = '{mixed: 1'b1, hash: '1, np_tail: '0, p_tail: '1};
  localparam tail_field_t NP_FIELDS = '{mixed: 1'b0, hash: '0, np_tail: '1, p_tail: '0};
  localparam logic [LINK_FIELD_W-1:0] LINK_MASK = LINK_FIELD_W'((1 << (SLOT_W + 1)) - 1);

  logic [BANK_DEPTH-1:0]  free [2];
  logic [INDEX_W-1:0]     first_free [2];
  logic                   had_own;
  logic                   had_p;
  logic [RID_HASH_W-1:0]  in_hash;

  logic                   e1_valid;
  logic [TILE_FUNC_W-1:0] e1_func;
  logic                   e1_class;
  logic [SLOT_W-1:0]      e1_slot;
  logic                   e1_had_own;
  logic                   e1_had_p;
  logic                   e1_bypass;
  logic [RID_HASH_W-1:0]  e1_hash;
  logic                   e1_ido;

  logic [FIELD_SEL_W:0]   e1_field_pos;
  tail_field_t            read_field;
  tail_field_t            last_field;
  tail_field_t            field;
  tail_field_t            new_field;
  logic                   own_left;
  logic                   p_left;
  logic                   predecessor;
  logic                   p_empty;
  logic                   hash_differs;
  logic                   pass;
  logic [SLOT_W-1:0]      old_tail;

  // slot allocation, away from the bank that the dequeue reads
  assign write_bank = read_valid & ~read_bank;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic alloc;

    rtr_first_set #(.WIDTH(BANK_DEPTH)) u_first_free (
      .bits(free[b]),
      .index(first_free[b])
    );

    assign alloc = in_valid & (write_bank == 1'(b));

    for (genvar i = 0; i < BANK_DEPTH; i++) begin : g_slot
      logic taken;
      logic returned;

      assign taken = alloc & (first_free[b] == INDEX_W'(i));
      assign returned = release_valid & (release_slot == SLOT_W'(b * BANK_DEPTH + i));

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          free[b][i] <= 1'b1;
        end else begin
          free[b][i] <= (free[b][i] & ~taken) | returned;
        end
      end
    end
  end

  assign write_index = write_bank ? first_free[1] : first_free[0];

  // e0 tail read and queue state
  assign tail_read = in_valid;
  assign tail_raddr = REGFILE_ADDR_W'(in_func >> FIELD_SEL_W);

  assign had_own = nonempty[{in_func, in_class}];
  assign had_p = nonempty[{in_func, CLASS_P}];
  assign in_hash = in_rid[RID_HASH_W-1:0] ^ RID_HASH_W'(in_rid[RID_W-1:RID_HASH_W]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
    end else begin
      e1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    e1_func <= in_func;
    e1_class <= in_class;
    e1_slot <= {write_bank, write_index};
    e1_had_own <= had_own;
    e1_had_p <= had_p;
    e1_bypass <= e1_valid & (e1_func == in_func);
    e1_hash <= in_hash;
    e1_ido <= in_ido;
  end

  // e1 tail field, taken from the previous enqueue when it wrote the same one
  assign e1_field_pos = (FIELD_SEL_W + 1)'(e1_func % TAIL_FIELDS_PER_WORD);
  assign read_field = tail_rdata[e1_field_pos * TAIL_FIELD_W +: TAIL_FIELD_W];
  assign field = e1_bypass ? last_field : read_field;

  assign own_left = pick_valid & pick_last & (pick_func == e1_func) & (pick_class == e1_class);
  assign p_left = pick_valid & pick_last & (pick_func == e1_func) & (pick_class == CLASS_P);
  assign predecessor = e1_had_own & ~own_left;
  assign p_empty = ~e1_had_p | p_left;
  assign hash_differs = e1_hash != field.hash;
  assign pass = (e1_class == CLASS_NP) & (p_empty | (e1_ido & ~field.mixed & hash_differs));

  always_comb begin
    new_field = field;
    if (e1_class == CLASS_P) begin
      new_field.p_tail = e1_slot;
      if (predecessor) begin
        new_field.mixed = field.mixed | hash_differs;
      end else begin
        new_field.hash = e1_hash;
        new_field.mixed = 1'b0;
      end
    end else begin
      new_field.np_tail = e1_slot;
    end
  end

  always_ff @(posedge clk) begin
    last_field <= new_field;
  end

  // tail table write
  assign tail_write = e1_valid;
  assign tail_waddr = REGFILE_ADDR_W'(e1_func >> FIELD_SEL_W);

  for (genvar k = 0; k < TAIL_POSITIONS; k++) begin : g_tail_position
    if (k < TAIL_FIELDS_PER_WORD) begin : g_used
      assign tail_wdata[k*TAIL_FIELD_W +: TAIL_FIELD_W] = new_field;
      assign tail_wmask[k*TAIL_FIELD_W +: TAIL_FIELD_W] = (e1_field_pos == (FIELD_SEL_W + 1)'(k)) ? ((e1_class == CLASS_P) ? P_FIELDS : NP_FIELDS) : '0;
    end else begin : g_spare
      assign tail_wdata[k*TAIL_FIELD_W +: TAIL_FIELD_W] = '0;
      assign tail_wmask[k*TAIL_FIELD_W +: TAIL_FIELD_W] = '0;
    end
  end

  // link from the old tail, or a new head
  assign old_tail = (e1_class == CLASS_P) ? field.p_tail : field.np_tail;

  assign link_write = e1_valid & predecessor;
  assign link_waddr = old_tail[SLOT_W-1:2];

  for (genvar k = 0; k < LINK_POSITIONS; k++) begin : g_link_position
    assign link_wdata[k*LINK_FIELD_W +: LINK_FIELD_W] = LINK_FIELD_W'({pass, e1_slot});
    assign link_wmask[k*LINK_FIELD_W +: LINK_FIELD_W] = (old_tail[1:0] == 2'(k)) ? LINK_MASK : '0;
  end

  assign head_valid = e1_valid & ~predecessor;
  assign head_func = e1_func;
  assign head_class = e1_class;
  assign head_slot = e1_slot;
  assign head_pass = pass;

endmodule
