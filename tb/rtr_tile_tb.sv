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
  bit expect_loaded;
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

  // entries freed one a cycle on demand, whatever release_percent says
  int credit_pulses [2];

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
    expect_loaded = model.out_loaded;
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
      credit[c] = merge_held[c] > 0 && (credit_pulses[c] > 0 || random.chance(release_percent));
      if (credit[c])
        merge_held[c]--;
      if (credit[c] && credit_pulses[c] > 0)
        credit_pulses[c]--;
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
    // a header that left during a reset is not held by the merge, whose credits the reset restores
    if (reset_history[1:0] != 2'b00)
      return;

    // the output register keeps the last header between loads
    if (!seen_valid_p && !seen_valid_np) begin
      if (expect_loaded && (seen_func !== TILE_FUNC_W'(expect_func) || seen_data !== expect_data ||
                            seen_side !== expect_side))
        fail($sformatf("idle tout function %0d side %h data %h, expected function %0d side %h data %h held",
                       seen_func, seen_side, seen_data, expect_func, expect_side, expect_data));
      return;
    end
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

  function automatic void go(int func, bit np);
    event_queue.push_back(flow_event(func, np, 1'b0));
  endfunction

  function automatic void stop(int func, bit np);
    event_queue.push_back(flow_event(func, np, 1'b1));
  endfunction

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

  task automatic wait_events();
    while (event_queue.size() != 0)
      tick();
  endtask

  typedef int func_list_t [$];

  function automatic func_list_t every_func();
    func_list_t funcs;
    for (int f = 0; f < FUNCS_PER_TILE; f++)
      funcs.push_back(f);
    return funcs;
  endfunction

  // count functions from first on, stride apart, so that a set covers every group of the picker
  function automatic func_list_t spread(int first, int stride, int count);
    func_list_t funcs;
    for (int k = 0; k < count; k++)
      funcs.push_back((first + k * stride) % FUNCS_PER_TILE);
    return funcs;
  endfunction

  function automatic void shuffle(ref int items [$]);
    for (int i = items.size() - 1; i > 0; i--) begin
      int j;
      int held;
      j = random.below(i + 1);
      held = items[i];
      items[i] = items[j];
      items[j] = held;
    end
  endfunction

  function automatic logic [15:0] any_rid(logic [15:0] rids [$]);
    return rids[random.below(rids.size())];
  endfunction

  // a go for every stopped queue that holds headers
  function automatic void release_stopped();
    for (int q = 0; q < 2 * FUNCS_PER_TILE; q++) begin
      if (model.blocked[q] && model.queue[q].size() != 0)
        go(q / 2, q % 2);
    end
  endfunction

  task automatic wait_empty(int limit = 5000);
    int waited;
    waited = 0;
    while (in_tile != 0 || inject.size() != 0) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d headers still in the tile, %0d not sent", in_tile, inject.size()));
        return;
      end
    end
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
    waited = 0;
    while (in_tile != 0 || inject.size() != 0) begin
      if (event_queue.size() == 0)
        release_stopped();
      tick();
      waited++;
      if (waited > 5000) begin
        fail($sformatf("%0d headers still in the tile, %0d not sent", in_tile, inject.size()));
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

    // every queue: three headers in consecutive cycles into the idle queue, each meeting the pick of the one before
    go_all(every_func());
    for (int q = 0; q < 2 * FUNCS_PER_TILE; q++) begin
      for (int k = 0; k < 3; k++)
        send(q / 2, q % 2);
      wait_sent();
      tick(q % 4);
    end
    drain();
  endtask

  // random traffic over changing sets of functions with merge back-pressure and flow-control events
  task automatic test_stream();
    start();
    go_all(every_func());
    gen_rids = '{16'h0100, 16'h0101, 16'h2000, 16'h0001, 16'h0310};
    gen_ido_percent = 40;
    for (int phase = 0; phase < 48; phase++) begin
      gen_funcs.delete();
      repeat (1 + random.below(phase % 4 == 0 ? 64 : 8))
        gen_funcs.push_back(random.below(FUNCS_PER_TILE));
      gen_p_percent = random.below(101);
      gen_rate = 40 + random.below(61);
      release_percent = phase % 3 == 0 ? 100 : 10 + random.below(90);
      gen_on = 1'b1;
      for (int i = 0; i < 24; i++) begin
        tick(1 + random.below(8));
        if (random.chance(60))
          event_queue.push_back(flow_event(gen_funcs[random.below(gen_funcs.size())], random.chance(50),
                                           random.chance(50)));
      end

      // the queues stopped in this phase restart together
      if (phase % 2 == 1)
        release_stopped();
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

    // every queue with a backlog that fills bank 0, released in random order. Each set of eight functions is
    // one group of sixteen pick numbers, so that the picks inside a group see every pattern as it drains.
    for (int group = 0; group < FUNCS_PER_TILE / 8; group++) begin
      int order [$];
      int depth;
      func_list_t funcs;
      funcs = spread(8 * group, 1, 8);
      depth = (TILE_SLOT_CAP - 16) / (2 * funcs.size());
      foreach (funcs[i]) begin
        stop(funcs[i], 1'b0);
        stop(funcs[i], 1'b1);
      end
      wait_events();
      tick(2);
      for (int k = 0; k < depth; k++) begin
        foreach (funcs[i]) begin
          order.push_back(2 * funcs[i]);
          order.push_back(2 * funcs[i] + 1);
        end
      end
      shuffle(order);
      foreach (order[i])
        send(order[i] / 2, order[i] % 2, 16'h0100 + 16'(random.below(3)), random.chance(50));
      wait_sent();
      order.delete();
      foreach (funcs[i]) begin
        order.push_back(2 * funcs[i]);
        order.push_back(2 * funcs[i] + 1);
      end
      shuffle(order);
      foreach (order[i]) begin
        go(order[i] / 2, order[i] % 2);
        tick(random.below(4));
      end

      // a few queues stopped again while they drain
      tick(20);
      for (int k = 0; k < 4; k++)
        stop(order[k] / 2, order[k] % 2);
      tick(10);
      drain();
    end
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

    // function 0 takes each slot of bank 0 in turn while stopped queues hold the slots below it. Once it has
    // left, two headers arrive at the idle tile: the first reuses its slot and the second must take the next.
    for (int parity = 0; parity < 2; parity++) begin
      int held;
      start();
      go(0, 1'b0);
      wait_events();
      held = 0;
      if (parity == 1) begin
        send(1 + random.below(FUNCS_PER_TILE - 1), random.chance(50));
        held++;
      end
      wait_sent();
      while (held + 2 <= TILE_SLOT_CAP) begin
        int waited;
        send(0, 1'b0);
        wait_sent();
        waited = 0;
        while (in_tile > held && waited < 20) begin
          tick();
          waited++;
        end
        tick(2);
        for (int k = 0; k < 2; k++)
          send(1 + random.below(FUNCS_PER_TILE - 1), random.chance(50));
        held += 2;
        wait_sent();
      end
      drain();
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

    // a stop and a go for every queue while it takes headers, under traffic for every function
    go_all(every_func());
    gen_funcs = every_func();
    gen_rate = 50;
    gen_on = 1'b1;
    for (int q = 0; q < 2 * FUNCS_PER_TILE; q++) begin
      stop(q / 2, q % 2);
      for (int k = 0; k < 3; k++)
        send(q / 2, q % 2);
      tick(4 + random.below(4));
      go(q / 2, q % 2);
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

    // every function alone, then eight neighbours at a time
    for (int func = 0; func < FUNCS_PER_TILE; func++)
      pass_cases('{func}, rids);
    for (int group = 0; group < FUNCS_PER_TILE / 8; group++)
      pass_cases(spread(8 * group, 1, 8), rids);
  endtask

  // Non-posted headers queued behind an empty posted queue, then a younger posted header that stays stopped,
  // then non-posted headers that may pass it only with IDO and another requester. The non-posted queue is
  // released first, so its picks follow the pass bits one at a time.
  task automatic pass_cases(func_list_t funcs, logic [15:0] rids [$]);
    logic [15:0] p_rid [$];
    foreach (funcs[i]) begin
      stop(funcs[i], 1'b0);
      stop(funcs[i], 1'b1);
    end
    wait_events();
    tick(2);
    for (int k = 0; k < 2; k++) begin
      foreach (funcs[i])
        send(funcs[i], 1'b1, any_rid(rids), random.chance(50));
    end
    foreach (funcs[i]) begin
      p_rid.push_back(any_rid(rids));
      send(funcs[i], 1'b0, p_rid[i]);
      if (random.chance(40))
        send(funcs[i], 1'b0, random.chance(70) ? p_rid[i] : any_rid(rids));
    end
    for (int k = 0; k < 3; k++) begin
      foreach (funcs[i])
        send(funcs[i], 1'b1, random.chance(50) ? p_rid[i] : any_rid(rids), random.chance(70));
    end
    wait_sent();
    foreach (funcs[i])
      go(funcs[i], 1'b1);
    tick(30);
    foreach (funcs[i])
      go(funcs[i], 1'b0);
    wait_empty();
  endtask

  // Each bit of the requester hash, held at 0 and then at 1 in the first posted requester. Every function
  // keeps its posted headers stopped and holds non-posted IDO headers that may pass them ahead of one that
  // may not. In the second round each function's headers arrive back to back, so that the tail field
  // comes from the enqueue bypass instead of the tail table.
  task automatic test_rid_hash();
    start();
    for (int round = 0; round < 2; round++) begin
      for (int value = 0; value < 2; value++)
        hash_cases(1'(value), round == 1);
    end
  endtask

  task automatic hash_cases(bit value, bit together);
    logic [15:0] p_rid [FUNCS_PER_TILE][2];
    logic [15:0] np_rid [FUNCS_PER_TILE][2];
    int p_count [FUNCS_PER_TILE];
    int np_count [FUNCS_PER_TILE];
    int hash_bit [FUNCS_PER_TILE];
    int funcs [$];
    int func;
    int wrong;
    func = 0;
    for (int k = 0; k < RID_HASH_W; k++) begin
      logic [15:0] rid;
      logic [15:0] flip;
      rid = 16'(random.next());
      rid[k] = value ^ (k < 3 ? rid[k + 13] : 1'b0);
      flip = 16'(1) << k;

      // one posted requester, then two headers of it
      for (int depth = 1; depth <= 2; depth++) begin
        p_rid[func] = '{rid, rid};
        p_count[func] = depth;
        np_rid[func] = '{rid ^ flip, rid};
        np_count[func] = 2;
        hash_bit[func] = k;
        funcs.push_back(func++);
      end

      // two posted requesters whose hashes differ only in bit k
      p_rid[func] = '{rid, rid ^ flip};
      p_count[func] = 2;
      np_rid[func] = '{rid ^ (16'(1) << (k + 5) % RID_HASH_W), 16'h0};
      np_count[func] = 1;
      hash_bit[func] = k;
      funcs.push_back(func++);

      // the upper requester bits fold into hash bits 0 to 2
      if (k < 3) begin
        p_rid[func] = '{rid, rid};
        p_count[func] = 1;
        np_rid[func] = '{rid ^ (16'(1) << (k + 13)), rid ^ flip ^ (16'(1) << (k + 13))};
        np_count[func] = 2;
        hash_bit[func] = k;
        funcs.push_back(func++);
      end
    end

    foreach (funcs[i]) begin
      stop(funcs[i], 1'b0);
      stop(funcs[i], 1'b1);
    end
    wait_events();
    tick(2);
    if (together) begin
      foreach (funcs[i]) begin
        for (int n = 0; n < p_count[funcs[i]]; n++)
          send(funcs[i], 1'b0, p_rid[funcs[i]][n]);
        for (int n = 0; n < np_count[funcs[i]]; n++)
          send(funcs[i], 1'b1, np_rid[funcs[i]][n], 1'b1);
      end
    end else begin
      for (int n = 0; n < 2; n++) begin
        foreach (funcs[i])
          if (p_count[funcs[i]] > n)
            send(funcs[i], 1'b0, p_rid[funcs[i]][n]);
      end
      for (int n = 0; n < 2; n++) begin
        foreach (funcs[i])
          if (np_count[funcs[i]] > n)
            send(funcs[i], 1'b1, np_rid[funcs[i]][n], 1'b1);
      end
    end
    wait_sent();
    tick(4);

    // only the last non-posted header of each function may not pass
    foreach (funcs[i])
      go(funcs[i], 1'b1);
    wait_events();
    tick(40);
    wrong = 0;
    foreach (funcs[i]) begin
      if (queued(funcs[i], 1'b1) != 1 || queued(funcs[i], 1'b0) != p_count[funcs[i]]) begin
        if (wrong == 0)
          fail($sformatf("hash bit %0d at %0d, function %0d: %0d posted and %0d non-posted left, expected %0d and 1",
                         hash_bit[funcs[i]], value, funcs[i], queued(funcs[i], 1'b0), queued(funcs[i], 1'b1),
                         p_count[funcs[i]]));
        wrong++;
      end
    end
    if (wrong != 0)
      fail($sformatf("%0d of %0d functions hold other headers than expected", wrong, funcs.size()));
    foreach (funcs[i])
      go(funcs[i], 1'b0);
    wait_empty();
  endtask

  // merge credits withheld, trickled and returned one a cycle
  task automatic test_credits();
    int funcs [$];
    start();
    go_all(every_func());
    funcs = '{1, 2, 70, 127 % FUNCS_PER_TILE};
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

    // every queue waiting for a credit, so that each returned credit is one round-robin step over all of them
    release_percent = 0;
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < MERGE_DEPTH; k++)
        send(0, c);
    end
    for (int c = 1; c >= 0; c--) begin
      for (int f = 0; f < FUNCS_PER_TILE; f++)
        send(f, 1'(c));
    end
    while (inject.size() != 0 && in_tile < TILE_SLOT_CAP)
      tick();
    tick(10);
    release_percent = 30;
    tick(200);
    drain();

    // small random sets of queues, each filled while credits are withheld and then served in turn
    for (int round = 0; round < 64; round++) begin
      int order [$];
      release_percent = 0;
      repeat (2 + random.below(round % 2 == 0 ? 4 : 12)) begin
        int q;
        if (round % 4 == 1)
          q = 16 * (round / 4) + random.below(16);
        else
          q = random.below(2 * FUNCS_PER_TILE);
        order.push_back(q);
        order.push_back(q);
      end
      shuffle(order);
      foreach (order[i])
        send(order[i] / 2, 1'(order[i] % 2), 16'h0100 + 16'(random.below(2)), 1'b1);
      wait_sent();
      tick(2);
      release_percent = 30 + random.below(71);
      wait_empty();
    end
    drain();

    // With every merge entry held, each pick needs a credit that the bench frees on purpose. Every pair of pick
    // numbers inside each block of sixteen, and pairs across blocks, is offered once with the round-robin
    // pointer above both and once with it just below the lower one.
    release_percent = 0;
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < MERGE_DEPTH; k++)
        send(FUNCS_PER_TILE - 1, 1'(c));
    end
    wait_empty();
    for (int block = 2 * FUNCS_PER_TILE / 16 - 1; block >= 0; block--) begin
      for (int high = 15; high > 0; high--) begin
        for (int low = 0; low < high; low++)
          pick_pair(16 * block + low, 16 * block + high);
      end
    end
    for (int block = 0; block < 2 * FUNCS_PER_TILE / 16; block++) begin
      for (int low = 0; low < 15; low++) begin
        for (int high = low + 1; high < 16; high++) begin
          if (block != 0 || low != 0) begin
            pick_one(16 * block + low - 1);
            pick_pair(16 * block + low, 16 * block + high);
          end
        end
      end
    end
    for (int low_block = 0; low_block < 2 * FUNCS_PER_TILE / 16; low_block++) begin
      for (int high_block = low_block + 1; high_block < 2 * FUNCS_PER_TILE / 16; high_block++) begin
        int low;
        low = 16 * low_block + random.below(16);
        pick_one(2 * FUNCS_PER_TILE - 1);
        pick_pair(low, 16 * high_block + random.below(16));
        if (low != 0)
          pick_one(low - 1);
        pick_pair(low, 16 * high_block + random.below(16));
      end
    end
    drain();
  endtask

  // one header in each queue, sent higher first, and one credit for each, freed once both are queued
  task automatic pick_pair(int low, int high);
    int waited;
    send(high / 2, 1'(high % 2));
    send(low / 2, 1'(low % 2));
    wait_sent();
    credit_pulses[low % 2]++;
    credit_pulses[high % 2]++;
    tick(2);
    waited = 0;
    while (queued(low / 2, 1'(low % 2)) + queued(high / 2, 1'(high % 2)) != 0 && waited < 40) begin
      tick();
      waited++;
    end
  endtask

  task automatic pick_one(int queue_number);
    int waited;
    send(queue_number / 2, 1'(queue_number % 2));
    wait_sent();
    credit_pulses[queue_number % 2]++;
    tick(2);
    waited = 0;
    while (queued(queue_number / 2, 1'(queue_number % 2)) != 0 && waited < 40) begin
      tick();
      waited++;
    end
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

    // a reset while bank 0 is full and every queue that holds headers is stopped, so that nothing is picked
    // during it, after picks of a function in the middle of the picker
    go_all('{FUNCS_PER_TILE / 2});
    for (int k = 0; k < 3; k++)
      send(FUNCS_PER_TILE / 2, 1'b0);
    wait_empty();
    for (int k = 0; k < TILE_SLOT_CAP; k++)
      send(stopped_func(), random.chance(50));
    wait_sent();
    tick(4);
    reset_tile(3);
    tick(4);

    // two queues eligible in the same cycle, one above and one below the picks before the reset: the first pick
    // after it takes the lower
    go(1, 1'b0);
    send(FUNCS_PER_TILE - 3, 1'b0);
    wait_sent();
    wait_events();
    tick(4);
    go(FUNCS_PER_TILE - 3, 1'b0);
    send(1, 1'b0);
    wait_sent();
    tick(10);

    // bank 0 filled again after the reset
    for (int k = 0; k < TILE_SLOT_CAP; k++)
      send(stopped_func(), random.chance(50));
    wait_sent();
    tick(4);
    drain();
  endtask

  // a function above 15 that the reset test never starts before the last reset
  function automatic int stopped_func();
    int func;
    func = 16 + random.below(FUNCS_PER_TILE - 16);
    if (func == FUNCS_PER_TILE / 2 || func == FUNCS_PER_TILE - 3)
      func = 17;
    return func;
  endfunction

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
    credit_pulses[0] = 0;
    credit_pulses[1] = 0;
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
    if (!(test_name inside {"b2b", "stream", "bank_fill", "slot_reuse", "stop_go", "np_pass", "rid_hash",
                            "credits", "reset"})) begin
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
    if (test_name == "rid_hash") begin
      test_rid_hash();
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
