module rtr_top
  import rtr_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     ctl_clk,
  input  logic                     core_rst_n,
  input  logic                     ctl_rst_n,
  input  logic                     hdr_in_valid,
  input  logic [HDR_W-1:0]         hdr_in_data,
  input  logic [SIDE_W-1:0]        hdr_in_side,
  output logic                     crd_p_return,
  output logic                     crd_np_return,
  output logic                     hdr_out_valid_p,
  output logic                     hdr_out_valid_np,
  input  logic                     hdr_out_ready_p,
  input  logic                     hdr_out_ready_np,
  output logic [HDR_W-1:0]         hdr_out_data,
  output logic [SIDE_W-1:0]        hdr_out_side,
  output logic [FUNC_W-1:0]        hdr_out_func,
  input  logic                     fc_valid,
  input  logic [15:0]              fc_event,
  input  logic                     axil_awvalid,
  output logic                     axil_awready,
  input  logic [AXIL_ADDR_W-1:0]   axil_awaddr,
  input  logic                     axil_wvalid,
  output logic                     axil_wready,
  input  logic [AXIL_DATA_W-1:0]   axil_wdata,
  input  logic [AXIL_DATA_W/8-1:0] axil_wstrb,
  output logic                     axil_bvalid,
  input  logic                     axil_bready,
  output logic [1:0]               axil_bresp,
  input  logic                     axil_arvalid,
  output logic                     axil_arready,
  input  logic [AXIL_ADDR_W-1:0]   axil_araddr,
  output logic                     axil_rvalid,
  input  logic                     axil_rready,
  output logic [AXIL_DATA_W-1:0]   axil_rdata,
  output logic [1:0]               axil_rresp,
  input  logic                     scan_en,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  localparam int TILE_CHAINS = TILES * TILE_SCAN_CHAINS;

  logic                                     core_rst_q;
  logic                                     ctl_rst_q;

  logic                                     in_valid;
  logic [HDR_W-1:0]                         in_data;
  logic [SIDE_W-2:0]                        in_side;
  logic                                     in_non_posted;
  logic                                     in_route_address;
  logic                                     in_route_id;
  logic                                     in_route_function0;
  logic [ADDR_W-1:2]                        in_address;

  logic                                     class_valid;
  logic                                     class_ur;
  logic                                     class_non_posted;
  logic [FUNC_W-1:0]                        class_function;
  logic [HDR_W-1:0]                         class_data;
  logic [SIDE_W-2:0]                        class_side;

  logic [TILES-1:0]                         dsp_valid;
  logic                                     dsp_class;
  logic [TILE_FUNC_W-1:0]                   dsp_func;
  logic [HDR_W-1:0]                         dsp_data;
  logic [SIDE_W-1:0]                        dsp_side;
  logic                                     ur_valid;

  logic [TILES-1:0]                         tfc_valid;
  logic [TILE_FUNC_W-1:0]                   tfc_func;
  logic                                     tfc_class;
  logic                                     tfc_stop;

  logic [TILES-1:0]                         tout_valid_p;
  logic [TILES-1:0]                         tout_valid_np;
  logic [TILES-1:0][TILE_FUNC_W-1:0]        tout_func;
  logic [TILES-1:0][HDR_W-1:0]              tout_data;
  logic [TILES-1:0][SIDE_W-2:0]             tout_side;
  logic [TILES-1:0]                         tout_side_unused;
  logic [TILES-1:0]                         tout_credit_p;
  logic [TILES-1:0]                         tout_credit_np;
  logic [CLASSES-1:0][TILES-1:0]            tile_left;

  logic [CLASSES-1:0][UR_COUNT_W-1:0]       ur_count;
  logic                                     ur_np_clear;
  logic [OUT_W-1:0]                         ur_head_p;
  logic [OUT_W-1:0]                         ur_head_np;
  logic                                     ur_pop_p;
  logic                                     ur_pop_np;

  logic [COUNTERS-1:0]                      count_event;
  logic [COUNTERS-1:0][COUNTER_W-1:0]       counters;

  logic [BUS_W-1:0]                         bus_base;
  logic [BARS-1:0][ADDR_W-1:0]              bar_base;
  logic [BARS-1:0][BAR_SIZE_W-1:0]          bar_size;
  logic [PFS-1:0][FUNC_W-1:0]               vf_count;
  logic [PFS-1:0][FUNC_W-1:0]               vf_offset;
  logic [CLASSES-1:0][CAP_W-1:0]            init_credits;
  logic [CLASSES-1:0][TILES-1:0][CAP_W-1:0] tile_cap;

  // resets, registered once and then carried as data
  always_ff @(posedge core_clk) begin
    core_rst_q <= core_rst_n;
  end

  always_ff @(posedge ctl_clk) begin
    ctl_rst_q <= ctl_rst_n;
  end

  // header in and classification
  rtr_hdr_in u_hdr_in (
    .clk(core_clk),
    .rst_n(core_rst_q),
    .hdr_in_valid(hdr_in_valid),
    .hdr_in_data(hdr_in_data),
    .hdr_in_side(hdr_in_side[SIDE_W-2:0]),
    .valid(in_valid),
    .data(in_data),
    .side(in_side),
    .non_posted(in_non_posted),
    .route_address(in_route_address),
    .route_id(in_route_id),
    .route_function0(in_route_function0),
    .address(in_address)
  );

  rtr_classify u_classify (
    .clk(core_clk),
    .rst_n(core_rst_q),
    .in_valid(in_valid),
    .in_non_posted(in_non_posted),
    .in_route_address(in_route_address),
    .in_route_id(in_route_id),
    .in_route_function0(in_route_function0),
    .in_address(in_address),
    .in_data(in_data),
    .in_side(in_side),
    .bus_base(bus_base),
    .bar_base(bar_base),
    .bar_size(bar_size),
    .vf_count(vf_count),
    .vf_offset(vf_offset),
    .out_valid(class_valid),
    .out_ur(class_ur),
    .out_non_posted(class_non_posted),
    .out_function(class_function),
    .out_data(class_data),
    .out_side(class_side)
  );

  rtr_dispatch u_dispatch (
    .clk(core_clk),
    .rst_n(core_rst_q),
    .in_valid(class_valid),
    .in_ur(class_ur),
    .in_non_posted(class_non_posted),
    .in_function(class_function),
    .in_data(class_data),
    .in_side(class_side),
    .dsp_valid(dsp_valid),
    .dsp_class(dsp_class),
    .dsp_func(dsp_func),
    .dsp_data(dsp_data),
    .dsp_side(dsp_side),
    .ur_valid(ur_valid)
  );

  rtr_ur_queue u_ur_queue (
    .clk(core_clk),
    .rst_n(core_rst_q),
    .scan_en(scan_en),
    .write(ur_valid),
    .write_class(dsp_class),
    .data(dsp_data),
    .side(dsp_side[SIDE_W-2:0]),
    .pop_p(ur_pop_p),
    .pop_np(ur_pop_np),
    .count_p(ur_count[CLASS_P]),
    .count_np(ur_count[CLASS_NP]),
    .np_clear(ur_np_clear),
    .head_p(ur_head_p),
    .head_np(ur_head_np)
  );

  rtr_credit u_credit (
    .clk(core_clk),
    .rst_n(core_rst_q),
    .scan_en(scan_en),
    .charge_tile(dsp_valid),
    .charge_ur(ur_valid),
    .charge_class(dsp_class),
    .tile_left(tile_left),
    .ur_count(ur_count),
    .init_credits(init_credits),
    .tile_cap(tile_cap),
    .crd_p_return(crd_p_return),
    .crd_np_return(crd_np_return)
  );

  // flow-control events
  rtr_fc_dist u_fc_dist (
    .clk(core_clk),
    .rst_n(core_rst_q),
    .fc_valid(fc_valid),
    .fc_function(fc_event[FC_FUNC_LSB +: FUNC_W]),
    .fc_class(fc_event[FC_CLASS_BIT]),
    .fc_stop(fc_event[FC_STOP_BIT]),
    .tfc_valid(tfc_valid),
    .tfc_func(tfc_func),
    .tfc_class(tfc_class),
    .tfc_stop(tfc_stop)
  );

  // tiles
  rtr_tile u_tile0 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_q),
    .scan_en(scan_en),
    .scan_in(scan_in[0 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out[0 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .dsp_valid(dsp_valid[0]),
    .dsp_class(dsp_class),
    .dsp_func(dsp_func),
    .dsp_data(dsp_data),
    .dsp_side(dsp_side),
    .tfc_valid(tfc_valid[0]),
    .tfc_func(tfc_func),
    .tfc_class(tfc_class),
    .tfc_stop(tfc_stop),
    .tout_valid_p(tout_valid_p[0]),
    .tout_valid_np(tout_valid_np[0]),
    .tout_func(tout_func[0]),
    .tout_data(tout_data[0]),
    .tout_side({tout_side_unused[0], tout_side[0]}),
    .tout_credit_p(tout_credit_p[0]),
    .tout_credit_np(tout_credit_np[0])
  );

  rtr_tile u_tile1 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_q),
    .scan_en(scan_en),
    .scan_in(scan_in[1 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out[1 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .dsp_valid(dsp_valid[1]),
    .dsp_class(dsp_class),
    .dsp_func(dsp_func),
    .dsp_data(dsp_data),
    .dsp_side(dsp_side),
    .tfc_valid(tfc_valid[1]),
    .tfc_func(tfc_func),
    .tfc_class(tfc_class),
    .tfc_stop(tfc_stop),
    .tout_valid_p(tout_valid_p[1]),
    .tout_valid_np(tout_valid_np[1]),
    .tout_func(tout_func[1]),
    .tout_data(tout_data[1]),
    .tout_side({tout_side_unused[1], tout_side[1]}),
    .tout_credit_p(tout_credit_p[1]),
    .tout_credit_np(tout_credit_np[1])
  );

  rtr_tile u_tile2 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_q),
    .scan_en(scan_en),
    .scan_in(scan_in[2 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out[2 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .dsp_valid(dsp_valid[2]),
    .dsp_class(dsp_class),
    .dsp_func(dsp_func),
    .dsp_data(dsp_data),
    .dsp_side(dsp_side),
    .tfc_valid(tfc_valid[2]),
    .tfc_func(tfc_func),
    .tfc_class(tfc_class),
    .tfc_stop(tfc_stop),
    .tout_valid_p(tout_valid_p[2]),
    .tout_valid_np(tout_valid_np[2]),
    .tout_func(tout_func[2]),
    .tout_data(tout_data[2]),
    .tout_side({tout_side_unused[2], tout_side[2]}),
    .tout_credit_p(tout_credit_p[2]),
    .tout_credit_np(tout_credit_np[2])
  );

  rtr_tile u_tile3 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_q),
    .scan_en(scan_en),
    .scan_in(scan_in[3 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out[3 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .dsp_valid(dsp_valid[3]),
    .dsp_class(dsp_class),
    .dsp_func(dsp_func),
    .dsp_data(dsp_data),
    .dsp_side(dsp_side),
    .tfc_valid(tfc_valid[3]),
    .tfc_func(tfc_func),
    .tfc_class(tfc_class),
    .tfc_stop(tfc_stop),
    .tout_valid_p(tout_valid_p[3]),
    .tout_valid_np(tout_valid_np[3]),
    .tout_func(tout_func[3]),
    .tout_data(tout_data[3]),
    .tout_side({tout_side_unused[3], tout_side[3]}),
    .tout_credit_p(tout_credit_p[3]),
    .tout_credit_np(tout_credit_np[3])
  );

  rtr_tile u_tile4 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_q),
    .scan_en(scan_en),
    .scan_in(scan_in[4 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out[4 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .dsp_valid(dsp_valid[4]),
    .dsp_class(dsp_class),
    .dsp_func(dsp_func),
    .dsp_data(dsp_data),
    .dsp_side(dsp_side),
    .tfc_valid(tfc_valid[4]),
    .tfc_func(tfc_func),
    .tfc_class(tfc_class),
    .tfc_stop(tfc_stop),
    .tout_valid_p(tout_valid_p[4]),
    .tout_valid_np(tout_valid_np[4]),
    .tout_func(tout_func[4]),
    .tout_data(tout_data[4]),
    .tout_side({tout_side_unused[4], tout_side[4]}),
    .tout_credit_p(tout_credit_p[4]),
    .tout_credit_np(tout_credit_np[4])
  );

  rtr_tile u_tile5 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_q),
    .scan_en(scan_en),
    .scan_in(scan_in[5 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out[5 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .dsp_valid(dsp_valid[5]),
    .dsp_class(dsp_class),
    .dsp_func(dsp_func),
    .dsp_data(dsp_data),
    .dsp_side(dsp_side),
    .tfc_valid(tfc_valid[5]),
    .tfc_func(tfc_func),
    .tfc_class(tfc_class),
    .tfc_stop(tfc_stop),
    .tout_valid_p(tout_valid_p[5]),
    .tout_valid_np(tout_valid_np[5]),
    .tout_func(tout_func[5]),
    .tout_data(tout_data[5]),
    .tout_side({tout_side_unused[5], tout_side[5]}),
    .tout_credit_p(tout_credit_p[5]),
    .tout_credit_np(tout_credit_np[5])
  );

  rtr_tile u_tile6 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_q),
    .scan_en(scan_en),
    .scan_in(scan_in[6 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out[6 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .dsp_valid(dsp_valid[6]),
    .dsp_class(dsp_class),
    .dsp_func(dsp_func),
    .dsp_data(dsp_data),
    .dsp_side(dsp_side),
    .tfc_valid(tfc_valid[6]),
    .tfc_func(tfc_func),
    .tfc_class(tfc_class),
    .tfc_stop(tfc_stop),
    .tout_valid_p(tout_valid_p[6]),
    .tout_valid_np(tout_valid_np[6]),
    .tout_func(tout_func[6]),
    .tout_data(tout_data[6]),
    .tout_side({tout_side_unused[6], tout_side[6]}),
    .tout_credit_p(tout_credit_p[6]),
    .tout_credit_np(tout_credit_np[6])
  );

  rtr_tile u_tile7 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_q),
    .scan_en(scan_en),
    .scan_in(scan_in[7 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out[7 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .dsp_valid(dsp_valid[7]),
    .dsp_class(dsp_class),
    .dsp_func(dsp_func),
    .dsp_data(dsp_data),
    .dsp_side(dsp_side),
    .tfc_valid(tfc_valid[7]),
    .tfc_func(tfc_func),
    .tfc_class(tfc_class),
    .tfc_stop(tfc_stop),
    .tout_valid_p(tout_valid_p[7]),
    .tout_valid_np(tout_valid_np[7]),
    .tout_func(tout_func[7]),
    .tout_data(tout_data[7]),
    .tout_side({tout_side_unused[7], tout_side[7]}),
    .tout_credit_p(tout_credit_p[7]),
    .tout_credit_np(tout_credit_np[7])
  );

  // merge to header out
  rtr_merge u_merge (
    .clk(core_clk),
    .rst_n(core_rst_q),
    .scan_en(scan_en),
    .tout_valid_p(tout_valid_p),
    .tout_valid_np(tout_valid_np),
    .tout_func(tout_func),
    .tout_data(tout_data),
    .tout_side(tout_side),
    .tout_credit_p(tout_credit_p),
    .tout_credit_np(tout_credit_np),
    .tile_left(tile_left),
    .ur_count(ur_count),
    .ur_np_clear(ur_np_clear),
    .ur_head_p(ur_head_p),
    .ur_head_np(ur_head_np),
    .ur_pop_p(ur_pop_p),
    .ur_pop_np(ur_pop_np),
    .hdr_out_ready_p(hdr_out_ready_p),
    .hdr_out_ready_np(hdr_out_ready_np),
    .hdr_out_valid_p(hdr_out_valid_p),
    .hdr_out_valid_np(hdr_out_valid_np),
    .hdr_out_data(hdr_out_data),
    .hdr_out_side(hdr_out_side),
    .hdr_out_func(hdr_out_func)
  );

  // counters
  assign count_event = {
    ur_valid && dsp_class == CLASS_NP,
    ur_valid && dsp_class == CLASS_P,
    hdr_out_valid_np,
    hdr_out_valid_p,
    in_valid && in_non_posted,
    in_valid && !in_non_posted
  };

  rtr_counters u_counters (
    .clk(core_clk),
    .rst_n(core_rst_q),
    .count_event(count_event),
    .counters(counters)
  );

  // register file
  rtr_regs u_regs (
    .clk(ctl_clk),
    .rst_n(ctl_rst_q),
    .rst_n_next(ctl_rst_n),
    .scan_en(scan_en),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr(axil_awaddr),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_bresp(axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr(axil_araddr),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .counters(counters),
    .bus_base(bus_base),
    .bar_base(bar_base),
    .bar_size(bar_size),
    .vf_count(vf_count),
    .vf_offset(vf_offset),
    .init_credits(init_credits),
    .tile_cap(tile_cap)
  );

  // the top's own chains are stitched by the flow
  assign scan_out[SCAN_CHAINS-1:TILE_CHAINS] = '0;

endmodule
