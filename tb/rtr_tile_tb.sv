module rtr_tile_tb;

  import rtr_pkg::*;
  import rtr_ref_pkg::*;

  localparam int WATCHDOG_CYCLES = 100000;
  localparam int ERROR_LIMIT = 20;

  real period_ns;
  logic core_clk;

  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    forever begin
      #(period_ns / 2.0 * 1ns);
      core_clk = 1'b1;
      #(period_ns / 2.0 * 1ns);
      core_clk = 1'b0;
    end
  end

  logic core_rst_n;
  logic scan_en;
  logic [TILE_SCAN_CHAINS-1:0] scan_in;
  logic [TILE_SCAN_CHAINS-1:0] scan_out;
  logic dsp_valid;
  logic dsp_class;
  logic [TILE_FUNC_W-1:0] dsp_func;
  logic [HDR_W-1:0] dsp_data;
  logic [SIDE_W-1:0] dsp_side;
  logic tfc_valid;
  logic [TILE_FUNC_W-1:0] tfc_func;
  logic tfc_class;
  logic tfc_stop;
  logic tout_valid_p;
  logic tout_valid_np;
  logic [TILE_FUNC_W-1:0] tout_func;
  logic [HDR_W-1:0] tout_data;
  logic [SIDE_W-1:0] tout_side;
  logic tout_credit_p;
  logic tout_credit_np;

  rtr_tile dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .dsp_valid(dsp_valid),
    .dsp_class(dsp_class),
    .dsp_func(dsp_func),
    .dsp_data(dsp_data),
    .dsp_side(dsp_side),
    .tfc_valid(tfc_valid),
    .tfc_func(tfc_func),
    .tfc_class(tfc_class),
    .tfc_stop(tfc_stop),
    .tout_valid_p(tout_valid_p),
    .tout_valid_np(tout_valid_np),
    .tout_func(tout_func),
    .tout_data(tout_data),
    .tout_side(tout_side),
    .tout_credit_p(tout_credit_p),
    .tout_credit_np(tout_credit_np)
  );

  rtr_ref_tile model;
  rtr_ref_random random;
  string test_name;
  longint cycle;
  int errors;
  bit finished;
  bit checking;

  // expected outputs of the cycle before the one being driven
  bit expect_valid_p;
  bit expect_valid_np;
  int expect_func;
  logic [127:0] expect_data;
  logic [31:0] expect_side;

  // stimulus
  typedef struct {
    bit np;
    int func;
    logic [127:0] data;
    logic [31:0] side;
  } send_t;

  send_t inject [$];
  tile_event_t event_queue [$];
  bit reset_drive;
  int reset_left;
  bit [3:0] reset_history;
  int in_tile;
  int sent_count;
  int delivered_count;

  bit gen_on;
  int gen_rate;
  int gen_p_percent;
  int gen_funcs [$];
  int gen_budget;
  logic [15:0] gen_rids [$];
  int gen_ido_percent;

  // merge buffer entries of each class, and the chance that one is freed in a cycle
  int merge_held [2];
  int release_percent;

  logic seen_valid_p;
  logic seen_valid_np;
  logic [TILE_FUNC_W-1:0] seen_func;
  logic [HDR_W-1:0] seen_data;
  logic [SIDE_W-1:0] seen_side;

  always @(posedge core_clk) begin
    seen_valid_p <= tout_valid_p;
    seen_valid_np <= tout_valid_np;
    seen_func <= tout_func;
    seen_data <= tout_data;
    seen_side <= tout_side;
  end

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void finish_bench();
    if (finished)
      return;
    finished = 1'b1;
    $display("%0d cycles, %0d headers sent, %0d delivered, %0d slots in use at most", cycle, sent_count,
             delivered_count, model.max_in_use);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish(0);
  endfunction

  // cycle step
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

  function automatic void step();
    tile_header_t header;
    tile_event_t flow;
    bit credit [2];
    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog: the run did not finish");
      finish_bench();
    end
    check_outputs();
    expect_valid_p = model.out_valid_p;
    expect_valid_np = model.out_valid_np;
    expect_func = model.out_func;
    expect_data = model.out_data;
    expect_side = model.out_side;

    // inputs of this cycle
    reset_drive = reset_left > 0;
    if (reset_left > 0)
      reset_left--;
    reset_history = {reset_history[2:0], reset_drive};
    core_rst_n = !reset_drive;
    if (reset_drive) begin
      in_tile = 0;
      merge_held[0] = 0;
      merge_held[1] = 0;
    end
    header.valid = 1'b0;
    header.np = random.chance(50);
    header.func = random.below(FUNCS_PER_TILE);
    header.data = {random.next(), random.next(), random.next(), random.next()};
    header.side = random.next();
    if (!reset_drive)
      next_header(header);
    dsp_valid = header.valid;
    dsp_class = header.np;
    dsp_func = TILE_FUNC_W'(header.func);
    dsp_data = header.data;
    dsp_side = header.side;

    flow.valid = 1'b0;
    flow.func = random.below(FUNCS_PER_TILE);
    flow.np = random.chance(50);
    flow.stop = random.chance(50);
    if (event_queue.size() != 0)
      flow = event_queue.pop_front();
    tfc_valid = flow.valid;
    tfc_func = TILE_FUNC_W'(flow.func);
    tfc_class = flow.np;
    tfc_stop = flow.stop;

    for (int c = 0; c < 2; c++) begin
      credit[c] = merge_held[c] > 0 && random.chance(release_percent);
      if (credit[c])
        merge_held[c]--;
    end
    tout_credit_p = credit[0];
    tout_credit_np = credit[1];

    model.clock(core_rst_n, header, flow, credit[0], credit[1]);
    if (model.fault != "") begin
      fail($sformatf("bench broke a rule of the tile: %s", model.fault));
      model.fault = "";
    end
    if (errors >= ERROR_LIMIT)
      finish_bench();
  endfunction

  function automatic void check_outputs();
    if (reset_history[2:0] == 3'b111)
      checking = 1'b1;
    if (!checking)
      return;
    if ($isunknown({seen_valid_p, seen_valid_np})) begin
      fail($sformatf("unknown tout valid: %b %b", seen_valid_p, seen_valid_np));
      return;
    end
    if (seen_valid_p !== expect_valid_p || seen_valid_np !== expect_valid_np) begin
      fail($sformatf("tout valid %b %b function %0d, expected %b %b function %0d", seen_valid_p, seen_valid_np,
                     seen_func, expect_valid_p, expect_valid_np, expect_func));
      return;
    end
    if (!seen_valid_p && !seen_valid_np)
      return;

    // a header that left during a reset is not held by the merge, whose credits the reset restores
    if (reset_history[1:0] != 2'b00)
      return;
    if (seen_func !== TILE_FUNC_W'(expect_func) || seen_data !== expect_data || seen_side !== expect_side)
      fail($sformatf("tout function %0d side %h data %h, expected function %0d side %h data %h", seen_func, seen_side,
                     seen_data, expect_func, expect_side, expect_data));
    if (merge_held[seen_valid_np] >= MERGE_DEPTH)
      fail($sformatf("class %0d sent with all %0d merge entries in use", seen_valid_np, MERGE_DEPTH));
    merge_held[seen_valid_np]++;
    in_tile--;
    delivered_count++;
  endfunction

  // headers stay within the 256 that the top's caps allow in a tile
  function automatic void next_header(ref tile_header_t header);
    send_t item;
    if (in_tile >= TILE_SLOT_CAP)
      return;

    // the tile drops a header while its copy of the reset is still asserted
    if (inject.size() != 0) begin
      item = inject.pop_front();
      header.np = item.np;
      header.func = item.func;
      header.data = item.data;
      header.side = item.side;
    end else if (gen_on && gen_budget != 0 && random.chance(gen_rate)) begin
      header.np = !random.chance(gen_p_percent);
      header.func = gen_funcs[random.below(gen_funcs.size())];
      header.data[63:48] = gen_rids.size() != 0 ? gen_rids[random.below(gen_rids.size())] : 16'(random.next());
      header.data[18] = random.chance(gen_ido_percent);
      if (gen_budget > 0)
        gen_budget--;
    end else begin
      return;
    end
    header.valid = 1'b1;
    if (!reset_history[1]) begin
      in_tile++;
      sent_count++;
    end
  endfunction

  // scenario tasks

  function automatic tile_event_t flow_event(int func, bit np, bit stop);
    tile_event_t flow;
    flow.valid = 1'b1;
    flow.func = func;
    flow.np = np;
    flow.stop = stop;
    return flow;
  endfunction

  task automatic go(int func, bit np);
    event_queue.push_back(flow_event(func, np, 1'b0));
  endtask

  task automatic stop(int func, bit np);
    event_queue.push_back(flow_event(func, np, 1'b1));
  endtask

  task automatic go_all(int funcs [$]);
    foreach (funcs[i]) begin
      go(funcs[i], 1'b0);
      go(funcs[i], 1'b1);
    end
    while (event_queue.size() != 0)
      tick();
  endtask

  function automatic void send(int func, bit np, logic [15:0] rid = 16'h0100, bit ido = 1'b0);
    send_t item;
    item.np = np;
    item.func = func;
    item.data = {random.next(), random.next(), random.next(), random.next()};
    item.data[63:48] = rid;
    item.data[18] = ido;
    item.side = random.next();
    inject.push_back(item);
  endfunction

  task automatic wait_sent();
    while (inject.size() != 0)
      tick();
  endtask

  function automatic int queued(int func, bit np);
    return model.queue[2 * func + int'(np)].size();
  endfunction

  task automatic reset_tile(int cycles);
    reset_left = cycles;
    tick(cycles);
  endtask

  task automatic drain();
    int waited;
    gen_on = 1'b0;
    release_percent = 100;
    for (int q = 0; q < 2 * FUNCS_PER_TILE; q++) begin
      if (model.blocked[q] && model.queue[q].size() != 0)
        go(q / 2, q % 2);
    end
    wait_sent();
    waited = 0;
    while (in_tile != 0) begin
      tick();
      waited++;
      if (waited > 5000) begin
        fail($sformatf("%0d headers still in the tile", in_tile));
        return;
      end
    end
    tick(10);
  endtask

  task automatic start();
    reset_tile(6);
    tick(4);
  endtask

  // runs

  // one function taking and issuing a header every cycle, and the same-queue cases of the schedule
  task automatic test_b2b();
    int func;
    start();
    func = 9;
    go_all('{func});

    // one header a cycle into an idle queue: each enqueue meets the pick of the entry before it
    gen_funcs = '{func};
    gen_rate = 100;
    for (int np = 0; np < 2; np++) begin
      gen_p_percent = np ? 0 : 100;
      gen_on = 1'b1;
      tick(200);
      gen_on = 1'b0;
      tick(10);
    end

    // a backlog released: picks in consecutive cycles while enqueues go on
    for (int np = 0; np < 2; np++) begin
      stop(func, np);
      tick(3);
      gen_p_percent = np ? 0 : 100;
      gen_on = 1'b1;
      tick(40);
      go(func, np);
      tick(100);
      gen_on = 1'b0;
      tick(40);
    end

    // enqueue in the cycle in which the last entry of the queue is picked
    for (int np = 0; np < 2; np++) begin
      for (int gap = 0; gap < 4; gap++) begin
        stop(func, np);
        tick(3);
        send(func, np);
        wait_sent();
        tick(4);
        go(func, np);
        tick(gap);
        send(func, np);
        send(func, np);
        wait_sent();
        tick(12);
      end
    end

    // non-posted entries behind posted ones of the function
    gen_p_percent = 50;
    gen_rids = '{16'h0100, 16'h0200};
    gen_ido_percent = 50;
    gen_on = 1'b1;
    tick(400);
    drain();
  endtask

  // random traffic over many functions with merge back-pressure and flow-control events
  task automatic test_stream();
    int funcs [$];
    start();
    for (int f = 0; f < 24; f++)
      funcs.push_back((f * 37 + 5) % FUNCS_PER_TILE);
    go_all(funcs);
    gen_funcs = funcs;
    gen_rate = 100;
    gen_p_percent = 60;
    gen_rids = '{16'h0100, 16'h0101, 16'h2000, 16'h0001, 16'h0310};
    gen_ido_percent = 40;
    gen_on = 1'b1;
    for (int phase = 0; phase < 16; phase++) begin
      release_percent = phase % 2 == 0 ? 100 : 20 + 5 * phase;
      for (int i = 0; i < 40; i++) begin
        tick(1 + random.below(8));
        if (random.chance(60))
          event_queue.push_back(flow_event(funcs[random.below(funcs.size())], random.chance(50), random.chance(50)));
      end
    end
    drain();
  endtask

  // a stopped function takes most of the slots while another function streams
  task automatic test_bank_fill();
    start();
    go_all('{40});
    inject.delete();
    for (int i = 0; i < 250; i++)
      send(41, 1'b0);
    gen_funcs = '{40};
    gen_rate = 100;
    gen_p_percent = 50;
    gen_on = 1'b1;
    tick(800);
    if (queued(41, 1'b0) != 250)
      fail($sformatf("stopped function holds %0d of 250 headers", queued(41, 1'b0)));
    go(41, 1'b0);
    tick(300);
    drain();
  endtask

  // every slot that the caps let the tile reach is written at least twice. The last slots of bank 1 would
  // need more than 255 in use at E0 and stay unused.
  task automatic test_slot_reuse();
    start();
    gen_rate = 100;
    gen_p_percent = 50;
    for (int round = 0; round < 5; round++) begin
      // rounds 0 and 3 fill bank 0 alone, and the others fill while the previous round's queues drain
      gen_funcs = '{round % 2 == 0 ? 20 : 21};
      gen_budget = TILE_SLOT_CAP;
      if (round == 3)
        drain();
      gen_on = 1'b1;
      if (round != 0 && round != 3) begin
        go(round % 2 == 0 ? 21 : 20, 1'b0);
        go(round % 2 == 0 ? 21 : 20, 1'b1);
      end
      while (gen_budget != 0 || inject.size() != 0)
        tick();
      gen_on = 1'b0;
      tick(20);
      stop(round % 2 == 0 ? 21 : 20, 1'b0);
      stop(round % 2 == 0 ? 21 : 20, 1'b1);
      tick(4);
    end
    drain();
    begin
      int written;
      int once;
      written = 0;
      once = 0;
      for (int b = 0; b < 2; b++) begin
        for (int i = 0; i < BANK_DEPTH; i++) begin
          written += int'(model.slot_uses[b][i] > 0);
          once += int'(model.slot_uses[b][i] == 1);
        end
      end
      $display("slot_reuse: %0d slots written, %0d of them only once", written, once);
      if (once != 0 || written < 2 * BANK_DEPTH - 8)
        fail($sformatf("%0d slots written, %0d of them only once", written, once));
    end
  endtask

  // stop and go events in storms under traffic
  task automatic test_stop_go();
    start();
    go_all('{3, 4, 5});
    gen_funcs = '{3, 4, 5};
    gen_rate = 100;
    gen_p_percent = 50;
    gen_on = 1'b1;
    for (int i = 0; i < 1500; i++) begin
      tick(random.below(3));
      event_queue.push_back(flow_event(3 + random.below(3), random.chance(50), random.chance(40)));
      if (random.chance(10)) begin
        event_queue.push_back(flow_event(4, 1'b0, 1'b1));
        event_queue.push_back(flow_event(4, 1'b0, 1'b0));
      end
    end
    drain();
  endtask

  // the pass bit of non-posted entries behind an empty posted queue, one requester hash or mixed requesters
  task automatic test_np_pass();
    logic [15:0] rids [$];
    start();
    go_all('{60, 61});
    rids = '{16'h0100, 16'h0200, 16'h0001, 16'h2000, 16'h4002, 16'h0002};
    for (int i = 0; i < 60; i++) begin
      int func;
      func = 60 + random.below(2);
      stop(func, 1'b0);
      tick(2);
      for (int k = 0; k < 1 + random.below(3); k++)
        send(func, 1'b0, rids[random.below(rids.size())]);
      for (int k = 0; k < 1 + random.below(4); k++)
        send(func, 1'b1, rids[random.below(rids.size())], random.chance(60));
      wait_sent();
      tick(random.below(12));
      go(func, 1'b0);
      tick(random.below(10));
    end

    // posted entries that keep coming while non-posted ones wait for a pass
    gen_funcs = '{60, 61};
    gen_rids = rids;
    gen_ido_percent = 70;
    gen_p_percent = 50;
    gen_rate = 100;
    gen_on = 1'b1;
    tick(600);
    drain();
  endtask

  // merge credits withheld, trickled and returned one a cycle
  task automatic test_credits();
    int funcs [$];
    start();
    funcs = '{1, 2, 70, 127 % FUNCS_PER_TILE};
    go_all(funcs);
    gen_funcs = funcs;
    gen_rate = 100;
    gen_p_percent = 50;
    gen_on = 1'b1;
    release_percent = 0;
    tick(60);
    release_percent = 5;
    tick(300);
    release_percent = 100;
    tick(200);
    for (int i = 0; i < 10; i++) begin
      release_percent = 0;
      tick(random.below(20));
      release_percent = 100;
      tick(random.below(20));
    end
    drain();
  endtask

  // reset under traffic, with a header and an event in each of the first cycles after it
  task automatic test_reset();
    start();
    go_all('{7, 8});
    gen_funcs = '{7, 8};
    gen_rate = 100;
    gen_p_percent = 50;
    gen_on = 1'b1;
    release_percent = 60;
    for (int round = 0; round < 3; round++) begin
      tick(150 + 20 * round);
      reset_tile(2 + round);
      gen_on = 1'b0;
      inject.delete();
      event_queue.push_back(flow_event(7, 1'b0, 1'b0));
      event_queue.push_back(flow_event(8, 1'b0, 1'b0));
      event_queue.push_back(flow_event(7, 1'b1, 1'b0));
      send(7, 1'b0);
      send(8, 1'b0);
      send(7, 1'b1);
      wait_sent();
      tick(20);
      go_all('{7, 8});
      gen_on = 1'b1;
    end
    drain();
  endtask

  initial begin
    cycle = 0;
    errors = 0;
    finished = 1'b0;
    checking = 1'b0;
    model = new();
    begin
      int seed;
      seed = 1;
      void'($value$plusargs("seed=%d", seed));
      random = new(seed);
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "stream";
    core_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    dsp_valid = 1'b0;
    dsp_class = 1'b0;
    dsp_func = '0;
    dsp_data = '0;
    dsp_side = '0;
    tfc_valid = 1'b0;
    tfc_func = '0;
    tfc_class = 1'b0;
    tfc_stop = 1'b0;
    tout_credit_p = 1'b0;
    tout_credit_np = 1'b0;
    reset_left = 0;
    reset_history = '0;
    reset_drive = 1'b0;
    in_tile = 0;
    sent_count = 0;
    delivered_count = 0;
    merge_held[0] = 0;
    merge_held[1] = 0;
    expect_valid_p = 1'b0;
    expect_valid_np = 1'b0;
    gen_on = 1'b0;
    release_percent = 100;
    gen_rate = 100;
    gen_p_percent = 50;
    gen_budget = -1;
    gen_ido_percent = 0;
    $display("test %s", test_name);
    @(posedge core_clk);
    running = 1'b1;
    if (!(test_name inside {"b2b", "stream", "bank_fill", "slot_reuse", "stop_go", "np_pass", "credits",
                            "reset"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_bench();
    end
  end

  // each run in a process of its own
  initial begin
    wait (running);
    if (test_name == "b2b") begin
      test_b2b();
      finish_bench();
    end
  end

  initial begin
    wait (running);
    if (test_name == "stream") begin
      test_stream();
      finish_bench();
    end
  end

  initial begin
    wait (running);
    if (test_name == "bank_fill") begin
      test_bank_fill();
      finish_bench();
    end
  end

  initial begin
    wait (running);
    if (test_name == "slot_reuse") begin
      test_slot_reuse();
      finish_bench();
    end
  end

  initial begin
    wait (running);
    if (test_name == "stop_go") begin
      test_stop_go();
      finish_bench();
    end
  end

  initial begin
    wait (running);
    if (test_name == "np_pass") begin
      test_np_pass();
      finish_bench();
    end
  end

  initial begin
    wait (running);
    if (test_name == "credits") begin
      test_credits();
      finish_bench();
    end
  end

  initial begin
    wait (running);
    if (test_name == "reset") begin
      test_reset();
      finish_bench();
    end
  end

endmodule
