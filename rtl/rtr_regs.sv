module rtr_regs
  import rtr_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     rst_n_next,
  input  logic                                     scan_en,
  input  logic                                     axil_awvalid,
  output logic                                     axil_awready,
  input  logic [AXIL_ADDR_W-1:0]                   axil_awaddr,
  input  logic                                     axil_wvalid,
  output logic                                     axil_wready,
  input  logic [AXIL_DATA_W-1:0]                   axil_wdata,
  input  logic [AXIL_DATA_W/8-1:0]                 axil_wstrb,
  output logic                                     axil_bvalid,
  input  logic                                     axil_bready,
  output logic [1:0]                               axil_bresp,
  input  logic                                     axil_arvalid,
  output logic                                     axil_arready,
  input  logic [AXIL_ADDR_W-1:0]                   axil_araddr,
  output logic                                     axil_rvalid,
  input  logic                                     axil_rready,
  output logic [AXIL_DATA_W-1:0]                   axil_rdata,
  output logic [1:0]                               axil_rresp,
  input  logic [COUNTERS-1:0][COUNTER_W-1:0]       counters,
  output logic [BUS_W-1:0]                         bus_base,
  output logic [BARS-1:0][ADDR_W-1:0]              bar_base,
  output logic [BARS-1:0][BAR_SIZE_W-1:0]          bar_size,
  output logic [PFS-1:0][FUNC_W-1:0]               vf_count,
  output logic [PFS-1:0][FUNC_W-1:0]               vf_offset,
  output logic [CLASSES-1:0][CAP_W-1:0]            init_credits,
  output logic [CLASSES-1:0][TILES-1:0][CAP_W-1:0] tile_cap
);

  localparam int STROBES = AXIL_DATA_W / 8;
  localparam int WORD_W = AXIL_ADDR_W - 2;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [AXIL_DATA_W-1:0] INFO = {8'h00, 4'(PFS), 4'(TILES), 16'(FUNCS)};

  // word addresses
  localparam logic [9:0] WORD_INFO = 10'h000;
  localparam logic [9:0] WORD_BUS_BASE = 10'h001;
  localparam logic [9:0] WORD_COUNTER = 10'h010;
  localparam logic [9:0] WORD_INIT_CREDITS = 10'h020;
  localparam logic [9:0] WORD_TILE_CAP = 10'h030;
  localparam logic [9:0] WORD_PF = 10'h040;
  localparam logic [9:0] WORD_PF_END = 10'h0C0;

  typedef enum logic [3:0] {
    REG_NONE,
    REG_INFO,
    REG_BUS_BASE,
    REG_COUNTER,
    REG_INIT_CREDITS,
    REG_TILE_CAP,
    REG_BAR_LO,
    REG_BAR_HI,
    REG_BAR_SIZE,
    REG_VF_COUNT,
    REG_VF_OFFSET
  } reg_kind_t;

  typedef struct packed {
    reg_kind_t  kind;
    logic [4:0] index;
  } reg_select_t;

  // a pf block holds six bar slots of four words, then vf count and offset
  function automatic reg_select_t decode(input logic [WORD_W-1:0] word);
    logic [6:0]  pf_word;
    logic [1:0]  pf;
    logic [2:0]  slot;
    logic [1:0]  field;
    reg_select_t select;

    pf_word = 7'(word - WORD_PF);
    pf = pf_word[6:5];
    slot = pf_word[4:2];
    field = pf_word[1:0];
    select.kind = REG_NONE;
    select.index = '0;
    if (word == WORD_INFO) begin
      select.kind = REG_INFO;
    end else if (word == WORD_BUS_BASE) begin
      select.kind = REG_BUS_BASE;
    end else if (word >= WORD_COUNTER && word < WORD_COUNTER + 10'(COUNTERS)) begin
      select.kind = REG_COUNTER;
      select.index = 5'(word - WORD_COUNTER);
    end else if (word == WORD_INIT_CREDITS) begin
      select.kind = REG_INIT_CREDITS;
    end else if (word >= WORD_TILE_CAP && word < WORD_TILE_CAP + 10'(TILES)) begin
      select.kind = REG_TILE_CAP;
      select.index = 5'(word - WORD_TILE_CAP);
    end else if (word >= WORD_PF && word < WORD_PF_END) begin
      if (slot < 3'(BARS_PER_PF)) begin
        select.index = 5'(pf) * 5'(BARS_PER_PF) + 5'(slot);
        unique case (field)
          2'd0: select.kind = REG_BAR_LO;
          2'd1: select.kind = REG_BAR_HI;
          2'd2: select.kind = REG_BAR_SIZE;
          default: select.kind = REG_NONE;
        endcase
      end else if (slot == 3'(BARS_PER_PF)) begin
        select.index = 5'(pf);
        unique case (field)
          2'd0: select.kind = REG_VF_COUNT;
          2'd1: select.kind = REG_VF_OFFSET;
          default: select.kind = REG_NONE;
        endcase
      end
    end
    return select;
  endfunction

  function automatic logic [AXIL_DATA_W-1:0] credit_word(input logic [CAP_W-1:0] posted, input logic [CAP_W-1:0] non_posted);
    return {7'b0, non_posted, 7'b0, posted};
  endfunction

  logic                       aw_take;
  logic                       w_take;
  logic                       aw_held;
  logic [WORD_W-1:0]          aw_word;
  logic                       w_held;
  logic [AXIL_DATA_W-1:0]     w_data;
  logic [STROBES-1:0]         w_strobe;
  logic                       write_fire;
  logic [WORD_W-1:0]          write_word;
  logic [AXIL_DATA_W-1:0]     write_data;
  logic [STROBES-1:0]         write_strobe;
  reg_select_t                write_select;
  logic [CLASSES-1:0][CAP_W-1:0] cap_new;
  logic [CAP_W:0]             cap_sum;
  logic                       write_error;
  logic                       write_enable;
  logic                       aw_held_next;
  logic                       w_held_next;
  logic                       bvalid_next;

  logic                       write_bus_base;
  logic                       write_init_credits;
  logic [TILES-1:0]           write_tile_cap;
  logic [BARS-1:0]            write_bar_lo;
  logic [BARS-1:0]            write_bar_hi;
  logic [BARS-1:0]            write_bar_size;
  logic [PFS-1:0]             write_vf_count;
  logic [PFS-1:0]             write_vf_offset;

  logic                       ar_take;
  reg_select_t                read_select;
  logic [AXIL_DATA_W-1:0]     read_value;
  logic                       rvalid_next;
  logic                       read_clk;

  // write channels, address and data may come in either order
  assign aw_take = axil_awvalid && axil_awready;
  assign w_take = axil_wvalid && axil_wready;
  assign write_fire = (aw_take || aw_held) && (w_take || w_held);
  assign write_word = aw_held ? aw_word : axil_awaddr[AXIL_ADDR_W-1:2];
  assign write_data = w_held ? w_data : axil_wdata;
  assign write_strobe = w_held ? w_strobe : axil_wstrb;
  assign write_select = decode(write_word);

  assign aw_held_next = rst_n && (aw_take || aw_held) && !write_fire;
  assign w_held_next = rst_n && (w_take || w_held) && !write_fire;
  assign bvalid_next = rst_n && (write_fire || axil_bvalid && !axil_bready);

  // Each ready and valid is a flip-flop fed with the reset port, which the reset register
  // holds in the next cycle, so that an address is still taken in the first cycle after it ends.
  always_ff @(posedge clk) begin
    aw_held <= aw_held_next;
    w_held <= w_held_next;
    axil_bvalid <= rst_n_next && bvalid_next;
    axil_awready <= rst_n_next && !bvalid_next && !aw_held_next;
    axil_wready <= rst_n_next && !bvalid_next && !w_held_next;
  end

  always_ff @(posedge clk) begin
    if (aw_take) begin
      aw_word <= axil_awaddr[AXIL_ADDR_W-1:2];
    end
    if (w_take) begin
      w_data <= axil_wdata;
      w_strobe <= axil_wstrb;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axil_bresp <= RESP_OKAY;
    end else if (write_fire) begin
      axil_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

  // cap sum check against the slots a tile keeps at full rate
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      cap_new[c] = tile_cap[c][write_select.index[TILE_W-1:0]];
      if (write_strobe[2 * c]) begin
        cap_new[c][7:0] = write_data[16 * c +: 8];
      end
      if (write_strobe[2 * c + 1]) begin
        cap_new[c][8] = write_data[16 * c + 8];
      end
    end
  end

  assign cap_sum = {1'b0, cap_new[CLASS_P]} + {1'b0, cap_new[CLASS_NP]};

  always_comb begin
    unique case (write_select.kind)
      REG_NONE,
      REG_INFO,
      REG_COUNTER: write_error = 1'b1;
      REG_TILE_CAP: write_error = cap_sum > (CAP_W + 1)'(TILE_SLOT_CAP);
      default: write_error = 1'b0;
    endcase
  end

  assign write_enable = write_fire && !write_error;

  always_comb begin
    write_bus_base = write_enable && write_select.kind == REG_BUS_BASE;
    write_init_credits = write_enable && write_select.kind == REG_INIT_CREDITS;
    for (int t = 0; t < TILES; t++) begin
      write_tile_cap[t] = write_enable && write_select.kind == REG_TILE_CAP && write_select.index == 5'(t);
    end
    for (int k = 0; k < BARS; k++) begin
      write_bar_lo[k] = write_enable && write_select.kind == REG_BAR_LO && write_select.index == 5'(k);
      write_bar_hi[k] = write_enable && write_select.kind == REG_BAR_HI && write_select.index == 5'(k);
      write_bar_size[k] = write_enable && write_select.kind == REG_BAR_SIZE && write_select.index == 5'(k);
    end
    for (int p = 0; p < PFS; p++) begin
      write_vf_count[p] = write_enable && write_select.kind == REG_VF_COUNT && write_select.index == 5'(p);
      write_vf_offset[p] = write_enable && write_select.kind == REG_VF_OFFSET && write_select.index == 5'(p);
    end
  end

  // register storage, one clock gate a byte lane
  rtr_reg_field #(
    .WIDTH(BUS_W)
  ) u_bus_base (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write(write_bus_base && write_strobe[0]),
    .write_data(write_data[BUS_W-1:0]),
    .value(bus_base)
  );

  for (genvar c = 0; c < CLASSES; c++) begin : g_class
    rtr_reg_field #(
      .WIDTH(8),
      .RESET(8'h80)
    ) u_init_low (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .write(write_init_credits && write_strobe[2 * c]),
      .write_data(write_data[16 * c +: 8]),
      .value(init_credits[c][7:0])
    );

    rtr_reg_field #(
      .WIDTH(1)
    ) u_init_high (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .write(write_init_credits && write_strobe[2 * c + 1]),
      .write_data(write_data[16 * c + 8]),
      .value(init_credits[c][8])
    );

    for (genvar t = 0; t < TILES; t++) begin : g_tile
      rtr_reg_field #(
        .WIDTH(8),
        .RESET(8'h80)
      ) u_cap_low (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .write(write_tile_cap[t] && write_strobe[2 * c]),
        .write_data(write_data[16 * c +: 8]),
        .value(tile_cap[c][t][7:0])
      );

      rtr_reg_field #(
        .WIDTH(1)
      ) u_cap_high (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .write(write_tile_cap[t] && write_strobe[2 * c + 1]),
        .write_data(write_data[16 * c + 8]),
        .value(tile_cap[c][t][8])
      );
    end
  end

  for (genvar k = 0; k < BARS; k++) begin : g_bar
    for (genvar b = 0; b < STROBES; b++) begin : g_lane
      rtr_reg_field #(
        .WIDTH(8)
      ) u_base_low (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .write(write_bar_lo[k] && write_strobe[b]),
        .write_data(write_data[b * 8 +: 8]),
        .value(bar_base[k][b * 8 +: 8])
      );

      rtr_reg_field #(
        .WIDTH(8)
      ) u_base_high (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .write(write_bar_hi[k] && write_strobe[b]),
        .write_data(write_data[b * 8 +: 8]),
        .value(bar_base[k][AXIL_DATA_W + b * 8 +: 8])
      );
    end

    rtr_reg_field #(
      .WIDTH(BAR_SIZE_W)
    ) u_size (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .write(write_bar_size[k] && write_strobe[0]),
      .write_data(write_data[BAR_SIZE_W-1:0]),
      .value(bar_size[k])
    );
  end

  for (genvar p = 0; p < PFS; p++) begin : g_pf
    rtr_reg_field #(
      .WIDTH(8)
    ) u_count_low (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .write(write_vf_count[p] && write_strobe[0]),
      .write_data(write_data[7:0]),
      .value(vf_count[p][7:0])
    );

    rtr_reg_field #(
      .WIDTH(FUNC_W - 8)
    ) u_count_high (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .write(write_vf_count[p] && write_strobe[1]),
      .write_data(write_data[FUNC_W-1:8]),
      .value(vf_count[p][FUNC_W-1:8])
    );

    rtr_reg_field #(
      .WIDTH(8)
    ) u_offset_low (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .write(write_vf_offset[p] && write_strobe[0]),
      .write_data(write_data[7:0]),
      .value(vf_offset[p][7:0])
    );

    rtr_reg_field #(
      .WIDTH(FUNC_W - 8)
    ) u_offset_high (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .write(write_vf_offset[p] && write_strobe[1]),
      .write_data(write_data[FUNC_W-1:8]),
      .value(vf_offset[p][FUNC_W-1:8])
    );
  end

  // read channel
  assign ar_take = axil_arvalid && axil_arready;
  assign read_select = decode(axil_araddr[AXIL_ADDR_W-1:2]);

  always_comb begin
    read_value = '0;
    unique case (read_select.kind)
      REG_INFO: read_value = INFO;
      REG_BUS_BASE: read_value = AXIL_DATA_W'(bus_base);
      REG_COUNTER: read_value = counters[read_select.index[2:0]];
      REG_INIT_CREDITS: read_value = credit_word(init_credits[CLASS_P], init_credits[CLASS_NP]);
      REG_TILE_CAP: read_value = credit_word(tile_cap[CLASS_P][read_select.index[TILE_W-1:0]], tile_cap[CLASS_NP][read_select.index[TILE_W-1:0]]);
      REG_BAR_LO: read_value = bar_base[read_select.index][AXIL_DATA_W-1:0];
      REG_BAR_HI: read_value = bar_base[read_select.index][ADDR_W-1:AXIL_DATA_W];
      REG_BAR_SIZE: read_value = AXIL_DATA_W'(bar_size[read_select.index]);
      REG_VF_COUNT: read_value = AXIL_DATA_W'(vf_count[read_select.index[1:0]]);
      REG_VF_OFFSET: read_value = AXIL_DATA_W'(vf_offset[read_select.index[1:0]]);
      default: read_value = '0;
    endcase
  end

  assign rvalid_next = rst_n && (ar_take || axil_rvalid && !axil_rready);

  always_ff @(posedge clk) begin
    axil_rvalid <= rst_n_next && rvalid_next;
    axil_arready <= rst_n_next && !rvalid_next;
  end

  // the gate also opens in reset, which clears the response
  rtr_clock_gate u_read_gate (
    .clk(clk),
    .en(ar_take || !rst_n),
    .scan_en(scan_en),
    .gclk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    axil_rdata <= read_value;
    if (!rst_n) begin
      axil_rresp <= RESP_OKAY;
    end else begin
      axil_rresp <= read_select.kind == REG_NONE ? RESP_SLVERR : RESP_OKAY;
    end
  end

endmodule
