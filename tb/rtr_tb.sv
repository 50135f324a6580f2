module rtr_tb;

  import rtr_pkg::*;
  import rtr_ref_pkg::*;

  localparam int ERROR_LIMIT = 1;

  // clocks
  real period_ns;
  logic core_clk;
  logic ctl_clk;

  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    ctl_clk = 1'b0;
    forever begin
      #(period_ns / 2.0 * 1ns);
      core_clk = 1'b1;
      ctl_clk = !ctl_clk;
      #(period_ns / 2.0 * 1ns);
      core_clk = 1'b0;
    end
  end

  // ports
  logic core_rst_n;
  logic ctl_rst_n;
  logic hdr_in_valid;
  logic [HDR_W-1:0] hdr_in_data;
  logic [SIDE_W-1:0] hdr_in_side;
  logic crd_p_return;
  logic crd_np_return;
  logic hdr_out_valid_p;
  logic hdr_out_valid_np;
  logic hdr_out_ready_p;
  logic hdr_out_ready_np;
  logic [HDR_W-1:0] hdr_out_data;
  logic [SIDE_W-1:0] hdr_out_side;
  logic [FUNC_W-1:0] hdr_out_func;
  logic fc_valid;
  logic [15:0] fc_event;
  logic axil_awvalid;
  logic axil_awready;
  logic [11:0] axil_awaddr;
  logic axil_wvalid;
  logic axil_wready;
  logic [31:0] axil_wdata;
  logic [3:0] axil_wstrb;
  logic axil_bvalid;
  logic axil_bready;
  logic [1:0] axil_bresp;
  logic axil_arvalid;
  logic axil_arready;
  logic [11:0] axil_araddr;
  logic axil_rvalid;
  logic axil_rready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  rtr_top dut (
    .core_clk(core_clk),
    .ctl_clk(ctl_clk),
    .core_rst_n(core_rst_n),
    .ctl_rst_n(ctl_rst_n),
    .hdr_in_valid(hdr_in_valid),
    .hdr_in_data(hdr_in_data),
    .hdr_in_side(hdr_in_side),
    .crd_p_return(crd_p_return),
    .crd_np_return(crd_np_return),
    .hdr_out_valid_p(hdr_out_valid_p),
    .hdr_out_valid_np(hdr_out_valid_np),
    .hdr_out_ready_p(hdr_out_ready_p),
    .hdr_out_ready_np(hdr_out_ready_np),
    .hdr_out_data(hdr_out_data),
    .hdr_out_side(hdr_out_side),
    .hdr_out_func(hdr_out_func),
    .fc_valid(fc_valid),
    .fc_event(fc_event),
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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  rtr_ref_model model;
  string test_name;
  longint cycle;
  longint watchdog_cycles;
  bit finished;

  // random numbers, the same in every simulator
  rtr_ref_random random;
  rtr_ref_headers headers;

  function automatic logic [31:0] random32();
    return random.next();
  endfunction

  function automatic logic [63:0] random64();
    return {random.next(), random.next()};
  endfunction

  function automatic int random_below(int limit);
    return random.below(limit);
  endfunction

  function automatic bit chance(int percent);
    return random.chance(percent);
  endfunction

  function automatic void fail(string message);
    model.fail(message);
  endfunction

  // Each run stops at about twice its own length, so that a run that stalls fails at once and
  // does not wait for the simulator's time limit.
  function automatic longint run_cycle_limit(string name);
    case (name)
      "latency", "np_hold": return 2000;
      "bank_fill": return 3000;
      "caps", "slot_reuse": return 4000;
      "workload", "resets": return 5000;
      "backlog": return 15000;
      "ur_axi": return 11000;
      "one_tile": return 13000;
      "ordering", "stop_go": return 18000;
      default: return 20000;
    endcase
  endfunction

  // reset drive and history, bit 0 the last cycle driven
  bit core_reset_drive;
  bit ctl_reset_drive;
  int core_reset_left;
  int ctl_reset_left;
  bit [7:0] core_low_history;
  bit [7:0] ctl_low_history;
  bit checking;
  bit ctl_checking;
  longint core_reset_end;
  int reset_credits_seen [2];
  bit reset_credit_watch [2];

  // transaction layer
  typedef struct {
    logic [127:0] data;
    bit np;
  } send_t;

  typedef struct {
    longint cycle;
    logic [127:0] data;
    logic [31:0] side;
  } staged_t;

  send_t inject [$];
  staged_t staged [$];
  int next_tag;

  bit gen_on;
  int gen_rate;
  int gen_p_percent;
  int gen_ur_percent;
  int gen_funcs [$];
  int gen_p_funcs [$];
  bit gen_only_p;
  bit gen_only_np;
  int gen_ido_percent;
  int gen_ro_percent;
  logic [15:0] gen_rids [$];
  longint gen_fixed_from;
  longint gen_fixed_until;
  int gen_budget;
  int sent_count;

  // receiver and events
  int ready_mode [2];
  int ready_percent;
  bit [1:0] ready_history [2];
  logic [15:0] event_queue [$];
  bit direct_event_valid;
  logic [15:0] direct_event;

  // deliveries of the current phase
  typedef struct {
    longint cycle;
    int dest;
    bit np;
    int tag;
    longint sent_cycle;
  } delivery_t;

  delivery_t deliveries [$];
  longint delivered_total;
  bit record_on;

  // AXI4-Lite master
  class axi_request;
    bit write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
    bit together;
    int stagger;
    bit given;
    logic [1:0] given_resp;
    logic [31:0] given_data;
    logic [1:0] expect_resp;
    logic [31:0] expect_data;
  endclass

  axi_request axi_queue [$];
  axi_request write_active;
  axi_request read_active;
  bit aw_presenting;
  bit w_presenting;
  bit aw_held;
  bit w_held;
  bit read_presenting;
  bit b_pending;
  bit r_pending;
  int axi_delay;
  bit axi_random;

  // outputs as a receiver sees them at the clock edge that ends their cycle
  logic seen_valid_p;
  logic seen_valid_np;
  logic [HDR_W-1:0] seen_data;
  logic [SIDE_W-1:0] seen_side;
  logic [FUNC_W-1:0] seen_func;
  logic seen_credit_p;
  logic seen_credit_np;
  logic seen_awready;
  logic seen_wready;
  logic seen_bvalid;
  logic [1:0] seen_bresp;
  logic seen_arready;
  logic seen_rvalid;
  logic [31:0] seen_rdata;
  logic [1:0] seen_rresp;

  always @(posedge core_clk) begin
    seen_valid_p <= hdr_out_valid_p;
    seen_valid_np <= hdr_out_valid_np;
    seen_data <= hdr_out_data;
    seen_side <= hdr_out_side;
    seen_func <= hdr_out_func;
    seen_credit_p <= crd_p_return;
    seen_credit_np <= crd_np_return;
  end

  always @(posedge ctl_clk) begin
    seen_awready <= axil_awready;
    seen_wready <= axil_wready;
    seen_bvalid <= axil_bvalid;
    seen_bresp <= axil_bresp;
    seen_arready <= axil_arready;
    seen_rvalid <= axil_rvalid;
    seen_rdata <= axil_rdata;
    seen_rresp <= axil_rresp;
  end

  // cycle step

  // every cycle is stepped here alone, so that scenario code only waits for it
  event stepped;
  bit running = 1'b0;

  always @(negedge core_clk) begin
    if (running) begin
      step();
      ->stepped;
    end
  end

  task automatic tick(int count = 1);
    repeat (count)
      @(stepped);
  endtask

  // cycle is the cycle that this step drives, and the outputs checked are those of the cycle before
  function automatic void step();
    cycle++;
    model.cycle = cycle;
    if (cycle > watchdog_cycles) begin
      fail("watchdog: the run did not finish");
      finish_bench();
    end

    check_core_outputs();
    while (staged.size() != 0 && staged[0].cycle <= cycle - 2) begin
      staged_t item;
      item = staged.pop_front();
      void'(model.receive(item.data, item.side, classify(model.regs, item.data), item.cycle));
    end
    if (ctl_clk)
      axi_step();
    drive_core();
    if (checking)
      model.check_credit_bound();
    if (model.errors >= ERROR_LIMIT)
      finish_bench();
  endfunction

  function automatic void check_core_outputs();
    bit valid [2];
    bit credit [2];
    longint seen_cycle;
    seen_cycle = cycle - 1;

    // core reset, as it reached the outputs of that cycle
    if (core_low_history[3:0] == 4'b0111) begin
      model.core_reset();
      staged.delete();
      checking = 1'b1;
      reset_credit_watch[0] = 1'b0;
      reset_credit_watch[1] = 1'b0;
    end
    if (!checking)
      return;
    if (core_low_history[1:0] == 2'b10) begin
      model.load_limits();
      core_reset_end = seen_cycle;
      for (int c = 0; c < 2; c++) begin
        reset_credits_seen[c] = 0;
        reset_credit_watch[c] = model.credit_limit(c) > 0;
      end
    end

    if ($isunknown({seen_valid_p, seen_valid_np, seen_credit_p, seen_credit_np})) begin
      fail($sformatf("unknown control output: valid %b %b credit %b %b",
                     seen_valid_p, seen_valid_np, seen_credit_p, seen_credit_np));
      return;
    end
    valid[0] = seen_valid_p;
    valid[1] = seen_valid_np;
    credit[0] = seen_credit_p;
    credit[1] = seen_credit_np;

    if (core_low_history[2:0] == 3'b111) begin
      if (valid[0] || valid[1] || credit[0] || credit[1])
        fail($sformatf("output active during core reset: valid %b %b credit %b %b",
                       valid[0], valid[1], credit[0], credit[1]));
      return;
    end

    // header out
    if (valid[0] && valid[1])
      fail("both hdr_out valids are high");
    for (int c = 0; c < 2; c++) begin
      if (valid[c] && !ready_history[c][1])
        fail($sformatf("class %0d valid without ready in the previous cycle", c));
    end
    for (int c = 0; c < 2; c++) begin
      if (valid[c]) begin
        if ($isunknown({seen_data, seen_side, seen_func}))
          fail($sformatf("unknown bits on header out: side %h func %h", seen_side, seen_func));
        model.deliver(c, seen_data, seen_side, seen_func, seen_cycle);
        delivered_total++;
        if (record_on) begin
          delivery_t record;
          record.cycle = seen_cycle;
          record.dest = model.last_dest;
          record.np = c;
          record.tag = int'(seen_side[TAG_W-1:0]);
          record.sent_cycle = model.last.sent_cycle;
          deliveries.push_back(record);
        end
      end
    end

    // credits: the transaction layer clears its credits while core_rst_n is asserted
    for (int c = 0; c < 2; c++) begin
      if (credit[c] && !core_low_history[0])
        model.credit_returned(c);
      if (reset_credit_watch[c]) begin
        if (credit[c]) begin
          if (reset_credits_seen[c] == 0 && seen_cycle != core_reset_end + RESET_LAG)
            fail($sformatf("class %0d: first credit %0d cycles after core reset ended, expected %0d", c,
                           seen_cycle - core_reset_end, RESET_LAG));
          reset_credits_seen[c]++;
          if (reset_credits_seen[c] >= model.credit_limit(c))
            reset_credit_watch[c] = 1'b0;
        end else if (reset_credits_seen[c] == 0 && seen_cycle >= core_reset_end + RESET_LAG) begin
          fail($sformatf("class %0d: no credit %0d cycles after core reset ended", c, RESET_LAG));
          reset_credit_watch[c] = 1'b0;
        end else if (reset_credits_seen[c] > 0) begin
          fail($sformatf("class %0d: initial credits stopped after %0d, expected %0d one a cycle", c,
                         reset_credits_seen[c], model.credit_limit(c)));
          reset_credit_watch[c] = 1'b0;
        end
      end
    end
  endfunction

  // inputs

  function automatic void drive_core();
    core_reset_drive = core_reset_left > 0;
    if (core_reset_left > 0)
      core_reset_left--;
    core_rst_n = !core_reset_drive;
    if (core_reset_drive && !core_low_history[0]) begin
      model.held[0] = 0;
      model.held[1] = 0;
    end
    core_low_history = {core_low_history[6:0], core_reset_drive};

    hdr_in_valid = 1'b0;
    hdr_in_data = {random64(), random64()};
    hdr_in_side = random32();
    fc_valid = 1'b0;
    fc_event = 16'(random32());

    hdr_out_ready_p = ready_value(0);
    hdr_out_ready_np = ready_value(1);
    ready_history[0] = {ready_history[0][0], hdr_out_ready_p};
    ready_history[1] = {ready_history[1][0], hdr_out_ready_np};

    if (core_reset_drive)
      inject.delete();
    else
      drive_header();

    if (direct_event_valid) begin
      fc_valid = 1'b1;
      fc_event = direct_event;
      direct_event_valid = 1'b0;
    end else if (event_queue.size() != 0) begin
      fc_valid = 1'b1;
      fc_event = event_queue.pop_front();
    end
    if (fc_valid && !core_reset_drive)
      model.flow_event(int'(fc_event[10:0]), int'(fc_event[FC_CLASS_BIT]), fc_event[FC_STOP_BIT], cycle);
  endfunction

  function automatic bit ready_value(int c);
    case (ready_mode[c])
      1: return 1'b0;
      2: return chance(ready_percent);
      default: return 1'b1;
    endcase
  endfunction

  // the header is classified two cycles later, once every register write that it may see is known
  function automatic void drive_header();
    send_t item;
    staged_t entry;
    bit have;
    have = 1'b0;
    if (inject.size() != 0) begin
      if (model.held[inject[0].np] > 0) begin
        item = inject.pop_front();
        have = 1'b1;
      end
    end else if (gen_on && chance(gen_rate)) begin
      have = generate_header(item);
    end
    if (!have)
      return;
    model.take_credit(item.np);
    hdr_in_valid = 1'b1;
    hdr_in_data = item.data;
    hdr_in_side = {random32()[31:TAG_W], TAG_W'(next_tag)};
    entry.cycle = cycle;
    entry.data = hdr_in_data;
    entry.side = hdr_in_side;
    staged.push_back(entry);
    next_tag++;
    sent_count++;
  endfunction

  // headers

  function automatic logic [15:0] pick_rid();
    if (gen_rids.size() == 0)
      return 16'(random32());
    return gen_rids[random_below(gen_rids.size())];
  endfunction

  function automatic logic [127:0] make_header(kind_e kind, logic [63:0] address, logic [15:0] target,
                                               logic [15:0] rid, bit ido, bit ro);
    return headers.make(kind, address, target, rid, ido, ro);
  endfunction

  function automatic logic [15:0] target_id(int func);
    return headers.target_id(func);
  endfunction

  // a header of the class for the function, by a route that the registers allow
  function automatic logic [127:0] header_for(int func, bit np, logic [15:0] rid, bit ido, bit ro,
                                              bit strict = 1'b1);
    logic [127:0] header;
    header = headers.routed(func, np, rid, ido, ro);
    if (strict && headers.error != "")
      fail(headers.error);
    return header;
  endfunction

  // a completion, an I/O or type 1 configuration request, or a message to the root complex or
  // gathered to it
  function automatic logic [127:0] ur_any_setting(bit np);
    kind_e kinds [$];
    kinds = np ? '{KIND_CPL, KIND_IO, KIND_CFG1} : '{KIND_MSG_RC, KIND_MSG_GATHER};
    return make_header(kinds[random_below(kinds.size())], random64() & ~64'h3, 16'(random32()), pick_rid(),
                       chance(50), chance(50));
  endfunction

  function automatic logic [127:0] ur_header(bit np, logic [15:0] rid);
    logic [127:0] header;
    header = headers.unsupported(np, rid);
    if (headers.error != "")
      fail(headers.error);
    return header;
  endfunction

  function automatic bit generate_header(output send_t item);
    bit np;
    int func;
    if (gen_only_p)
      np = 1'b0;
    else if (gen_only_np)
      np = 1'b1;
    else if (model.held[0] > 0 && model.held[1] > 0)
      np = !chance(gen_p_percent);
    else
      np = model.held[1] > 0;
    if (model.held[np] == 0 || gen_budget == 0)
      return 1'b0;
    if (gen_budget > 0)
      gen_budget--;
    item.np = np;
    if (cycle >= gen_fixed_from && cycle <= gen_fixed_until) begin
      item.data = headers.fixed(np, pick_rid());
    end else if (chance(gen_ur_percent) || gen_funcs.size() == 0) begin
      item.data = ur_header(np, pick_rid());
    end else begin
      if (!np && gen_p_funcs.size() != 0)
        func = gen_p_funcs[random_below(gen_p_funcs.size())];
      else
        func = gen_funcs[random_below(gen_funcs.size())];
      item.data = header_for(func, np, pick_rid(), chance(gen_ido_percent), chance(gen_ro_percent), 1'b0);
    end
    return 1'b1;
  endfunction

  // AXI4-Lite

  // ctl cycle: check the outputs of the ctl cycle that just ended, then drive the next one
  function automatic void axi_step();
    if (ctl_checking)
      axi_check_cycle();

    ctl_reset_drive = ctl_reset_left > 0;
    if (ctl_reset_left > 0)
      ctl_reset_left--;
    ctl_rst_n = !ctl_reset_drive;
    ctl_low_history = {ctl_low_history[6:0], ctl_reset_drive};
    if (ctl_low_history[1:0] == 2'b11)
      ctl_checking = 1'b1;
    if (ctl_reset_drive) begin
      write_active = null;
      read_active = null;
      aw_presenting = 1'b0;
      w_presenting = 1'b0;
      aw_held = 1'b0;
      w_held = 1'b0;
      read_presenting = 1'b0;
      b_pending = 1'b0;
      r_pending = 1'b0;
      axi_delay = 0;
      axi_idle();
      if (ctl_low_history[1:0] == 2'b01) begin
        model.regs.reset();
        gen_fixed_until = cycle + 12;
      end
      return;
    end
    axi_drive();
  endfunction

  function automatic void axi_quiet_check(string when);
    if (seen_awready !== 1'b0 || seen_wready !== 1'b0 || seen_arready !== 1'b0 || seen_bvalid !== 1'b0 ||
        seen_rvalid !== 1'b0)
      fail($sformatf("AXI4-Lite active %s: awready %b wready %b arready %b bvalid %b rvalid %b", when,
                     seen_awready, seen_wready, seen_arready, seen_bvalid, seen_rvalid));
  endfunction

  // the ctl cycle that just ended is bit 0 of the history, and the slave's registered reset lags the port by one
  function automatic void axi_check_cycle();
    if (ctl_low_history[1]) begin
      axi_quiet_check("while its registered ctl reset is asserted");
      return;
    end
    if (ctl_low_history[0])
      return;
    if ($isunknown({seen_awready, seen_wready, seen_bvalid, seen_arready, seen_rvalid})) begin
      fail("unknown AXI4-Lite handshake output");
      return;
    end
    if (ctl_low_history[2] && !(seen_awready && seen_wready && seen_arready))
      fail($sformatf("AXI4-Lite not ready after the reset: awready %b wready %b arready %b",
                     seen_awready, seen_wready, seen_arready));
    if (seen_awready != !(b_pending || aw_held))
      fail($sformatf("awready %b with a write response %0d and an address %0d held", seen_awready, b_pending, aw_held));
    if (seen_wready != !(b_pending || w_held))
      fail($sformatf("wready %b with a write response %0d and data %0d held", seen_wready, b_pending, w_held));
    if (seen_bvalid != b_pending)
      fail($sformatf("bvalid %b, expected %b", seen_bvalid, b_pending));
    if (seen_arready == r_pending)
      fail($sformatf("arready %b with a read response %spending", seen_arready, r_pending ? "" : "not "));
    if (seen_rvalid != r_pending)
      fail($sformatf("rvalid %b, expected %b", seen_rvalid, r_pending));

    // responses
    if (seen_bvalid && b_pending) begin
      if (seen_bresp !== write_active.expect_resp || (write_active.given && seen_bresp !== write_active.given_resp))
        fail($sformatf("write %h = %h strobes %b: bresp %0d, expected %0d", write_active.addr, write_active.data,
                       write_active.strb, seen_bresp, write_active.given ? write_active.given_resp :
                       write_active.expect_resp));
      if (axil_bready) begin
        write_active = null;
        b_pending = 1'b0;
      end
    end
    if (seen_rvalid && r_pending) begin
      if (seen_rresp !== read_active.expect_resp)
        fail($sformatf("read %h: rresp %0d, expected %0d", read_active.addr, seen_rresp, read_active.expect_resp));
      if (seen_rdata !== read_active.expect_data)
        fail($sformatf("read %h: rdata %h, expected %h", read_active.addr, seen_rdata, read_active.expect_data));
      if (read_active.given && (seen_rdata !== read_active.given_data || seen_rresp !== read_active.given_resp))
        fail($sformatf("read %h: %h response %0d, expected %h response %0d", read_active.addr, seen_rdata,
                       seen_rresp, read_active.given_data, read_active.given_resp));
      if (axil_rready) begin
        read_active = null;
        r_pending = 1'b0;
      end
    end

    // a read takes the registers as they were before this edge, a write changes them at the edge at which
    // its later channel transfers
    if (read_presenting && seen_arready) begin
      logic [31:0] value;
      read_active.expect_resp = model.regs.read(read_active.addr, value);
      read_active.expect_data = value;
      read_presenting = 1'b0;
      r_pending = 1'b1;
      axi_delay = axi_random ? random_below(2) : 0;
    end
    if (aw_presenting && seen_awready) begin
      aw_presenting = 1'b0;
      aw_held = 1'b1;
    end
    if (w_presenting && seen_wready) begin
      w_presenting = 1'b0;
      w_held = 1'b1;
    end
    if (aw_held && w_held) begin
      write_active.expect_resp = model.regs.write(write_active.addr, write_active.data, write_active.strb);
      aw_held = 1'b0;
      w_held = 1'b0;
      b_pending = 1'b1;
      axi_delay = axi_random ? random_below(2) : 0;
    end
  endfunction

  function automatic void axi_drive();
    // the later channel of a staggered write
    if (write_active != null) begin
      if (!aw_presenting && !aw_held && !b_pending && write_active.stagger < 0) begin
        write_active.stagger++;
        aw_presenting = write_active.stagger == 0;
      end
      if (!w_presenting && !w_held && !b_pending && write_active.stagger > 0) begin
        write_active.stagger--;
        w_presenting = write_active.stagger == 0;
      end
    end

    // one access at a time, or a write and a read together
    if (write_active == null && read_active == null && axi_queue.size() != 0) begin
      if (axi_delay > 0) begin
        axi_delay--;
      end else begin
        bit together;
        together = axi_queue[0].together;
        axi_start(axi_queue.pop_front());
        if (together && axi_queue.size() != 0)
          axi_start(axi_queue.pop_front());
      end
    end

    axil_awvalid = aw_presenting;
    axil_awaddr = aw_presenting ? write_active.addr : 12'(random32());
    axil_wvalid = w_presenting;
    axil_wdata = w_presenting ? write_active.data : random32();
    axil_wstrb = w_presenting ? write_active.strb : 4'(random32());
    axil_arvalid = read_presenting;
    axil_araddr = read_presenting ? read_active.addr : 12'(random32());
    axil_bready = !axi_random || chance(70);
    axil_rready = !axi_random || chance(70);
  endfunction

  function automatic void axi_idle();
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_arvalid = 1'b0;
    axil_bready = 1'b0;
    axil_rready = 1'b0;
    axil_awaddr = '0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_araddr = '0;
  endfunction

  // a write with a positive stagger presents its address that many ctl cycles before its data, with a
  // negative one its data first
  function automatic void axi_start(axi_request request);
    if (request.write) begin
      write_active = request;
      aw_presenting = request.stagger >= 0;
      w_presenting = request.stagger <= 0;
    end else begin
      read_active = request;
      read_presenting = 1'b1;
    end
  endfunction

  function automatic axi_request axi_request_new(bit write, logic [11:0] addr);
    axi_request request;
    request = new();
    request.write = write;
    request.addr = addr;
    request.data = '0;
    request.strb = 4'hF;
    request.together = 1'b0;
    request.stagger = 0;
    request.given = 1'b0;
    axi_queue.push_back(request);
    return request;
  endfunction

  // accesses are queued and run in order, and axi_sync waits for all of them
  function automatic void axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF,
                                    logic [1:0] resp = RESP_OKAY);
    axi_request request;
    request = axi_request_new(1'b1, addr);
    request.data = data;
    request.strb = strb;
    request.given = 1'b1;
    request.given_resp = resp;
  endfunction

  function automatic void axi_check(logic [11:0] addr);
    void'(axi_request_new(1'b0, addr));
  endfunction

  function automatic void axi_expect(logic [11:0] addr, logic [31:0] value, logic [1:0] resp = RESP_OKAY);
    axi_request request;
    request = axi_request_new(1'b0, addr);
    request.given = 1'b1;
    request.given_data = value;
    request.given_resp = resp;
  endfunction

  // a write and a read presented in one cycle
  function automatic void axi_pair(logic [11:0] write_addr, logic [31:0] data, logic [11:0] read_addr,
                                   logic [31:0] value);
    axi_write(write_addr, data);
    axi_queue[axi_queue.size() - 1].together = 1'b1;
    axi_expect(read_addr, value);
  endfunction

  task automatic axi_sync();
    int waited;
    int limit;
    waited = 0;
    limit = 40 * axi_queue.size() + 200;
    while (axi_queue.size() != 0 || write_active != null || read_active != null) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail("AXI4-Lite accesses did not complete");
        finish_bench();
      end
    end
  endtask

  // scenario tasks

  function automatic void finish_run();
    $display("%0d cycles, %0d headers sent, %0d delivered", cycle, sent_count, delivered_total);
    finish_bench();
  endfunction

  function automatic void finish_bench();
    if (finished)
      return;
    finished = 1'b1;
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", model.errors);
      $display("BENCH FAIL");
    end
    $finish(0);
  endfunction

  task automatic reset_both();
    core_reset_left = 8;
    ctl_reset_left = 4;
    while (ctl_clk)
      tick();
    tick(28);
  endtask

  task automatic core_reset(int cycles);
    core_reset_left = cycles;
    tick(cycles);
  endtask

  // the transaction layer sends only headers that every register setting routes alike around the reset edge
  task automatic ctl_reset_start(int cycles);
    gen_fixed_from = cycle + 1;
    gen_fixed_until = cycle + 1000;
    tick(2);
    while (ctl_clk)
      tick();
    ctl_reset_left = cycles;
  endtask

  task automatic ctl_reset(int cycles);
    ctl_reset_start(cycles);
    tick(2 * cycles);
  endtask

  task automatic wait_credits();
    int waited;
    waited = 0;
    while (model.held[0] < model.credit_limit(0) || model.held[1] < model.credit_limit(1)) begin
      tick();
      waited++;
      if (waited > 100) begin
        fail($sformatf("credits held %0d %0d, expected %0d %0d", model.held[0], model.held[1],
                       model.credit_limit(0), model.credit_limit(1)));
        return;
      end
    end
  endtask

  function automatic void send(int func, bit np, logic [15:0] rid = 16'h0100, bit ido = 1'b0, bit ro = 1'b0);
    send_t item;
    item.np = np;
    item.data = header_for(func, np, rid, ido, ro);
    inject.push_back(item);
  endfunction

  function automatic void send_raw(logic [127:0] header);
    send_t item;
    item.np = hdr_is_np(header);
    item.data = header;
    inject.push_back(item);
  endfunction

  // the limits allow each header eight cycles, far more than credits and the merge need
  task automatic wait_sent(int limit = 0);
    int waited;
    waited = 0;
    if (limit == 0)
      limit = 1000 + 8 * inject.size();
    while (inject.size() != 0) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d headers still waiting for credits", inject.size()));
        return;
      end
    end
  endtask

  function automatic logic [15:0] flow(int func, bit np, bit stop);
    logic [15:0] value;
    value = '0;
    value[10:0] = 11'(func);
    value[FC_CLASS_BIT] = np;
    value[FC_STOP_BIT] = stop;
    return value;
  endfunction

  task automatic go(int func, bit np);
    event_queue.push_back(flow(func, np, 1'b0));
  endtask

  task automatic stop(int func, bit np);
    event_queue.push_back(flow(func, np, 1'b1));
  endtask

  task automatic go_all(int funcs [$]);
    foreach (funcs[i]) begin
      go(funcs[i], 1'b0);
      go(funcs[i], 1'b1);
    end
    while (event_queue.size() != 0)
      tick();
  endtask

  // one event in exactly the next cycle
  task automatic event_now(logic [15:0] value);
    direct_event_valid = 1'b1;
    direct_event = value;
    tick();
  endtask

  task automatic gen_off();
    gen_on = 1'b0;
    gen_only_p = 1'b0;
    gen_only_np = 1'b0;
    gen_p_funcs.delete();
    gen_budget = -1;
  endtask

  // lets every queued header out, then expects the initial credits back
  task automatic drain();
    int waited;
    int limit;
    gen_off();
    ready_mode[0] = 0;
    ready_mode[1] = 0;
    wait_sent();
    limit = 1000 + 8 * model.pending();
    waited = 0;
    while (model.pending() != 0) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d headers not delivered", model.pending()));
        dump_pending();
        return;
      end
    end

    // the last credits return as the last headers leave their tiles
    tick(IDLE_LATENCY + 2);
    for (int waited = IDLE_LATENCY + 2; waited < 40 && !credits_home(); waited++)
      tick();
    for (int c = 0; c < 2; c++) begin
      if (model.held[c] != model.credit_limit(c))
        fail($sformatf("class %0d: %0d credits held after the drain, expected %0d", c, model.held[c],
                       model.credit_limit(c)));
    end
  endtask

  function automatic bit credits_home();
    return model.held[0] == model.credit_limit(0) && model.held[1] == model.credit_limit(1);
  endfunction

  function automatic void dump_pending();
    int shown;
    shown = 0;
    foreach (model.entries[tag]) begin
      if (shown < 8)
        $display("  pending tag %0d class %0d dest %0d sent at %0d", tag, model.entries[tag].np,
                 model.entries[tag].dest, model.entries[tag].sent_cycle);
      shown++;
    end
  endfunction

  task automatic check_counters();
    axi_expect(ADDR_RX_P, 32'(model.received[0]));
    axi_expect(ADDR_RX_NP, 32'(model.received[1]));
    axi_expect(ADDR_TX_P, 32'(model.delivered[0]));
    axi_expect(ADDR_TX_NP, 32'(model.delivered[1]));
    axi_expect(ADDR_UR_P, 32'(model.unsupported[0]));
    axi_expect(ADDR_UR_NP, 32'(model.unsupported[1]));
    axi_sync();
  endtask

  // every function routed: PF BARs 0 (64-bit) and 1 (32-bit), VF BARs 3 (64-bit) and 4 (32-bit)
  task automatic program_standard();
    int per_pf;
    int offset;
    int count;
    per_pf = (FUNCS - PFS) / PFS;
    axi_write(ADDR_BUS_BASE, 32'h40);
    for (int p = 0; p < PFS; p++) begin
      offset = PFS + p * per_pf;
      count = p == PFS - 1 ? FUNCS - offset : per_pf;
      axi_write(bar_addr(p, 0, 0), 32'(p) << 24);
      axi_write(bar_addr(p, 0, 1), 32'h0000_0080);
      axi_write(bar_addr(p, 0, 2), 32'd20);
      axi_write(bar_addr(p, 1, 0), 32'h8000_0000 | 32'(p) << 20);
      axi_write(bar_addr(p, 1, 2), 32'd16);
      axi_write(bar_addr(p, 3, 0), 32'(p) << 28);
      axi_write(bar_addr(p, 3, 1), 32'h0000_00C0);
      axi_write(bar_addr(p, 3, 2), 32'd12);
      axi_write(bar_addr(p, 4, 0), 32'h4000_0000 | 32'(p) << 24);
      axi_write(bar_addr(p, 4, 2), 32'd12);
      axi_write(vf_count_addr(p), 32'(count));
      axi_write(vf_offset_addr(p), 32'(offset));
    end
    axi_sync();
  endtask

  task automatic start(bit standard = 1'b1);
    reset_both();
    wait_credits();
    if (standard)
      program_standard();
  endtask

  function automatic int func_of(int tile, int index);
    return tile * FUNCS_PER_TILE + index;
  endfunction

  // count functions spread over every tile
  function automatic void spread(int per_tile, ref int funcs [$]);
    int step_size;
    step_size = FUNCS_PER_TILE / per_tile;
    for (int t = 0; t < TILES; t++) begin
      for (int k = 0; k < per_tile; k++)
        funcs.push_back(func_of(t, k * step_size + (t + 1) % step_size));
    end
  endfunction

  function automatic int delivered_of(int dest, int np, longint from_cycle, longint to_cycle);
    int count;
    count = 0;
    foreach (deliveries[i]) begin
      if (deliveries[i].cycle >= from_cycle && deliveries[i].cycle < to_cycle && deliveries[i].dest == dest &&
          (np < 0 || deliveries[i].np == np))
        count++;
    end
    return count;
  endfunction

  function automatic int delivered_in(longint from_cycle, longint to_cycle, int np = -1);
    int count;
    count = 0;
    foreach (deliveries[i]) begin
      if (deliveries[i].cycle >= from_cycle && deliveries[i].cycle < to_cycle && (np < 0 || deliveries[i].np == np))
        count++;
    end
    return count;
  endfunction

  function automatic longint first_delivery(int dest, int np, longint from_cycle);
    foreach (deliveries[i]) begin
      if (deliveries[i].cycle >= from_cycle && deliveries[i].dest == dest && deliveries[i].np == np)
        return deliveries[i].cycle;
    end
    return -1;
  endfunction

  // a single header into an idle block, and its latency
  task automatic single(int func, bit np, output int latency, input bit ur = 1'b0);
    longint sent;
    int waited;
    send_t item;
    for (int waited = 0; model.held[np] == 0; waited++) begin
      tick();
      if (waited > 100) begin
        fail($sformatf("no class %0d credit for a single header", np));
        latency = -1;
        return;
      end
    end
    item.np = np;
    item.data = ur ? ur_header(np, 16'h0100) : header_for(func, np, 16'h0100, 1'b0, 1'b0);
    inject.push_back(item);
    deliveries.delete();
    record_on = 1'b1;
    tick();
    sent = cycle;
    waited = 0;
    while (deliveries.size() == 0 && waited < 100) begin
      tick();
      waited++;
    end
    if (deliveries.size() == 0) begin
      fail($sformatf("function %0d class %0d: single header not delivered", func, np));
      latency = -1;
      return;
    end
    latency = int'(deliveries[0].cycle - sent);
  endtask

  // Every queue of the tiles, 64 functions at a time. Two non-posted headers and then two posted
  // ones go to each stopped function, which fills bank 0 of the tile and takes both classes to their
  // caps. After the non-posted queues restart, three more non-posted headers follow, and only the last
  // may not pass the stopped posted ones. Each part's posted queues are let go among the next part's
  // stop events, so that the next part's headers follow them in as credits return.
  task automatic sweep_tiles(int first_tile, int last_tile);
    logic [15:0] requester_a;
    logic [15:0] requester_b;
    logic [15:0] requester_c;
    int previous [$];
    requester_a = 16'h0208;
    requester_b = 16'h0310;
    requester_c = 16'h0420;
    for (int tile = first_tile; tile <= last_tile; tile++) begin
      for (int part = 0; part < FUNCS_PER_TILE / 64; part++) begin
        int funcs [$];
        int wrong;
        int left;
        for (int k = 0; k < 64; k++)
          funcs.push_back(func_of(tile, 64 * part + k));

        // Each stop acts before the first header of its queue can be picked. The part before lets
        // its posted queues go four at a time, so that they share the pick as they drain.
        foreach (funcs[i]) begin
          stop(funcs[i], 1'b0);
          stop(funcs[i], 1'b1);
          if (i % 4 == 3) begin
            for (int k = i - 3; k <= i && k < previous.size(); k++)
              go(previous[k], 1'b0);
          end
          send(funcs[i], 1'b1, requester_b, chance(50), chance(50));
          send(funcs[i], 1'b1, requester_c);
          send(funcs[i], 1'b0, requester_a, chance(50), chance(50));
          send(funcs[i], 1'b0, requester_a);
        end
        wait_sent();

        // the part before has left
        left = previous_left(previous);
        for (int waited = 0; left != 0 && waited < 1000; waited++) begin
          tick();
          left = previous_left(previous);
        end
        if (left != 0)
          fail($sformatf("tile %0d: %0d headers of the part before not delivered", tile, left));
        previous.delete();

        tick(IDLE_LATENCY + 2);
        for (int waited = IDLE_LATENCY + 2; waited < 30 && !tile_full(tile); waited++)
          tick();
        wrong = 0;
        foreach (funcs[i]) begin
          if (model.pending_of(funcs[i], 0) != 2 || model.pending_of(funcs[i], 1) != 2)
            wrong++;
        end
        if (wrong != 0)
          fail($sformatf("tile %0d: %0d stopped functions do not hold their two posted and two non-posted headers",
                         tile, wrong));
        for (int c = 0; c < 2; c++) begin
          if (model.held[c] + model.in_tile[tile][c] != model.cap[tile][c])
            fail($sformatf("tile %0d class %0d: %0d headers inside and %0d credits held, cap %0d", tile, c,
                           model.in_tile[tile][c], model.held[c], model.cap[tile][c]));
        end

        foreach (funcs[i]) begin
          go(funcs[i], 1'b1);
          send(funcs[i], 1'b1, requester_b, 1'b1);
          send(funcs[i], 1'b1, requester_c, 1'b1, chance(50));
          if (chance(50))
            send(funcs[i], 1'b1, requester_a, 1'b1);
          else
            send(funcs[i], 1'b1, requester_b, 1'b0, chance(50));
        end
        wait_sent();
        for (int waited = 0; model.in_tile[tile][1] > funcs.size() && waited < 400; waited++)
          tick();
        tick(2 * IDLE_LATENCY);
        new_head_elsewhere(func_of(tile, part == 0 ? FUNCS_PER_TILE - 1 : 0), requester_b);
        wrong = 0;
        foreach (funcs[i]) begin
          if (model.pending_of(funcs[i], 0) != 2 || model.pending_of(funcs[i], 1) != 1)
            wrong++;
        end
        if (wrong != 0)
          fail($sformatf("tile %0d: %0d functions do not hold exactly the one non-posted header that may not pass",
                         tile, wrong));
        previous = funcs;
      end
    end
    foreach (previous[i])
      go(previous[i], 1'b0);
    drain();
  endtask

  function automatic int previous_left(int funcs [$]);
    int count;
    count = 0;
    foreach (funcs[i])
      count += model.pending_of(funcs[i], 0) + model.pending_of(funcs[i], 1);
    return count;
  endfunction

  function automatic bit tile_full(int tile);
    return model.held[0] + model.in_tile[tile][0] == model.cap[tile][0] &&
           model.held[1] + model.in_tile[tile][1] == model.cap[tile][1];
  endfunction

  // Another function of the tile gets a new non-posted head with its pass bit set, while the
  // swept functions hold heads that may not pass. The witness is stopped while both of its headers
  // arrive, so that the second becomes the head behind the first.
  task automatic new_head_elsewhere(int witness, logic [15:0] requester);
    stop(witness, 1'b1);
    send(witness, 1'b1, requester, 1'b1);
    send(witness, 1'b1, requester, 1'b1);
    wait_sent();
    tick(IDLE_LATENCY);
    go(witness, 1'b1);
    for (int waited = 0; model.pending_of(witness, 1) != 0 && waited < 60; waited++)
      tick();
    if (model.pending_of(witness, 1) != 0)
      fail($sformatf("function %0d: %0d non-posted headers of a free queue not delivered", witness,
                     model.pending_of(witness, 1)));
  endtask

  // Every queue of the class in every tile gets one header, and each tile releases its queues from
  // the highest function down. Each pick then finds one request, below the previous pick.
  task automatic pick_from_below(bit np);
    for (int k = FUNCS_PER_TILE - 1; k >= 0; k--) begin
      for (int t = 0; t < TILES; t++) begin
        send(func_of(t, k), np);
        go(func_of(t, k), np);
      end
    end
    wait_sent();
    wait_events();
    drain();
  endtask

  // Pairs of neighbouring functions of the class in every tile, each pair below the one before, with
  // even lower functions for the posted class and odd ones for the non-posted class. One queue of a
  // pair is stopped with a header, and its go event follows a header into the other by one cycle, so
  // that both are first eligible in the same pick. The lower must leave first, and every pick of a
  // lower queue wraps past the previous pair. Non-posted pairs from function 7 on span two groups of
  // the picker at every eighth function. The stopped queue alternates between the two, so that a
  // pair that meets the pick a cycle apart leaves in the wrong order.
  task automatic pick_pairs_falling(bit np);
    int order [TILES][$];
    int expected [$];
    int wrong;
    record_on = 1'b1;
    deliveries.delete();
    for (int k = FUNCS_PER_TILE - 2 - int'(np); k >= 0; k -= 2) begin
      for (int t = 0; t < TILES; t++) begin
        if (model.stopped[func_of(t, pair_free(k))][np])
          go(func_of(t, pair_free(k)), np);
      end
    end
    wait_events();
    for (int k = FUNCS_PER_TILE - 2 - int'(np); k >= 0; k -= 2) begin
      for (int t = 0; t < TILES; t++) begin
        stop(func_of(t, pair_stopped(k)), np);
        send(func_of(t, pair_stopped(k)), np);
      end
    end
    wait_sent();
    wait_events();

    // Header out carries one header a cycle for all the tiles, so each pair waits until the pairs
    // before the last one have nearly left. Every tile then has merge credits for both of its picks,
    // and the last pair has been picked before the new one arrives.
    for (int k = FUNCS_PER_TILE - 2 - int'(np); k >= 0; k -= 2) begin
      for (int waited = 0; model.pending() > TILES * (k / 2 + 3) + 4; waited++) begin
        tick();
        if (waited > 200) begin
          fail($sformatf("falling pairs: %0d headers not delivered", model.pending() - TILES * (k / 2 + 1)));
          dump_pending();
          return;
        end
      end
      for (int t = 0; t <= TILES; t++) begin
        if (t < TILES)
          send(func_of(t, pair_free(k)), np);
        if (t > 0) begin
          direct_event_valid = 1'b1;
          direct_event = flow(func_of(t - 1, pair_stopped(k)), np, 1'b0);
        end
        tick();
        if (inject.size() != 0) begin
          fail($sformatf("falling pairs: no class %0d credit for function %0d", np,
                         func_of(t, pair_free(k))));
          return;
        end
      end
      expected.push_back(k);
      expected.push_back(k + 1);
    end
    for (int waited = 0; model.pending() != 0; waited++) begin
      tick();
      if (waited > 400) begin
        fail($sformatf("falling pairs: %0d headers not delivered", model.pending()));
        dump_pending();
        return;
      end
    end

    foreach (deliveries[i]) begin
      if (deliveries[i].np == np)
        order[model.tile_of(deliveries[i].dest)].push_back(deliveries[i].dest % FUNCS_PER_TILE);
    end
    for (int t = 0; t < TILES; t++) begin
      wrong = -1;
      foreach (expected[i]) begin
        if (wrong < 0 && (i >= order[t].size() || order[t][i] != expected[i]))
          wrong = i;
      end
      if (wrong >= 0 || order[t].size() != expected.size())
        fail($sformatf("tile %0d class %0d: falling pairs, header %0d from function %0d, expected %0d", t, np,
                       wrong, wrong >= 0 && wrong < order[t].size() ? func_of(t, order[t][wrong]) : -1,
                       func_of(t, expected[wrong < 0 ? 0 : wrong])));
    end
    record_on = 1'b0;
  endtask

  // the stopped and the free queue of the pair of functions k and k + 1
  function automatic int pair_stopped(int k);
    return (k / 2) % 2 == 0 ? k + 1 : k;
  endfunction

  function automatic int pair_free(int k);
    return (k / 2) % 2 == 0 ? k : k + 1;
  endfunction

  // Every queue of the class in every tile holds one header, and some hold two. The class is held
  // at header out while the headers arrive, so that each tile picks the first header of each of
  // functions 0 to 5, spends its merge credits and stalls. From then on each tile must serve its
  // queues in strict round robin of function number, every pick with all the tile's higher queues
  // requesting.
  task automatic pick_rounds(bit np);
    int depth [TILES][FUNCS_PER_TILE];
    int left [FUNCS_PER_TILE];
    int order [TILES][$];
    int previous;
    int expected;
    int wrong;
    foreach (depth[t, k])
      depth[t][k] = chance(15) ? 2 : 1;
    ready_mode[np] = 1;
    record_on = 1'b1;
    deliveries.delete();
    for (int k = 0; k < MERGE_DEPTH; k++) begin
      for (int t = 0; t < TILES; t++) begin
        go(func_of(t, k), np);
        send(func_of(t, k), np);
      end
    end
    wait_sent();
    wait_events();
    tick(10);
    for (int k = MERGE_DEPTH; k < FUNCS_PER_TILE; k++) begin
      for (int t = 0; t < TILES; t++)
        go(func_of(t, k), np);
    end
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < FUNCS_PER_TILE; k++) begin
        for (int t = 0; t < TILES; t++) begin
          if (depth[t][k] > round)
            send(func_of(t, k), np);
        end
      end
    end
    wait_sent();
    wait_events();
    tick(20);
    ready_mode[np] = 0;
    for (int waited = 0; model.pending() != 0; waited++) begin
      tick();
      if (waited > 4000) begin
        fail($sformatf("round robin: %0d headers not delivered", model.pending()));
        return;
      end
    end

    foreach (deliveries[i])
      order[model.tile_of(deliveries[i].dest)].push_back(deliveries[i].dest % FUNCS_PER_TILE);
    for (int t = 0; t < TILES; t++) begin
      wrong = 0;
      for (int k = 0; k < FUNCS_PER_TILE; k++)
        left[k] = depth[t][k] + (k < MERGE_DEPTH ? 1 : 0);
      previous = -1;
      foreach (order[t][i]) begin
        if (i >= MERGE_DEPTH) begin
          expected = -1;
          for (int step = 1; step <= FUNCS_PER_TILE && expected < 0; step++) begin
            if (left[(previous + step) % FUNCS_PER_TILE] > 0)
              expected = (previous + step) % FUNCS_PER_TILE;
          end
          if (order[t][i] != expected && wrong == 0) begin
            fail($sformatf("tile %0d class %0d: header %0d of the round robin from function %0d, expected %0d",
                           t, np, i, func_of(t, order[t][i]), func_of(t, expected)));
            wrong = 1;
          end
        end
        left[order[t][i]]--;
        previous = order[t][i];
      end
    end
    record_on = 1'b0;
  endtask

  // Every tile's cap of the class is raised to 248 through a core reset, so that each of its 128
  // queues can hold a header or two. A class of -1 restores the reset caps.
  task automatic caps_for_class(int np);
    logic [31:0] caps;
    caps = np < 0 ? 32'h0080_0080 : np == 1 ? {7'd0, 9'd248, 7'd0, 9'd8} : {7'd0, 9'd8, 7'd0, 9'd248};
    for (int t = 0; t < TILES; t++)
      axi_write(ADDR_TILE_CAP + 12'(4 * t), caps);
    axi_sync();
    core_reset(4);
    tick(30);
    wait_credits();
  endtask

  task automatic wait_events();
    for (int waited = 0; event_queue.size() != 0; waited++) begin
      tick();
      if (waited > 4 * FUNCS) begin
        fail("flow-control events not sent");
        return;
      end
    end
    tick(GO_DELAY);
  endtask

  // runs

  task automatic test_workload();
    int funcs [$];
    longint window_start;
    longint window_end;
    longint count;
    real rate;
    start();
    spread(6, funcs);
    for (int f = 0; f < PFS; f++)
      funcs.push_back(f);
    go_all(funcs);
    gen_funcs = funcs;
    gen_rate = 100;
    gen_p_percent = 55;
    gen_ur_percent = 3;
    gen_ido_percent = 20;
    gen_ro_percent = 20;
    gen_rids = '{16'h0100, 16'h0101, 16'h0208, 16'h1003, 16'h2110, 16'h4001};
    gen_on = 1'b1;
    tick(100);
    window_start = delivered_total;
    tick(2000);
    count = delivered_total - window_start;
    rate = real'(count) / 2000.0;
    $display("workload: %0d headers delivered in 2000 cycles, %0d sent in all", count, sent_count);
    $display("FIGURE throughput_mrps %0.1f", 850.0 * rate);
    if (count < 2000)
      fail($sformatf("workload delivered %0d headers in 2000 cycles, below one a cycle", count));
    drain();
    check_counters();
  endtask

  task automatic test_latency();
    int latency;
    int worst;
    int targets [$];
    start();
    targets = '{0, 1, 2, 3, func_of(1, 7), func_of(2, 200 % FUNCS_PER_TILE), func_of(3, 33),
                func_of(4, 64), func_of(5, 5), func_of(6, 99), func_of(7, FUNCS_PER_TILE - 1)};
    go_all(targets);
    worst = 0;
    foreach (targets[i]) begin
      for (int np = 0; np < 2; np++) begin
        single(targets[i], np, latency);
        if (latency != IDLE_LATENCY)
          fail($sformatf("function %0d class %0d: idle latency %0d cycles, expected %0d", targets[i], np,
                         latency, IDLE_LATENCY));
        if (latency > worst)
          worst = latency;
        tick(5);
      end
    end
    for (int np = 0; np < 2; np++) begin
      single(0, np, latency, 1'b1);
      if (latency != UR_LATENCY)
        fail($sformatf("Unsupported Request class %0d: idle latency %0d cycles, expected %0d", np, latency,
                       UR_LATENCY));
      tick(5);
    end
    $display("FIGURE idle_latency_cycles %0d", worst);

    // back to back into one idle function, one a cycle each way
    record_on = 1'b1;
    deliveries.delete();
    for (int i = 0; i < 8; i++)
      send(func_of(3, 33), 1'b0);
    wait_sent();
    tick(IDLE_LATENCY + 2);
    for (int i = 1; i < deliveries.size(); i++) begin
      if (deliveries[i].cycle != deliveries[i - 1].cycle + deliveries[i].sent_cycle - deliveries[i - 1].sent_cycle)
        fail("back-to-back headers of one function did not leave at the rate they came");
    end
    drain();
    check_counters();
  endtask

  // a queue that takes and issues one header a cycle with a backlog
  task automatic backlog_phase(int func, bit np, int depth, int others [$]);
    longint go_cycle;
    longint first;
    int backlog;
    gen_funcs.delete();
    gen_funcs.push_back(func);
    gen_only_p = !np;
    gen_only_np = np;
    gen_rate = 100;
    gen_on = 1'b1;
    for (int waited = 0; model.pending_of(func, np) < depth; waited++) begin
      tick();
      if (waited > 4 * depth + 100) begin
        fail($sformatf("function %0d class %0d: backlog of %0d reached only %0d", func, np, depth,
                       model.pending_of(func, np)));
        return;
      end
    end
    gen_funcs = others.size() != 0 ? others : gen_funcs;
    gen_only_p = others.size() != 0 ? 1'b0 : gen_only_p;
    gen_only_np = others.size() != 0 ? 1'b0 : gen_only_np;
    tick(20);
    if (model.pending_of(func, np) < depth)
      fail($sformatf("function %0d class %0d: backlog lost before go", func, np));
    backlog = model.pending_of(func, np);
    record_on = 1'b1;
    deliveries.delete();
    event_now(flow(func, np, 1'b0));
    go_cycle = cycle;
    tick(GO_DELAY + PICK_LATENCY + 2 * others.size() + backlog + 1);
    first = first_delivery(func, np, go_cycle);
    if (others.size() == 0 && first != go_cycle + GO_DELAY + PICK_LATENCY)
      fail($sformatf("function %0d class %0d: first header %0d cycles after go, expected %0d", func, np,
                     first - go_cycle, GO_DELAY + PICK_LATENCY));
    if (others.size() != 0 && (first < go_cycle + GO_DELAY + PICK_LATENCY ||
                               first > go_cycle + GO_DELAY + PICK_LATENCY + 2 * others.size()))
      fail($sformatf("function %0d class %0d: first header %0d cycles after go beside %0d other functions", func,
                     np, first - go_cycle, others.size()));
    if (others.size() == 0) begin
      if (delivered_of(func, np, first, first + backlog) != backlog)
        fail($sformatf("function %0d class %0d: %0d of %0d backlog headers in consecutive cycles", func, np,
                       delivered_of(func, np, first, first + backlog), backlog));
    end else begin
      if (delivered_in(first, first + backlog) != backlog)
        fail($sformatf("tile of function %0d: %0d headers in %0d cycles of a drain with arrivals",
                       func, delivered_in(first, first + backlog), backlog));
    end
    $display("backlog: function %0d class %0d, %0d queued, first out %0d cycles after go, %0d in the next %0d cycles",
             func, np, backlog, first - go_cycle, delivered_in(first, first + backlog), backlog);
    drain();
  endtask

  // Stopped functions in every tile hold headers of both classes, and Unsupported Requests wait in
  // their queues while header out is not ready. The counters are read with nothing moving, and
  // again once every header has left.
  task automatic read_backlog();
    int funcs [$];
    int backlog [2];
    spread(2, funcs);
    foreach (funcs[i]) begin
      stop(funcs[i], 1'b0);
      stop(funcs[i], 1'b1);
    end
    wait_events();
    foreach (funcs[i]) begin
      for (int k = 0; k < 3; k++) begin
        send(funcs[i], 1'b0, 16'h0100 + 16'(k));
        send(funcs[i], 1'b1, 16'h0100 + 16'(k));
      end
    end
    wait_sent();
    tick(20);
    ready_mode[0] = 1;
    ready_mode[1] = 1;
    for (int k = 0; k < 5; k++) begin
      send_raw(ur_header(1'b0, pick_rid()));
      send_raw(ur_header(1'b1, pick_rid()));
    end
    wait_sent();
    tick(30);

    for (int c = 0; c < 2; c++) begin
      backlog[c] = int'(model.received[c] - model.delivered[c]);
      if (backlog[c] != 3 * funcs.size() + 5)
        fail($sformatf("class %0d: %0d headers held in the backlog, expected %0d", c, backlog[c],
                       3 * funcs.size() + 5));
    end
    check_counters();

    foreach (funcs[i]) begin
      go(funcs[i], 1'b0);
      go(funcs[i], 1'b1);
    end
    drain();
    check_counters();
  endtask

  task automatic test_backlog();
    int others [$];
    int func;
    start();
    func = func_of(2, 10);
    go_all('{func_of(2, 11), func_of(2, 12), func_of(2, 200 % FUNCS_PER_TILE)});

    // one function, each class, queue fed while it drains
    backlog_phase(func, 1'b0, 60, others);
    stop(func, 1'b0);
    backlog_phase(func, 1'b1, 40, others);
    stop(func, 1'b1);

    // a drain while other functions of the tile receive
    others = '{func_of(2, 11), func_of(2, 12), func_of(2, 200 % FUNCS_PER_TILE)};
    backlog_phase(func, 1'b0, 40, others);
    check_counters();

    // every queue picked alone, each class in every tile
    pick_from_below(1'b0);
    pick_from_below(1'b1);
    check_counters();

    // pairs falling through the pick numbers, each class in every tile
    pick_pairs_falling(1'b0);
    pick_pairs_falling(1'b1);

    read_backlog();
  endtask

  // Interface specification, "Header out": when both classes have a header and both readies allow,
  // the block alternates between the classes. A backlog of each class, on functions of their own so
  // that no ordering rule holds a header back, is built with both readies low in every tile; then
  // both readies rise together. Every delivery while each class still has more than ALT_TAIL
  // headers in the block must be of the other class than the one before it, in the next cycle.
  // The drain raises both readies in one cycle.
  localparam int ALT_PER_CLASS = 48;
  localparam int ALT_TAIL = 4;
  localparam int ALT_SETTLE = 40;  // cycles after the last send, four idle latencies of either product

  task automatic alternate_classes(int funcs [$]);
    int left [2];
    int checked;
    deliveries.delete();
    record_on = 1'b1;
    ready_mode[0] = 1;
    ready_mode[1] = 1;
    for (int i = 0; i < ALT_PER_CLASS; i++) begin
      send(funcs[(2 * i) % funcs.size()], 1'b0);
      send(funcs[(2 * i + 1) % funcs.size()], 1'b1);
    end
    wait_sent();
    tick(ALT_SETTLE);
    if (deliveries.size() != 0)
      fail($sformatf("alternation: %0d headers delivered with both readies low", deliveries.size()));
    if (model.pending() != 2 * ALT_PER_CLASS)
      fail($sformatf("alternation: %0d headers in the block, expected %0d", model.pending(), 2 * ALT_PER_CLASS));
    drain();
    left[0] = ALT_PER_CLASS;
    left[1] = ALT_PER_CLASS;
    checked = 0;
    foreach (deliveries[i]) begin
      if (i > 0 && left[0] > ALT_TAIL && left[1] > ALT_TAIL) begin
        if (deliveries[i].np == deliveries[i - 1].np) begin
          fail($sformatf("alternation: headers %0d and %0d of the drain both of class %0d, with %0d posted and %0d non-posted left",
                         i - 1, i, deliveries[i].np, left[0], left[1]));
          return;
        end
        if (deliveries[i].cycle != deliveries[i - 1].cycle + 1) begin
          fail($sformatf("alternation: header %0d of the drain %0d cycles after the one before",
                         i, deliveries[i].cycle - deliveries[i - 1].cycle));
          return;
        end
        checked++;
      end
      left[deliveries[i].np]--;
    end
    $display("alternation: %0d posted and %0d non-posted headers, %0d deliveries checked",
             ALT_PER_CLASS, ALT_PER_CLASS, checked);
    if (checked != 2 * (ALT_PER_CLASS - ALT_TAIL - 1))
      fail($sformatf("alternation: %0d deliveries checked, expected %0d", checked,
                     2 * (ALT_PER_CLASS - ALT_TAIL - 1)));
    record_on = 1'b0;
  endtask

  task automatic test_np_hold();
    int funcs [$];
    longint window_from;
    int count;
    start();
    spread(8, funcs);
    go_all(funcs);
    gen_funcs = funcs;
    gen_rate = 100;
    gen_p_percent = 50;
    gen_ur_percent = 4;
    gen_on = 1'b1;
    tick(100);
    record_on = 1'b1;
    deliveries.delete();
    ready_mode[1] = 1;
    tick(100);
    gen_only_p = 1'b1;
    tick(30);
    window_from = cycle;
    tick(200);
    count = delivered_in(window_from, cycle, 0);
    $display("np_hold: %0d posted headers in 200 cycles with hdr_out_ready_np low", count);
    if (count < 200)
      fail($sformatf("posted traffic slowed to %0d in 200 cycles while non-posted was held", count));
    if (delivered_in(window_from, cycle, 1) != 0)
      fail("non-posted header delivered while hdr_out_ready_np was low");
    ready_mode[1] = 0;
    gen_only_p = 1'b0;
    tick(100);
    drain();
    alternate_classes(funcs);
    check_counters();
  endtask

  task automatic test_one_tile();
    int funcs [$];
    longint window_from;
    int count;
    start();

    // pick order of each class in every tile
    for (int np = 0; np < 2; np++) begin
      caps_for_class(np);
      pick_rounds(np);
    end
    caps_for_class(-1);

    for (int k = 0; k < 8; k++)
      funcs.push_back(func_of(5, 3 + 29 * k % FUNCS_PER_TILE));
    go_all(funcs);
    gen_funcs = funcs;
    gen_rate = 100;
    gen_p_percent = 60;
    gen_on = 1'b1;
    tick(100);
    record_on = 1'b1;
    deliveries.delete();
    window_from = cycle;
    tick(400);
    count = delivered_in(window_from, cycle);
    $display("one_tile: %0d headers of tile 5 in 400 cycles", count);
    if (count < 400)
      fail($sformatf("one tile alone delivered %0d headers in 400 cycles", count));

    // each class of one function alone
    for (int np = 0; np < 2; np++) begin
      gen_funcs.delete();
      gen_funcs.push_back(funcs[2]);
      gen_only_p = !np;
      gen_only_np = np;
      tick(40);
      deliveries.delete();
      window_from = cycle;
      tick(200);
      count = delivered_in(window_from, cycle);
      $display("one_tile: class %0d of function %0d alone, %0d headers in 200 cycles", np, funcs[2], count);
      if (count < 200)
        fail($sformatf("function %0d class %0d alone delivered %0d headers in 200 cycles", funcs[2], np, count));
    end
    drain();
    check_counters();
  endtask

  task automatic test_resets();
    int funcs [$];
    int held_func;
    int early_func;
    int late_func;
    start();
    spread(4, funcs);
    funcs.push_back(0);
    go_all(funcs);
    held_func = func_of(3, 77 % FUNCS_PER_TILE);
    early_func = func_of(6, 12);
    late_func = func_of(1, 40);

    // core reset alone, mid-traffic with a backlog behind a stopped function
    gen_funcs = funcs;
    gen_funcs.push_back(held_func);
    gen_rate = 100;
    gen_ur_percent = 5;
    gen_on = 1'b1;
    ready_mode[0] = 2;
    ready_mode[1] = 2;
    ready_percent = 70;
    tick(300);

    // an event in the last cycle of the reset is ignored, one in the first cycle after it is taken
    core_reset(6);
    core_reset_left = 1;
    event_now(flow(late_func, 1'b0, 1'b0));
    event_now(flow(early_func, 1'b0, 1'b0));
    gen_off();
    tick(30);
    check_counters();
    axi_expect(bar_addr(1, 0, 2), 32'd20);
    axi_sync();
    record_on = 1'b1;
    deliveries.delete();
    for (int i = 0; i < 4; i++) begin
      send(early_func, 1'b0);
      send(late_func, 1'b0);
      send(funcs[i], 1'b1);
    end
    send_raw(ur_header(1'b0, 16'h0100));
    wait_sent();
    tick(60);
    if (delivered_of(early_func, 0, 0, cycle) != 4)
      fail($sformatf("go in the first cycle after core reset: %0d of 4 headers delivered",
                     delivered_of(early_func, 0, 0, cycle)));
    if (model.pending() != 8)
      fail($sformatf("%0d headers pending after core reset, expected the 8 of stopped queues", model.pending()));
    go_all(funcs);
    go(late_func, 1'b0);
    drain();
    check_counters();

    // ctl reset alone, mid-traffic, with accesses queued for its first cycle
    gen_funcs = funcs;
    gen_on = 1'b1;
    ready_mode[0] = 2;
    ready_mode[1] = 2;
    tick(200);
    ctl_reset_start(3);
    tick(2);
    axi_pair(ADDR_BUS_BASE, 32'h0000_0033, ADDR_TILE_CAP + 12'd8, 32'h0080_0080);
    axi_sync();
    tick(300);
    drain();
    check_counters();

    // ctl reset with header out held back: every request becomes an Unsupported Request
    program_standard();
    gen_funcs = funcs;
    gen_on = 1'b1;
    ready_mode[0] = 1;
    ready_mode[1] = 1;
    tick(100);
    ctl_reset(2);
    tick(400);
    ready_mode[0] = 0;
    ready_mode[1] = 0;
    tick(100);
    drain();
    check_counters();
    axi_expect(ADDR_BUS_BASE, 32'h0);
    axi_sync();
  endtask

  task automatic test_caps();
    int funcs [$];
    int held_func;
    start();
    spread(4, funcs);
    go_all(funcs);
    held_func = func_of(3, 21);
    axi_expect(ADDR_TILE_CAP + 12'd12, 32'h0080_0080);
    axi_expect(ADDR_INIT_CREDITS, 32'h0080_0080);
    axi_sync();

    // writes under traffic take no effect before core reset
    gen_funcs = funcs;
    gen_p_funcs = '{held_func, held_func, funcs[0], funcs[9]};
    gen_rate = 100;
    gen_on = 1'b1;
    tick(50);
    axi_write(ADDR_TILE_CAP + 12'd12, {7'd0, 9'd100, 7'd0, 9'd20});
    axi_write(ADDR_INIT_CREDITS, {7'd0, 9'd100, 7'd0, 9'd5});
    axi_sync();
    for (int waited = 0; model.pending_of(held_func, 0) < 40; waited++) begin
      tick();
      if (waited > 2000) begin
        fail($sformatf("posted credits stopped with %0d headers in tile 3: the new cap acted before core reset",
                       model.pending_of(held_func, 0)));
        break;
      end
    end
    gen_on = 1'b0;
    tick(40);
    if (model.held[0] != UR_DEPTH)
      fail($sformatf("%0d posted credits held after the INIT_CREDITS write, expected %0d before core reset",
                     model.held[0], UR_DEPTH));

    // refused and accepted cap writes
    axi_write(ADDR_TILE_CAP + 12'd16, {7'd0, 9'd57, 7'd0, 9'd200}, 4'hF, RESP_SLVERR);
    axi_expect(ADDR_TILE_CAP + 12'd16, 32'h0080_0080);
    axi_write(ADDR_TILE_CAP + 12'd16, 32'h0000_00FF, 4'b0001, RESP_SLVERR);
    axi_write(ADDR_TILE_CAP + 12'd16, 32'h0000_0100, 4'b0010, RESP_SLVERR);
    axi_write(ADDR_TILE_CAP + 12'd16, 32'h0081_0000, 4'b0100, RESP_SLVERR);
    axi_expect(ADDR_TILE_CAP + 12'd16, 32'h0080_0080);
    axi_write(ADDR_TILE_CAP + 12'd16, {7'd0, 9'd0, 7'd0, 9'd256});
    axi_write(ADDR_TILE_CAP + 12'd16, {7'd0, 9'd256, 7'd0, 9'd0});
    axi_write(ADDR_TILE_CAP + 12'd16, {7'd0, 9'd128, 7'd0, 9'd128});
    axi_write(ADDR_TILE_CAP + 12'd16, 32'h0000_0079, 4'b0001);
    axi_expect(ADDR_TILE_CAP + 12'd16, 32'h0080_0079);
    axi_write(ADDR_TILE_CAP + 12'd16, 32'h0000_0080, 4'b0001);
    axi_sync();
    gen_off();
    go(held_func, 1'b0);
    drain();

    // the new caps and initial credits after core reset
    core_reset(4);
    tick(30);
    if (model.held[0] != 5 || model.held[1] != UR_DEPTH)
      fail($sformatf("credits after core reset %0d %0d, expected 5 %0d", model.held[0], model.held[1], UR_DEPTH));
    gen_funcs.delete();
    gen_funcs.push_back(held_func);
    gen_only_p = 1'b1;
    gen_on = 1'b1;
    tick(200);
    if (model.held[0] + model.in_tile[3][0] != 20)
      fail($sformatf("stopped function of tile 3 holds %0d posted headers and %0d credits, cap 20",
                     model.in_tile[3][0], model.held[0]));
    gen_off();
    go(held_func, 1'b0);
    drain();
    check_counters();

    // a ctl reset returns the caps register to 128 and 128, but the core copy keeps 200 and 56
    axi_write(ADDR_TILE_CAP + 12'd12, {7'd0, 9'd56, 7'd0, 9'd200});
    axi_write(ADDR_INIT_CREDITS, 32'h0080_0080);
    axi_sync();
    core_reset(4);
    tick(30);
    gen_funcs.delete();
    gen_funcs.push_back(held_func);
    gen_only_np = 1'b1;
    gen_on = 1'b1;
    tick(150);
    ctl_reset(2);
    tick(20);
    axi_expect(ADDR_TILE_CAP + 12'd12, 32'h0080_0080);
    program_standard();
    gen_fixed_until = -1;
    tick(200);
    if (model.held[1] + model.in_tile[3][1] != 56)
      fail($sformatf("stopped function of tile 3 holds %0d non-posted headers and %0d credits, cap 56",
                     model.in_tile[3][1], model.held[1]));
    gen_off();
    go(held_func, 1'b1);
    drain();
    check_counters();

    axi_write(ADDR_TILE_CAP + 12'd12, 32'h0080_0080);
    axi_sync();
    core_reset(4);
    tick(30);
    wait_credits();
  endtask

  task automatic test_bank_fill();
    int funcs [$];
    int held_func;
    int stream_func;
    longint window_from;
    int count;
    start();
    axi_write(ADDR_TILE_CAP + 12'd24, {7'd0, 9'd16, 7'd0, 9'd240});
    axi_sync();
    core_reset(4);
    tick(30);
    held_func = func_of(6, 50);
    stream_func = func_of(6, 51);
    spread(2, funcs);
    funcs.push_back(stream_func);
    go_all(funcs);

    // the stopped function takes most of the tile while another streams through it
    gen_funcs = '{stream_func};
    gen_p_funcs = '{held_func, stream_func};
    gen_rate = 100;
    gen_p_percent = 70;
    gen_on = 1'b1;
    for (int waited = 0; model.pending_of(held_func, 0) < 225; waited++) begin
      tick();
      if (waited > 2000) begin
        fail($sformatf("stopped function %0d holds only %0d posted headers", held_func,
                       model.pending_of(held_func, 0)));
        return;
      end
    end
    gen_p_funcs = '{stream_func};
    record_on = 1'b1;
    deliveries.delete();
    tick(50);
    window_from = cycle;
    tick(250);
    count = delivered_of(stream_func, -1, window_from, cycle);
    $display("bank_fill: %0d headers of the streaming function in 250 cycles beside %0d stopped", count,
             model.pending_of(held_func, 0));
    if (count < 250)
      fail($sformatf("streaming function slowed to %0d headers in 250 cycles while a bank filled", count));
    gen_off();
    go(held_func, 1'b0);
    drain();
    check_counters();
    axi_write(ADDR_TILE_CAP + 12'd24, 32'h0080_0080);
    axi_sync();
  endtask

  // a stopped queue takes 128 headers while another queue of the class drains
  task automatic refill(int drain_func, int fill_func, bit np);
    gen_funcs = '{fill_func};
    gen_only_p = !np;
    gen_only_np = np;
    gen_budget = 128;
    gen_on = 1'b1;
    event_now(flow(drain_func, np, 1'b0));
    for (int waited = 0; model.pending_of(fill_func, np) < 128; waited++) begin
      tick();
      if (waited > 2000) begin
        fail($sformatf("function %0d class %0d filled to %0d of 128", fill_func, np, model.pending_of(fill_func, np)));
        break;
      end
    end
    gen_off();
    event_now(flow(drain_func, np, 1'b1));
    tick(20);
    if (model.pending_of(drain_func, np) != 0)
      fail($sformatf("function %0d class %0d kept %0d headers", drain_func, np, model.pending_of(drain_func, np)));
  endtask

  // every slot of tile 1 is written twice: a full bank drains while the other bank fills
  task automatic test_slot_reuse();
    int first [$];
    int second [$];
    start();
    first = '{func_of(1, 17), func_of(1, 18)};
    second = '{func_of(1, 19), func_of(1, 20)};
    gen_funcs = '{first[1]};
    gen_p_funcs = '{first[0]};
    gen_rate = 100;
    gen_on = 1'b1;
    for (int waited = 0; model.pending_of(first[0], 0) + model.pending_of(first[1], 1) < 2 * 128; waited++) begin
      tick();
      if (waited > 2000)
        break;
    end
    tick(50);
    gen_off();
    if (model.pending_of(first[0], 0) != 128 || model.pending_of(first[1], 1) != 128)
      fail($sformatf("tile 1 holds %0d and %0d headers, the caps are 128 each", model.pending_of(first[0], 0),
                     model.pending_of(first[1], 1)));
    for (int round = 0; round < 3; round++) begin
      for (int np = 0; np < 2; np++) begin
        if (round % 2 == 0)
          refill(first[np], second[np], np);
        else
          refill(second[np], first[np], np);
      end
    end
    go_all('{first[0], first[1], second[0], second[1]});
    drain();
    check_counters();
  endtask

  // A header that may leave does so within the idle latency, so the wait ends once the count is
  // reached and no header sent so far can still be on its way.
  task automatic expect_held(int func, bit np, int count, string what);
    tick(2 * IDLE_LATENCY);
    for (int waited = 2 * IDLE_LATENCY; waited < 60 && model.pending_of(func, np) != count; waited++)
      tick();
    if (model.pending_of(func, np) != count)
      fail($sformatf("%s: function %0d class %0d has %0d queued, expected %0d", what, func, np,
                     model.pending_of(func, np), count));
  endtask

  task automatic test_ordering();
    int func;
    int other;
    logic [15:0] requester_a;
    logic [15:0] requester_b;
    logic [15:0] requester_c;
    start();
    func = func_of(4, 40);
    other = func_of(4, 41);
    requester_a = 16'h0208;
    requester_b = 16'h0310;
    requester_c = 16'h0420;
    go(func, 1'b1);
    go(other, 1'b0);
    go(other, 1'b1);
    tick(8);

    // behind a stopped posted write of one requester
    send(func, 1'b0, requester_a);
    send(func, 1'b1, requester_b, 1'b1);
    wait_sent();
    expect_held(func, 1'b1, 0, "IDO read of another requester");
    send(func, 1'b1, requester_a, 1'b1);
    wait_sent();
    expect_held(func, 1'b1, 1, "IDO read of the same requester");
    event_now(flow(func, 1'b0, 1'b0));
    expect_held(func, 1'b1, 0, "read after the write was released");
    event_now(flow(func, 1'b0, 1'b1));
    send(func, 1'b0, requester_a);
    send(func, 1'b1, requester_b, 1'b0, 1'b1);
    wait_sent();
    expect_held(func, 1'b1, 1, "RO read");
    event_now(flow(func, 1'b0, 1'b0));
    expect_held(func, 1'b1, 0, "RO read after the write was released");
    event_now(flow(func, 1'b0, 1'b1));

    // a requester whose hash equals the posted request's withholds a pass the base rules allow
    send(func, 1'b0, 16'h0001);
    send(func, 1'b1, 16'h2000, 1'b1);
    wait_sent();
    expect_held(func, 1'b1, 1, "IDO read of a requester with the same hash");
    event_now(flow(func, 1'b0, 1'b0));
    expect_held(func, 1'b1, 0, "read after the write of the same hash was released");
    event_now(flow(func, 1'b0, 1'b1));

    // posted requests of two requesters
    send(func, 1'b0, requester_a);
    send(func, 1'b0, requester_b);
    send(func, 1'b1, requester_c, 1'b1);
    wait_sent();
    expect_held(func, 1'b1, 1, "IDO read behind writes of mixed requesters");
    event_now(flow(func, 1'b0, 1'b0));
    expect_held(func, 1'b1, 0, "read after mixed writes were released");
    event_now(flow(func, 1'b0, 1'b1));

    // a read into an empty posted queue passes writes that arrive after it
    send(func, 1'b1, requester_a);
    send(func, 1'b0, requester_a);
    wait_sent();
    expect_held(func, 1'b1, 0, "read ahead of a later write");
    send(func, 1'b1, requester_a);
    wait_sent();
    expect_held(func, 1'b1, 1, "read behind a queued write");
    event_now(flow(func, 1'b0, 1'b0));
    expect_held(func, 1'b1, 0, "read after release");

    // a picked posted write held by hdr_out_ready_p
    ready_mode[0] = 1;
    tick(2);
    send(func, 1'b0, requester_a);
    wait_sent();
    tick(20);
    send(func, 1'b1, requester_a);
    send(other, 1'b1, requester_b, 1'b1);
    send(func, 1'b1, requester_b, 1'b1);
    wait_sent();
    tick(100);
    if (model.pending_of(func, 1) != 2)
      fail($sformatf("%0d reads of function %0d went past its picked write", 2 - model.pending_of(func, 1), func));
    ready_mode[0] = 0;
    tick(40);

    // Unsupported Requests keep their order between the classes
    ready_mode[0] = 1;
    tick(2);
    for (int i = 0; i < 3; i++)
      send_raw(ur_header(1'b0, requester_a));
    send_raw(ur_header(1'b1, requester_b));
    wait_sent();
    tick(60);
    if (model.pending_of(DEST_UR, 1) != 1)
      fail("a non-posted Unsupported Request passed posted ones");
    ready_mode[0] = 0;
    tick(40);

    // random traffic over a few functions with random readies and stops
    gen_funcs = '{func, other, func_of(4, 42)};
    gen_rids = '{requester_a, requester_b, requester_c, 16'h2208};
    gen_ido_percent = 50;
    gen_ro_percent = 30;
    gen_rate = 60;
    gen_ur_percent = 10;
    gen_on = 1'b1;
    ready_mode[0] = 2;
    ready_mode[1] = 2;
    ready_percent = 60;
    go(func_of(4, 42), 1'b0);
    go(func_of(4, 42), 1'b1);
    for (int i = 0; i < 12; i++) begin
      tick(20 + random_below(30));
      event_queue.push_back(flow(gen_funcs[random_below(3)], random32()[0], random32()[0]));
    end
    go_all(gen_funcs);
    drain();

    // every queue of the first four tiles
    sweep_tiles(0, TILES / 2 - 1);
    check_counters();
  endtask

  // Each BAR alone, with headers at both ends of its window and just outside it. A VF BAR covers three VFs.
  task automatic bar_edges();
    int funcs [$];
    for (int p = 0; p < PFS; p++) begin
      for (int b = 0; b < BARS_PER_PF; b++)
        axi_write(bar_addr(p, b, 2), 32'd0);
      axi_write(vf_count_addr(p), 32'd3);
      axi_write(vf_offset_addr(p), 32'(PFS + 3 * p));
    end
    axi_sync();
    for (int f = 0; f < PFS * 4; f++)
      funcs.push_back(f);
    go_all(funcs);
    for (int p = 0; p < PFS; p++) begin
      for (int b = 0; b < BARS_PER_PF; b++) begin
        int size;
        logic [63:0] base;
        logic [63:0] window;
        logic [63:0] addresses [$];
        size = b < PF_BARS ? 12 + random_below(29) : 12 + random_below(19);
        base = chance(30) ? 64'(random32()) : random64() >> 1;
        base = base >> size << size;
        window = (b < PF_BARS ? 64'd1 : 64'd3) << size;
        axi_write(bar_addr(p, b, 0), base[31:0]);
        axi_write(bar_addr(p, b, 1), base[63:32]);
        axi_write(bar_addr(p, b, 2), 32'(size));
        axi_sync();
        addresses = '{base, base + (window >> 1), base + window - 64'd4, base + window};
        if (base >= 64'd4)
          addresses.push_back(base - 64'd4);
        foreach (addresses[i])
          send_raw(make_header(chance(50) ? KIND_MWR : KIND_MRD, addresses[i], '0, 16'h0100, 1'b0, 1'b0));
        wait_sent();
        tick(6);
        axi_write(bar_addr(p, b, 2), 32'd0);
        axi_sync();
      end
    end
    drain();
  endtask

  task automatic test_ur_axi();
    logic [11:0] unmapped [$];
    int funcs [$];
    logic [63:0] base;
    reset_both();
    wait_credits();

    // reset values and strobes of every register, the first accesses with random handshake delays
    axi_random = 1'b1;
    axi_expect(ADDR_INFO, model.regs.info());
    axi_expect(ADDR_BUS_BASE, 32'h0);
    axi_expect(ADDR_INIT_CREDITS, 32'h0080_0080);
    for (int t = 0; t < TILES; t++)
      axi_expect(ADDR_TILE_CAP + 12'(4 * t), 32'h0080_0080);
    for (int a = 0; a < 6; a++)
      axi_expect(ADDR_RX_P + 12'(4 * a), 32'h0);
    axi_sync();

    // The UR counters pass bit 10 with one Unsupported Request a cycle under the register accesses
    // that follow. Only kinds that no register setting routes are sent while registers change.
    for (int i = 0; i < 2 * 1030; i++)
      send_raw(ur_any_setting(1'(i)));
    for (int p = 0; p < PFS; p++) begin
      for (int b = 0; b < BARS_PER_PF; b++) begin
        for (int w = 0; w < 3; w++) begin
          axi_expect(bar_addr(p, b, w), 32'h0);
          axi_write(bar_addr(p, b, w), random32(), 4'(random32()));
        end
      end
      axi_write(vf_count_addr(p), 32'hFFFF_FFFF);
      axi_write(vf_offset_addr(p), random32(), 4'b0001);
      axi_write(vf_offset_addr(p), random32(), 4'b0010);
      axi_sync();
      axi_random = 1'b0;
    end
    for (int t = 0; t < TILES; t++)
      axi_write(ADDR_TILE_CAP + 12'(4 * t), {7'd0, 9'(t * 16), 7'd0, 9'(100 - t)}, 4'(random32()) | 4'b0001);
    axi_write(ADDR_INIT_CREDITS, 32'hFFFF_FFFF, 4'b1010);
    axi_write(ADDR_BUS_BASE, 32'hFFFF_FF5A, 4'b1110);
    axi_write(ADDR_BUS_BASE, 32'hFFFF_FF5A, 4'b0001);
    unmapped = '{12'h008, 12'h03C, 12'h058, 12'h084, 12'h0BC, 12'h0E0, 12'h10C, 12'h15C, 12'h168, 12'h17C,
                 12'h300, 12'h7FC, 12'hFFC};
    foreach (unmapped[i]) begin
      axi_expect(unmapped[i], 32'h0, RESP_SLVERR);
      axi_write(unmapped[i], random32(), 4'hF, RESP_SLVERR);
    end
    for (int a = 0; a < 6; a++)
      axi_write(ADDR_RX_P + 12'(4 * a), random32(), 4'hF, RESP_SLVERR);
    axi_write(ADDR_INFO, random32(), 4'hF, RESP_SLVERR);
    axi_expect(ADDR_INFO, model.regs.info());
    axi_sync();
    for (int p = 0; p < PFS; p++) begin
      for (int b = 0; b < BARS_PER_PF; b++) begin
        for (int w = 0; w < 3; w++)
          axi_check(bar_addr(p, b, w));
      end
      axi_check(vf_count_addr(p));
      axi_check(vf_offset_addr(p));
    end

    // one write and one read in flight together, address bits 1:0 ignored, address or data first
    axi_pair(vf_count_addr(1), 32'h0000_0123, vf_count_addr(2), model.regs.vf_count[2]);
    axi_sync();
    axi_write(bar_addr(2, 1, 0) + 12'd3, 32'h1234_5678, 4'b0110);
    axi_check(bar_addr(2, 1, 0) + 12'd1);
    axi_check(ADDR_INFO + 12'd2);
    axi_expect(12'h10E, 32'h0, RESP_SLVERR);
    for (int stagger = -2; stagger <= 2; stagger++) begin
      axi_write(vf_offset_addr(stagger + 2 < PFS ? stagger + 2 : 0), 32'(100 + stagger));
      axi_queue[axi_queue.size() - 1].stagger = stagger;
      axi_check(vf_offset_addr(stagger + 2 < PFS ? stagger + 2 : 0));
    end
    axi_write(ADDR_INFO, 32'h0, 4'hF, RESP_SLVERR);
    axi_queue[axi_queue.size() - 1].stagger = 1;
    axi_sync();

    // ctl reset returns every register to its reset value
    ctl_reset(2);
    tick(4);
    axi_expect(ADDR_BUS_BASE, 32'h0);
    axi_expect(bar_addr(2, 4, 2), 32'h0);
    axi_expect(ADDR_TILE_CAP + 12'd28, 32'h0080_0080);
    axi_sync();
    program_standard();
    funcs = '{0, 1, 2, 3, func_of(1, 1), func_of(7, FUNCS_PER_TILE - 1)};
    go_all(funcs);

    // Unsupported Requests of every kind, among routed traffic
    for (int i = 0; i < 40; i++)
      send_raw(ur_header(random32()[0], 16'h0100));
    send_raw(make_header(KIND_IO, 64'h10, '0, 16'h0100, 1'b0, 1'b0));
    send_raw(make_header(KIND_CFG1, '0, target_id(4), 16'h0100, 1'b0, 1'b0));
    send_raw(make_header(KIND_MSG_RC, '0, '0, 16'h0100, 1'b0, 1'b0));
    send_raw(make_header(KIND_MSG_GATHER, '0, '0, 16'h0100, 1'b0, 1'b0));
    send_raw(make_header(KIND_CPL, '0, '0, 16'h0100, 1'b0, 1'b0));
    send_raw(make_header(KIND_BROADCAST, '0, '0, 16'h0100, 1'b0, 1'b0));
    send_raw(make_header(KIND_LOCAL, '0, '0, 16'h0100, 1'b0, 1'b0));
    send_raw(make_header(KIND_CFG0, '0, {8'h3F, 8'h00}, 16'h0100, 1'b0, 1'b0));
    send_raw(make_header(KIND_CFG0, '0, {8'h40 + 8'(FUNCS / 256), 8'h00}, 16'h0100, 1'b0, 1'b0));
    send_raw(make_header(KIND_MSG_ID, '0, {8'h40, 8'h02}, 16'h0100, 1'b0, 1'b0));
    base = {32'h0000_00C0, 32'h0000_0000};
    send_raw(make_header(KIND_MWR, base + 64'(model.regs.vf_count[0]) * 64'h1000, '0, 16'h0100, 1'b0, 1'b0));
    send_raw(make_header(KIND_MRD, base + 64'h1000_0000 - 64'h4, '0, 16'h0100, 1'b0, 1'b0));
    send_raw(make_header(KIND_MWR, {32'h0000_0080, 32'h0010_0000}, '0, 16'h0100, 1'b0, 1'b0));
    send_raw(make_header(KIND_MRD, 64'h8004_0000, '0, 16'h0100, 1'b0, 1'b0));
    wait_sent();
    drain();

    // VF BAR aligned only to one VF, VF numbers past the end, overlapping BARs
    axi_write(vf_count_addr(3), 32'h0);
    axi_write(bar_addr(2, 5, 0), 32'h6789_3000);
    axi_write(bar_addr(2, 5, 1), 32'h0000_0123);
    axi_write(bar_addr(2, 5, 2), 32'd12);
    axi_write(bar_addr(3, 5, 0), 32'h5000_0000);
    axi_write(bar_addr(3, 5, 2), 32'd12);
    axi_write(vf_offset_addr(3), 32'(FUNCS - 3));
    axi_write(vf_count_addr(3), 32'd8);
    axi_write(bar_addr(1, 2, 0), 32'h0000_0000);
    axi_write(bar_addr(1, 2, 1), 32'h0000_0080);
    axi_write(bar_addr(1, 2, 2), 32'd30);
    axi_sync();
    base = {32'h0000_0123, 32'h6789_3000};
    for (int v = 0; v < 4; v++)
      send_raw(make_header(KIND_MWR, base + 64'(v) * 64'h1000 + 64'hFFC, '0, 16'h0100, 1'b0, 1'b0));
    send_raw(make_header(KIND_MRD, base - 64'h4, '0, 16'h0100, 1'b0, 1'b0));
    send_raw(make_header(KIND_MRD, base + 64'(model.regs.vf_count[2]) * 64'h1000, '0, 16'h0100, 1'b0, 1'b0));
    for (int v = 0; v < 8; v++)
      send_raw(make_header(KIND_MRD, 64'h5000_0000 + 64'(v) * 64'h1000 + 64'h10, '0, 16'h0100, 1'b0, 1'b0));
    for (int i = 0; i < 4; i++)
      send_raw(make_header(KIND_MWR, {32'h0000_0080, 32'h0000_0000} | 64'(random32()) & 64'h000F_FFFC, '0,
                           16'h0100, 1'b0, 1'b0));
    send_raw(make_header(KIND_MWR, {32'h0000_0080, 32'h0100_0040}, '0, 16'h0100, 1'b0, 1'b0));
    send_raw(make_header(KIND_MWR, {32'h0000_00C0, 32'h0000_0000} + 64'h1_0000, '0, 16'h0100, 1'b0, 1'b0));
    send_raw(make_header(KIND_CFG0, '0, target_id(PFS + 3 * (FUNCS - PFS) / PFS + 10), 16'h0100, 1'b0, 1'b0));
    send_raw(make_header(KIND_MSG_ID, '0, target_id(FUNCS - 2), 16'h0100, 1'b0, 1'b0));
    for (int f = 0; f < 3; f++)
      send_raw(make_header(KIND_CFG0, '0, {8'h40 + 8'(FUNCS / 256), 8'(f)}, 16'h0100, 1'b0, 1'b0));
    wait_sent();
    for (int v = 0; v < 3; v++) begin
      go(FUNCS - 3 + v, 1'b0);
      go(FUNCS - 3 + v, 1'b1);
    end
    go(int'(model.regs.vf_offset[2]), 1'b0);
    go(int'(model.regs.vf_offset[2]) + 1, 1'b0);
    go(int'(model.regs.vf_offset[2]) + 2, 1'b0);
    go(int'(model.regs.vf_offset[2]) + 3, 1'b0);
    go(func_of(0, 4 + 16), 1'b0);
    drain();

    // BAR writes while headers to the BAR are classified
    program_standard();
    go_all('{func_of(0, 4), func_of(0, 5), func_of(0, 6), 256 + func_of(0, 4), 256 + func_of(0, 5),
             256 + func_of(0, 6)});
    gen_funcs = '{func_of(0, 4), func_of(0, 5), func_of(0, 6)};
    gen_rate = 100;
    gen_on = 1'b1;
    for (int i = 0; i < 12; i++) begin
      tick(random_below(6));
      axi_write(bar_addr(0, 3, 2), i % 2 == 0 ? 32'd0 : 32'd12);
      axi_write(bar_addr(0, 4, 2), i % 3 == 0 ? 32'd0 : 32'd12);
      axi_write(vf_count_addr(0), i % 4 == 0 ? 32'd2 : 32'd200);
      if (i % 3 == 2)
        axi_write(ADDR_BUS_BASE, i % 2 == 0 ? 32'h40 : 32'h41);
      axi_sync();
      gen_funcs = model.regs.vf_count[0] == 2 ? '{func_of(0, 4), func_of(0, 5)} : '{func_of(0, 4), func_of(0, 6)};
    end
    gen_off();
    drain();
    bar_edges();
    check_counters();
  endtask

  task automatic test_stop_go();
    int func;
    int funcs [$];
    longint stop_cycle;
    longint go_cycle;
    longint sent_cycle;
    longint first;
    int count;
    start();
    func = func_of(7, 90 % FUNCS_PER_TILE);
    spread(2, funcs);
    go_all(funcs);
    go_all('{func});

    // a stop under a stream, then go
    gen_funcs = '{func};
    gen_only_p = 1'b1;
    gen_rate = 100;
    gen_on = 1'b1;
    tick(100);
    record_on = 1'b1;
    deliveries.delete();
    event_now(flow(func, 1'b0, 1'b1));
    stop_cycle = cycle;
    tick(100);
    count = delivered_of(func, 0, stop_cycle + 1, cycle);
    if (count != STOP_RESERVE)
      fail($sformatf("%0d headers after a stop under a stream, expected %0d", count, STOP_RESERVE));
    gen_on = 1'b0;
    tick(20);
    deliveries.delete();
    event_now(flow(func, 1'b0, 1'b0));
    go_cycle = cycle;
    tick(60);
    first = first_delivery(func, 0, go_cycle);
    if (first != go_cycle + GO_DELAY + PICK_LATENCY)
      fail($sformatf("first header %0d cycles after go, expected %0d", first - go_cycle,
                     GO_DELAY + PICK_LATENCY));
    drain();

    // a stop that reaches the tile with its pick, and one that reaches it just before
    for (int delay = 1; delay <= 3; delay++) begin
      deliveries.delete();
      send(func, 1'b1);
      wait_sent();
      sent_cycle = cycle;
      tick(delay - 1);
      event_now(flow(func, 1'b1, 1'b1));
      tick(40);
      if (delay == 1 && model.pending_of(func, 1) != 1)
        fail("a stop 1 cycle after the header did not hold it");
      if (delay > 1 && model.pending_of(func, 1) != 0)
        fail($sformatf("a stop %0d cycles after the header took back a pick", delay));
      if (delay > 1 && first_delivery(func, 1, 0) != sent_cycle + IDLE_LATENCY)
        fail($sformatf("header with a stop %0d cycles behind it left after %0d cycles", delay,
                       first_delivery(func, 1, 0) - sent_cycle));
      event_now(flow(func, 1'b1, 1'b0));
      tick(20);
    end

    // random stops and goes under traffic over many functions
    gen_funcs = funcs;
    gen_only_p = 1'b0;
    gen_on = 1'b1;
    ready_mode[0] = 2;
    ready_mode[1] = 2;
    ready_percent = 85;
    for (int i = 0; i < 300; i++) begin
      tick(random_below(4));
      if (chance(50))
        event_queue.push_back(flow(funcs[random_below(funcs.size())], random32()[0], random32()[0]));
    end
    go_all(funcs);
    drain();

    // a stop for a function number beyond the block is ignored, so the function it aliases keeps streaming
    if (FUNCS < 2048) begin
      gen_funcs = '{func};
      gen_only_p = 1'b1;
      gen_on = 1'b1;
      tick(30);
      deliveries.delete();
      event_now(flow(FUNCS + func, 1'b0, 1'b1));
      event_now(flow(FUNCS + func, 1'b1, 1'b1));
      tick(60);
      if (delivered_of(func, 0, cycle - 40, cycle) != 40)
        fail($sformatf("function %0d delivered %0d headers in 40 cycles after a stop for function %0d", func,
                       delivered_of(func, 0, cycle - 40, cycle), FUNCS + func));
      drain();
    end

    // core reset leaves every queue stopped
    core_reset(4);
    wait_credits();
    for (int i = 0; i < 6; i++)
      send(funcs[i], i % 2);
    wait_sent();
    expect_held(funcs[0], 1'b0, 1, "after core reset");
    go_all(funcs);
    drain();

    // every queue of the last four tiles
    sweep_tiles(TILES / 2, TILES - 1);
    check_counters();
  endtask


  initial begin
    model = new();
    cycle = 0;
    finished = 1'b0;
    checking = 1'b0;
    next_tag = 1;
    begin
      int seed;
      seed = 1;
      void'($value$plusargs("seed=%d", seed));
      random = new(seed);
    end
    headers = new(random, model.regs);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    watchdog_cycles = run_cycle_limit(test_name);
    core_reset_drive = 1'b1;
    ctl_reset_drive = 1'b1;
    core_reset_left = 0;
    ctl_reset_left = 0;
    core_low_history = '0;
    ctl_low_history = '0;
    ctl_checking = 1'b0;
    reset_credit_watch[0] = 1'b0;
    reset_credit_watch[1] = 1'b0;
    ready_history[0] = '0;
    ready_history[1] = '0;
    direct_event_valid = 1'b0;
    aw_presenting = 1'b0;
    w_presenting = 1'b0;
    aw_held = 1'b0;
    w_held = 1'b0;
    read_presenting = 1'b0;
    b_pending = 1'b0;
    r_pending = 1'b0;
    delivered_total = 0;
    sent_count = 0;
    gen_on = 1'b0;
    gen_only_p = 1'b0;
    gen_only_np = 1'b0;
    gen_ur_percent = 0;
    gen_ido_percent = 0;
    gen_ro_percent = 0;
    core_rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    hdr_in_valid = 1'b0;
    hdr_in_data = '0;
    hdr_in_side = '0;
    hdr_out_ready_p = 1'b1;
    hdr_out_ready_np = 1'b1;
    fc_valid = 1'b0;
    fc_event = '0;
    scan_en = 1'b0;
    scan_in = '0;
    axi_idle();
    ready_mode[0] = 0;
    ready_mode[1] = 0;
    ready_percent = 80;
    gen_rate = 100;
    gen_p_percent = 50;
    gen_fixed_from = -1;
    gen_fixed_until = -1;
    gen_budget = -1;
    axi_random = 1'b0;
    axi_delay = 0;
    record_on = 1'b0;

    $display("test %s", test_name);
    @(posedge core_clk);
    running = 1'b1;
    if (!(test_name inside {"workload", "latency", "backlog", "np_hold", "one_tile", "resets", "caps",
                            "bank_fill", "slot_reuse", "ordering", "ur_axi", "stop_go"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_bench();
    end
  end

  // each run in a process of its own
  initial begin
    wait (running);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (running);
    if (test_name == "latency") begin
      test_latency();
      finish_run();
    end
  end

  initial begin
    wait (running);
    if (test_name == "backlog") begin
      test_backlog();
      finish_run();
    end
  end

  initial begin
    wait (running);
    if (test_name == "np_hold") begin
      test_np_hold();
      finish_run();
    end
  end

  initial begin
    wait (running);
    if (test_name == "one_tile") begin
      test_one_tile();
      finish_run();
    end
  end

  initial begin
    wait (running);
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin
    wait (running);
    if (test_name == "caps") begin
      test_caps();
      finish_run();
    end
  end

  initial begin
    wait (running);
    if (test_name == "bank_fill") begin
      test_bank_fill();
      finish_run();
    end
  end

  initial begin
    wait (running);
    if (test_name == "slot_reuse") begin
      test_slot_reuse();
      finish_run();
    end
  end

  initial begin
    wait (running);
    if (test_name == "ordering") begin
      test_ordering();
      finish_run();
    end
  end

  initial begin
    wait (running);
    if (test_name == "ur_axi") begin
      test_ur_axi();
      finish_run();
    end
  end

  initial begin
    wait (running);
    if (test_name == "stop_go") begin
      test_stop_go();
      finish_run();
    end
  end

endmodule
