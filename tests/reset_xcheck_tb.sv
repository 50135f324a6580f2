module reset_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rtr_pkg::*;

  localparam int RESET_CYCLES = 8;
  localparam int HELD_CYCLES = 8;
  localparam int IDLE_CYCLES = 32;

  // ctl_clk toggles on every rising core_clk edge, so both rise together
  logic core_clk;
  logic ctl_clk;

  initial begin
    core_clk = 1'b0;
    ctl_clk = 1'b0;
    forever begin
      #0.588;
      core_clk = 1'b1;
      ctl_clk = ~ctl_clk;
      #0.588;
      core_clk = 1'b0;
    end
  end

  logic core_rst_n;
  logic ctl_rst_n;

  // top ports
  logic crd_p_return;
  logic crd_np_return;
  logic hdr_out_valid_p;
  logic hdr_out_valid_np;
  logic [HDR_W-1:0] hdr_out_data;
  logic [SIDE_W-1:0] hdr_out_side;
  logic [FUNC_W-1:0] hdr_out_func;
  logic axil_awready;
  logic axil_wready;
  logic axil_bvalid;
  logic [1:0] axil_bresp;
  logic axil_arready;
  logic axil_rvalid;
  logic [AXIL_DATA_W-1:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic [SCAN_CHAINS-1:0] scan_out;

  rtr_top top (
    .core_clk(core_clk),
    .ctl_clk(ctl_clk),
    .core_rst_n(core_rst_n),
    .ctl_rst_n(ctl_rst_n),
    .hdr_in_valid(1'b0),
    .hdr_in_data('0),
    .hdr_in_side('0),
    .crd_p_return(crd_p_return),
    .crd_np_return(crd_np_return),
    .hdr_out_valid_p(hdr_out_valid_p),
    .hdr_out_valid_np(hdr_out_valid_np),
    .hdr_out_ready_p(1'b0),
    .hdr_out_ready_np(1'b0),
    .hdr_out_data(hdr_out_data),
    .hdr_out_side(hdr_out_side),
    .hdr_out_func(hdr_out_func),
    .fc_valid(1'b0),
    .fc_event('0),
    .axil_awvalid(1'b0),
    .axil_awready(axil_awready),
    .axil_awaddr('0),
    .axil_wvalid(1'b0),
    .axil_wready(axil_wready),
    .axil_wdata('0),
    .axil_wstrb('0),
    .axil_bvalid(axil_bvalid),
    .axil_bready(1'b0),
    .axil_bresp(axil_bresp),
    .axil_arvalid(1'b0),
    .axil_arready(axil_arready),
    .axil_araddr('0),
    .axil_rvalid(axil_rvalid),
    .axil_rready(1'b0),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // a tile of its own
  logic tout_valid_p;
  logic tout_valid_np;
  logic [TILE_FUNC_W-1:0] tout_func;
  logic [HDR_W-1:0] tout_data;
  logic [SIDE_W-1:0] tout_side;
  logic [TILE_SCAN_CHAINS-1:0] tile_scan_out;

  rtr_tile tile (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(tile_scan_out),
    .dsp_valid(1'b0),
    .dsp_class(1'b0),
    .dsp_func('0),
    .dsp_data('0),
    .dsp_side('0),
    .tfc_valid(1'b0),
    .tfc_func('0),
    .tfc_class(1'b0),
    .tfc_stop(1'b0),
    .tout_valid_p(tout_valid_p),
    .tout_valid_np(tout_valid_np),
    .tout_func(tout_func),
    .tout_data(tout_data),
    .tout_side(tout_side),
    .tout_credit_p(1'b0),
    .tout_credit_np(1'b0)
  );

  // control outputs, in the middle of each cycle
  int unknown = 0;
  int cycle = 0;
  string phase;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input string name, input logic [1:0] value);
    if ($isunknown(value)) begin
      $display("FAIL %s, cycle %0d: %s is X or Z", phase, cycle, name);
      unknown++;
    end
  endtask

  task automatic check_outputs();
    check("rtr_top.crd_p_return", crd_p_return);
    check("rtr_top.crd_np_return", crd_np_return);
    check("rtr_top.hdr_out_valid_p", hdr_out_valid_p);
    check("rtr_top.hdr_out_valid_np", hdr_out_valid_np);
    check("rtr_top.axil_awready", axil_awready);
    check("rtr_top.axil_wready", axil_wready);
    check("rtr_top.axil_bvalid", axil_bvalid);
    check("rtr_top.axil_bresp", axil_bresp);
    check("rtr_top.axil_arready", axil_arready);
    check("rtr_top.axil_rvalid", axil_rvalid);
    check("rtr_top.axil_rresp", axil_rresp);
    check("rtr_tile.tout_valid_p", tout_valid_p);
    check("rtr_tile.tout_valid_np", tout_valid_np);
  endtask

  // both resets asserted, then released, with every other input idle
  initial begin
    core_rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);

    phase = "in reset";
    repeat (HELD_CYCLES) begin
      @(negedge core_clk);
      check_outputs();
    end

    @(posedge ctl_clk);
    core_rst_n <= 1'b1;
    ctl_rst_n <= 1'b1;
    phase = "after reset";
    repeat (IDLE_CYCLES) begin
      @(negedge core_clk);
      check_outputs();
    end

    if (unknown == 0) begin
      $display("PASS every control output of rtr_top and rtr_tile is known from cycle %0d of reset on", RESET_CYCLES);
    end else begin
      $display("FAIL %0d unknown control output values", unknown);
      $error("reset check fails");
    end
    $finish;
  end

endmodule
