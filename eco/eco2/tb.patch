diff -uN a/tb/rtr_enable_tests.svh b/tb/rtr_enable_tests.svh
--- a/tb/rtr_enable_tests.svh
+++ b/tb/rtr_enable_tests.svh
@@ -0,0 +1,807 @@
+  // function enables
+
+  typedef enum int {
+    ROUTE_PF_BAR,
+    ROUTE_VF_BAR,
+    ROUTE_PF_ID,
+    ROUTE_VF_ID,
+    ROUTE_BROADCAST
+  } enable_route_e;
+
+  localparam int ENABLE_VFS_PER_PF = (FUNCS - PFS) / PFS;
+
+  // FUNC_ENABLE as the run last wrote it, and whether the BARs and VF ranges of program_standard are in place
+  logic [2:0] enable_value [PFS];
+  bit enable_bars_on;
+  int enable_vfs [PFS][$];
+  int enable_funcs [$];
+
+  // The function that header out gave each tag while recording. The deliveries list holds the model's
+  // function instead, so the checks below read this one.
+  int enable_seen [int];
+
+  always @(posedge core_clk) begin
+    if (record_on && (hdr_out_valid_p || hdr_out_valid_np))
+      enable_seen[int'(hdr_out_side[TAG_W-1:0])] = hdr_out_side[SIDE_UR_BIT] ? DEST_UR : int'(hdr_out_func);
+  end
+
+  function automatic int seen_count(int dest);
+    int count;
+    count = 0;
+    foreach (enable_seen[tag]) begin
+      if (enable_seen[tag] == dest)
+        count++;
+    end
+    return count;
+  endfunction
+
+  function automatic bit enable_run(string name);
+    return name inside {"ur_axi_enable", "enable_bits", "enable_hits", "enable_edge", "enable_resets", "enable_regs"};
+  endfunction
+
+  function automatic int standard_vf_offset(int pf);
+    return PFS + pf * ENABLE_VFS_PER_PF;
+  endfunction
+
+  function automatic int standard_vf_count(int pf);
+    return pf == PFS - 1 ? FUNCS - standard_vf_offset(pf) : ENABLE_VFS_PER_PF;
+  endfunction
+
+  // BARs 0, 1, 3 and 4 as program_standard writes them
+  function automatic logic [63:0] standard_base(int pf, int bar);
+    case (bar)
+      0: return {32'h0000_0080, 32'(pf) << 24};
+      1: return {32'h0, 32'h8000_0000 | 32'(pf) << 20};
+      3: return {32'h0000_00C0, 32'(pf) << 28};
+      default: return {32'h0, 32'h4000_0000 | 32'(pf) << 24};
+    endcase
+  endfunction
+
+  function automatic int standard_size(int bar);
+    case (bar)
+      0: return 20;
+      1: return 16;
+      default: return 12;
+    endcase
+  endfunction
+
+  function automatic logic [63:0] low_bits(int size);
+    return random64() & ((64'h1 << size) - 64'h1) & ~64'h3;
+  endfunction
+
+  // whether the enables let a route reach its function, after the table of function enables
+  function automatic bit enable_allows(enable_route_e route, int pf);
+    case (route)
+      ROUTE_PF_BAR: return enable_value[pf][ENABLE_MSE];
+      ROUTE_VF_BAR: return enable_value[pf][ENABLE_VF] && enable_value[pf][ENABLE_VF_MSE];
+      ROUTE_VF_ID: return enable_value[pf][ENABLE_VF];
+      default: return 1'b1;
+    endcase
+  endfunction
+
+  function automatic int enable_expected(enable_route_e route, int pf, int func);
+    if (route == ROUTE_BROADCAST)
+      return 0;
+    if (route == ROUTE_PF_ID)
+      return func;
+    if (!enable_bars_on || !enable_allows(route, pf))
+      return DEST_UR;
+    return func;
+  endfunction
+
+  // A variant of 0 or 1 picks a memory request or the other kind of its class (AtomicOp or message), -1 either.
+  // Random values are drawn one statement at a time, because simulators order function arguments differently.
+  function automatic logic [127:0] enable_header(enable_route_e route, int pf, int func, bit np, int variant = -1);
+    logic [63:0] address;
+    int bar;
+    kind_e kind;
+    logic [15:0] rid;
+    bit ido;
+    bit ro;
+    address = '0;
+    case (route)
+      ROUTE_PF_BAR, ROUTE_VF_BAR: begin
+        bar = random_below(2) + (route == ROUTE_VF_BAR ? 3 : 0);
+        address = standard_base(pf, bar) + low_bits(standard_size(bar));
+        if (route == ROUTE_VF_BAR)
+          address += 64'(func - standard_vf_offset(pf)) << standard_size(bar);
+        if (variant < 0)
+          variant = random_below(2);
+        if (np && variant == 1)
+          kind = KIND_ATOMIC;
+        else if (np)
+          kind = chance(25) ? KIND_MRD_LOCKED : KIND_MRD;
+        else
+          kind = variant == 1 ? KIND_MSG_ADDR : KIND_MWR;
+      end
+      ROUTE_PF_ID, ROUTE_VF_ID:
+        kind = np ? KIND_CFG0 : KIND_MSG_ID;
+      default:
+        kind = chance(50) ? KIND_BROADCAST : KIND_LOCAL;
+    endcase
+    rid = pick_rid();
+    ido = chance(20);
+    ro = chance(20);
+    return make_header(kind, address, target_id(func), rid, ido, ro);
+  endfunction
+
+  // Queues one request after checking that the reference model gives the outcome of the table. The registers
+  // must be settled, since the check reads them now.
+  function automatic void enable_send(enable_route_e route, int pf, int func, bit np, int variant = -1);
+    logic [127:0] header;
+    route_t model_route;
+    int dest;
+    header = enable_header(route, pf, func, np, variant);
+    dest = enable_expected(route, pf, func);
+    model_route = classify(model.regs, header);
+    if ((model_route.ur ? DEST_UR : model_route.func) != dest || model_route.np != np)
+      fail($sformatf("bench: %s of PF %0d to function %0d class %0d with enables %b: model gives %s %0d, table %0d",
+                     route.name(), pf, func, np, enable_value[pf], model_route.ur ? "UR" : "function",
+                     model_route.func, dest));
+    send_raw(header);
+  endfunction
+
+  // every request kind of the table against every PF
+  function automatic void enable_send_kinds();
+    int vf;
+    for (int p = 0; p < PFS; p++) begin
+      for (int np = 0; np < 2; np++) begin
+        vf = enable_vfs[p][random_below(enable_vfs[p].size())];
+        for (int variant = 0; variant < 2; variant++) begin
+          enable_send(ROUTE_PF_BAR, p, p, np, variant);
+          enable_send(ROUTE_VF_BAR, p, vf, np, variant);
+        end
+        enable_send(ROUTE_PF_ID, p, p, np);
+        enable_send(ROUTE_VF_ID, p, vf, np);
+      end
+    end
+    enable_send(ROUTE_BROADCAST, 0, 0, 1'b0);
+    enable_send(ROUTE_BROADCAST, 0, 0, 1'b0);
+  endfunction
+
+  function automatic void enable_write(int pf, logic [2:0] value);
+    enable_value[pf] = value;
+    axi_write(func_enable_addr(pf), {random32()[31:3], value});
+  endfunction
+
+  // the headers sent so far are classified before the next register write
+  task automatic enable_settle();
+    wait_sent();
+    tick(4);
+  endtask
+
+  task automatic enable_set(logic [2:0] values [PFS]);
+    enable_settle();
+    for (int p = 0; p < PFS; p++) begin
+      if (values[p] != enable_value[p])
+        enable_write(p, values[p]);
+    end
+    axi_sync();
+  endtask
+
+  // the first, a middle and the last VF of each PF, all let go
+  task automatic enable_start();
+    start();
+    enable_bars_on = 1'b1;
+    enable_funcs.delete();
+    for (int p = 0; p < PFS; p++) begin
+      enable_value[p] = ENABLE_RESET;
+      enable_vfs[p].delete();
+      enable_vfs[p].push_back(standard_vf_offset(p));
+      enable_vfs[p].push_back(standard_vf_offset(p) + standard_vf_count(p) / 2);
+      enable_vfs[p].push_back(standard_vf_offset(p) + standard_vf_count(p) - 1);
+      enable_funcs.push_back(p);
+      for (int i = 0; i < enable_vfs[p].size(); i++)
+        enable_funcs.push_back(enable_vfs[p][i]);
+    end
+    go_all(enable_funcs);
+  endtask
+
+  task automatic enable_expect_registers();
+    for (int p = 0; p < PFS; p++)
+      axi_expect(func_enable_addr(p), 32'(enable_value[p]));
+    axi_sync();
+  endtask
+
+  // runs
+
+  task automatic test_enable_bits();
+    logic [2:0] values [PFS];
+    enable_start();
+    ready_mode[0] = 2;
+    ready_mode[1] = 2;
+    ready_percent = 90;
+
+    // every value of one PF, the others set
+    for (int p = 0; p < PFS; p++) begin
+      for (int value = 0; value < 8; value++) begin
+        foreach (values[q])
+          values[q] = q == p ? 3'(value) : ENABLE_RESET;
+        enable_set(values);
+        enable_send_kinds();
+      end
+    end
+
+    // every PF at once
+    for (int round = 0; round < 4; round++) begin
+      foreach (values[q])
+        values[q] = 3'(random32());
+      enable_set(values);
+      enable_send_kinds();
+    end
+    foreach (values[q])
+      values[q] = 3'h0;
+    enable_set(values);
+    enable_send_kinds();
+    foreach (values[q])
+      values[q] = ENABLE_RESET;
+    enable_set(values);
+    enable_send_kinds();
+
+    drain();
+    enable_expect_registers();
+    check_counters();
+  endtask
+
+  typedef struct {
+    enable_route_e route;
+    int pf;
+    int func;
+  } enable_candidate_t;
+
+  // the lowest candidate that its enables allow wins
+  function automatic int enable_winner(enable_candidate_t candidates [$]);
+    foreach (candidates[i]) begin
+      if (enable_allows(candidates[i].route, candidates[i].pf))
+        return candidates[i].func;
+    end
+    return DEST_UR;
+  endfunction
+
+  function automatic enable_candidate_t candidate(enable_route_e route, int pf, int func);
+    enable_candidate_t item;
+    item.route = route;
+    item.pf = pf;
+    item.func = func;
+    return item;
+  endfunction
+
+  // Sends requests to an address that every candidate covers, in both classes, under every value of the two
+  // PFs' enables. The table alone gives the expected function.
+  task automatic enable_overlap(logic [63:0] address, bit by_id, int target, enable_candidate_t candidates [$]);
+    int first_pf;
+    int second_pf;
+    logic [2:0] values [PFS];
+    logic [127:0] header;
+    logic [63:0] request_address;
+    kind_e kind;
+    int dest;
+    route_t model_route;
+    first_pf = candidates[0].pf;
+    second_pf = candidates[candidates.size() - 1].pf;
+    for (int first = 0; first < 8; first++) begin
+      for (int second = 0; second < 8; second++) begin
+        if (first_pf == second_pf && second != first)
+          continue;
+        if (first_pf != second_pf && second != 0 && second != 7 && random_below(3) != 0)
+          continue;
+        foreach (values[q])
+          values[q] = ENABLE_RESET;
+        values[first_pf] = 3'(first);
+        values[second_pf] = 3'(second);
+        enable_set(values);
+        dest = enable_winner(candidates);
+        for (int np = 0; np < 2; np++) begin
+          if (by_id) begin
+            header = make_header(np ? KIND_CFG0 : KIND_MSG_ID, '0, target_id(target), pick_rid(), 1'b0, 1'b0);
+          end else begin
+            if (np)
+              kind = chance(50) ? KIND_ATOMIC : KIND_MRD;
+            else
+              kind = chance(50) ? KIND_MSG_ADDR : KIND_MWR;
+            request_address = address | (random64() & 64'hFFC);
+            header = make_header(kind, request_address, '0, pick_rid(), 1'b0, 1'b0);
+          end
+          model_route = classify(model.regs, header);
+          if ((model_route.ur ? DEST_UR : model_route.func) != dest)
+            fail($sformatf("bench: overlap at %h with enables %b %b: model gives %s %0d, table %0d", address,
+                           values[first_pf], values[second_pf], model_route.ur ? "UR" : "function",
+                           model_route.func, dest));
+          send_raw(header);
+        end
+      end
+    end
+  endtask
+
+  task automatic test_enable_hits();
+    enable_candidate_t candidates [$];
+    int first_vf;
+    int second_vf;
+    enable_start();
+
+    // PF BAR 2 of PFs 0 and 1 on one window
+    axi_write(bar_addr(0, 2, 1), 32'h0000_00A0);
+    axi_write(bar_addr(0, 2, 2), 32'd20);
+    axi_write(bar_addr(1, 2, 1), 32'h0000_00A0);
+    axi_write(bar_addr(1, 2, 2), 32'd20);
+
+    // BAR 2 of PF 2 over the windows of its VF BAR 5
+    axi_write(bar_addr(2, 2, 1), 32'h0000_00B0);
+    axi_write(bar_addr(2, 2, 2), 32'd24);
+    axi_write(bar_addr(2, 5, 1), 32'h0000_00B0);
+    axi_write(bar_addr(2, 5, 2), 32'd12);
+
+    // VF BAR 5 of PF 0 under PF BAR 2 of PF 3
+    axi_write(bar_addr(0, 5, 1), 32'h0000_00C8);
+    axi_write(bar_addr(0, 5, 2), 32'd12);
+    axi_write(bar_addr(3, 2, 1), 32'h0000_00C8);
+    axi_write(bar_addr(3, 2, 2), 32'd24);
+
+    // VF BAR 5 of PFs 1 and 3 on one window
+    axi_write(bar_addr(1, 5, 1), 32'h0000_00D0);
+    axi_write(bar_addr(1, 5, 2), 32'd12);
+    axi_write(bar_addr(3, 5, 1), 32'h0000_00D0);
+    axi_write(bar_addr(3, 5, 2), 32'd12);
+
+    // PF 0's VF range grown over the start of PF 1's
+    axi_write(vf_count_addr(0), 32'(standard_vf_count(0) + 40));
+    axi_sync();
+
+    enable_funcs.delete();
+    enable_funcs.push_back(standard_vf_offset(2) + 7);
+    enable_funcs.push_back(standard_vf_offset(0) + 9);
+    enable_funcs.push_back(standard_vf_offset(1) + 5);
+    enable_funcs.push_back(standard_vf_offset(3) + 5);
+    enable_funcs.push_back(standard_vf_offset(1) + 11);
+    go_all(enable_funcs);
+
+    candidates = '{candidate(ROUTE_PF_BAR, 0, 0), candidate(ROUTE_PF_BAR, 1, 1)};
+    enable_overlap({32'h0000_00A0, 32'h0001_2000}, 1'b0, 0, candidates);
+
+    first_vf = standard_vf_offset(2) + 7;
+    candidates = '{candidate(ROUTE_PF_BAR, 2, 2), candidate(ROUTE_VF_BAR, 2, first_vf)};
+    enable_overlap({32'h0000_00B0, 32'h0000_7000}, 1'b0, 0, candidates);
+
+    first_vf = standard_vf_offset(0) + 9;
+    candidates = '{candidate(ROUTE_VF_BAR, 0, first_vf), candidate(ROUTE_PF_BAR, 3, 3)};
+    enable_overlap({32'h0000_00C8, 32'h0000_9000}, 1'b0, 0, candidates);
+
+    first_vf = standard_vf_offset(1) + 5;
+    second_vf = standard_vf_offset(3) + 5;
+    candidates = '{candidate(ROUTE_VF_BAR, 1, first_vf), candidate(ROUTE_VF_BAR, 3, second_vf)};
+    enable_overlap({32'h0000_00D0, 32'h0000_5000}, 1'b0, 0, candidates);
+
+    // one function in two VF ranges, reached by ID
+    first_vf = standard_vf_offset(1) + 11;
+    candidates = '{candidate(ROUTE_VF_ID, 0, first_vf), candidate(ROUTE_VF_ID, 1, first_vf)};
+    enable_overlap('0, 1'b1, first_vf, candidates);
+
+    drain();
+    check_counters();
+  endtask
+
+  // P and NP requests on every cycle while one bit of one PF changes. Each header sent in a cycle before the
+  // cycle that ends at the write's edge must keep the old outcome, and every later one must take the new.
+  task automatic enable_edge_once(int pf, int bit_index, bit set, bit phase, int stagger);
+    enable_route_e routes [2];
+    int target;
+    int old_dest [2];
+    int new_dest [2];
+    int expected;
+    int seen;
+    longint first;
+    longint edge_cycle;
+    logic [2:0] value;
+    target = bit_index == ENABLE_MSE ? pf : enable_vfs[pf][random_below(enable_vfs[pf].size())];
+    routes[0] = bit_index == ENABLE_MSE ? ROUTE_PF_BAR : ROUTE_VF_BAR;
+    routes[1] = bit_index == ENABLE_MSE ? ROUTE_PF_BAR : bit_index == ENABLE_VF ? ROUTE_VF_ID : ROUTE_VF_BAR;
+    value = set ? enable_value[pf] | 3'(1 << bit_index) : enable_value[pf] & ~3'(1 << bit_index);
+    for (int c = 0; c < 2; c++)
+      old_dest[c] = enable_expected(routes[c], pf, target);
+
+    // full credits of both classes, so that 16 headers leave on consecutive cycles
+    enable_settle();
+    wait_credits();
+    while (ctl_clk != phase)
+      tick();
+    deliveries.delete();
+    enable_seen.delete();
+    record_on = 1'b1;
+    first = cycle + 1;
+    for (int i = 0; i < 16; i++)
+      send_raw(enable_header(routes[i % 2], pf, target, i % 2));
+    tick(3);
+    enable_write(pf, value);
+    axi_queue[axi_queue.size() - 1].stagger = stagger;
+    for (int c = 0; c < 2; c++)
+      new_dest[c] = enable_expected(routes[c], pf, target);
+
+    edge_cycle = -1;
+    for (int waited = 0; edge_cycle < 0; waited++) begin
+      tick();
+      if (b_pending)
+        edge_cycle = cycle - 1;
+      if (waited > 40) begin
+        fail("enable write did not complete");
+        return;
+      end
+    end
+    axi_sync();
+    wait_sent();
+    for (int waited = 0; waited < 60 && model.pending() != 0; waited++)
+      tick();
+    record_on = 1'b0;
+
+    if (edge_cycle < first + 2 || edge_cycle > first + 13)
+      fail($sformatf("bench: write edge at cycle %0d, outside the headers of cycles %0d to %0d", edge_cycle,
+                     first, first + 15));
+    seen = 0;
+    foreach (deliveries[i]) begin
+      if (deliveries[i].sent_cycle < first || deliveries[i].sent_cycle > first + 15)
+        continue;
+      seen++;
+      expected = deliveries[i].sent_cycle < edge_cycle ? old_dest[deliveries[i].np] : new_dest[deliveries[i].np];
+      if (!enable_seen.exists(deliveries[i].tag) || enable_seen[deliveries[i].tag] != expected)
+        fail($sformatf("PF %0d bit %0d %s at the edge ending cycle %0d: header of cycle %0d went to %0d, expected %0d",
+                       pf, bit_index, set ? "set" : "cleared", edge_cycle, deliveries[i].sent_cycle,
+                       enable_seen.exists(deliveries[i].tag) ? enable_seen[deliveries[i].tag] : -1, expected));
+      if (deliveries[i].dest != expected)
+        fail($sformatf("bench: model sends the header of cycle %0d to %0d at the edge ending cycle %0d, expected %0d",
+                       deliveries[i].sent_cycle, deliveries[i].dest, edge_cycle, expected));
+    end
+    if (seen != 16)
+      fail($sformatf("PF %0d bit %0d: %0d of the 16 headers around the edge delivered", pf, bit_index, seen));
+  endtask
+
+  // Headers queued behind a stop for a function whose enable is then cleared are still delivered.
+  task automatic enable_no_flush(int pf, int bit_index);
+    enable_route_e routes [2];
+    int target;
+    target = bit_index == ENABLE_MSE ? pf : enable_vfs[pf][0];
+    routes[0] = bit_index == ENABLE_MSE ? ROUTE_PF_BAR : ROUTE_VF_BAR;
+    routes[1] = bit_index == ENABLE_VF ? ROUTE_VF_ID : routes[0];
+    stop(target, 1'b0);
+    stop(target, 1'b1);
+    wait_events();
+    for (int i = 0; i < 6; i++)
+      send_raw(enable_header(routes[i % 2], pf, target, i % 2));
+    enable_settle();
+    tick(30);
+    enable_write(pf, enable_value[pf] & ~3'(1 << bit_index));
+    axi_sync();
+    tick(30);
+    if (model.pending_of(target, 0) != 3 || model.pending_of(target, 1) != 3)
+      fail($sformatf("function %0d: %0d and %0d headers held behind the stop, expected 3 and 3", target,
+                     model.pending_of(target, 0), model.pending_of(target, 1)));
+    go(target, 1'b0);
+    go(target, 1'b1);
+    wait_events();
+    for (int waited = 0; waited < 40 && model.pending() != 0; waited++)
+      tick();
+    if (model.pending_of(target, 0) != 0 || model.pending_of(target, 1) != 0)
+      fail($sformatf("function %0d: %0d and %0d headers left after its enable was cleared", target,
+                     model.pending_of(target, 0), model.pending_of(target, 1)));
+    enable_write(pf, enable_value[pf] | 3'(1 << bit_index));
+    axi_sync();
+  endtask
+
+  task automatic test_enable_edge();
+    enable_start();
+    for (int bit_index = 0; bit_index < 3; bit_index++) begin
+      for (int round = 0; round < 4; round++) begin
+        enable_edge_once((bit_index + round) % PFS, bit_index, 1'b0, round[0], round - 1);
+        enable_edge_once((bit_index + round) % PFS, bit_index, 1'b1, !round[0], 1 - round);
+      end
+      enable_no_flush(bit_index + 1, bit_index);
+    end
+    drain();
+    check_counters();
+  endtask
+
+  // the requests of the restore run, none of which goes to function 0 or a VF of PF 1 while their enables are clear
+  function automatic void enable_restore_traffic();
+    int vf;
+    vf = enable_vfs[1][random_below(enable_vfs[1].size())];
+    case (random_below(5))
+      0: send_raw(enable_header(ROUTE_PF_BAR, 0, 0, random_below(2)));
+      1: send_raw(enable_header(ROUTE_VF_ID, 1, vf, random_below(2)));
+      2: send_raw(enable_header(ROUTE_VF_BAR, 1, vf, random_below(2)));
+      3: send_raw(enable_header(ROUTE_PF_BAR, 2, 2, random_below(2)));
+      default: send_raw(enable_header(ROUTE_VF_BAR, 2, enable_vfs[2][0], random_below(2)));
+    endcase
+  endfunction
+
+  // Firmware's restore after ctl_rst_n alone, with FUNC_ENABLE first or last, under traffic.
+  task automatic enable_restore(bit enables_first, logic [2:0] values [PFS]);
+    int bars [4];
+    int count;
+    bars = '{0, 1, 3, 4};
+    if (enables_first) begin
+      for (int p = 0; p < PFS; p++)
+        enable_write(p, values[p]);
+    end
+    axi_write(ADDR_BUS_BASE, 32'h40);
+    for (int p = 0; p < PFS; p++) begin
+      axi_write(vf_offset_addr(p), 32'(standard_vf_offset(p)));
+      foreach (bars[i]) begin
+        axi_write(bar_addr(p, bars[i], 0), standard_base(p, bars[i])[31:0]);
+        axi_write(bar_addr(p, bars[i], 1), standard_base(p, bars[i])[63:32]);
+      end
+    end
+    for (int p = 0; p < PFS; p++) begin
+      axi_write(vf_count_addr(p), 32'(standard_vf_count(p)));
+      foreach (bars[i])
+        axi_write(bar_addr(p, bars[i], 2), 32'(standard_size(bars[i])));
+    end
+    if (!enables_first) begin
+      for (int p = 0; p < PFS; p++)
+        enable_write(p, values[p]);
+    end
+
+    count = 0;
+    while (axi_queue.size() != 0 || write_active != null) begin
+      if (inject.size() < 2)
+        enable_restore_traffic();
+      tick();
+      count++;
+      if (count > 2000) begin
+        fail("restore writes did not complete");
+        return;
+      end
+    end
+    enable_bars_on = 1'b1;
+    for (int i = 0; i < 40; i++) begin
+      enable_restore_traffic();
+      tick();
+    end
+  endtask
+
+  task automatic test_enable_resets();
+    logic [2:0] values [PFS];
+    int restored;
+    enable_start();
+    values = '{3'b110, 3'b101, 3'b011, 3'b111};
+    enable_set(values);
+    enable_send_kinds();
+
+    // core reset alone under traffic keeps the enables and the BARs
+    gen_funcs = enable_funcs;
+    gen_rate = 100;
+    gen_ur_percent = 5;
+    gen_on = 1'b1;
+    ready_mode[0] = 2;
+    ready_mode[1] = 2;
+    tick(150);
+    core_reset(6);
+    gen_off();
+    for (int p = 0; p < PFS; p++) begin
+      axi_expect(func_enable_addr(p), 32'(values[p]));
+      axi_expect(bar_addr(p, 0, 2), 32'd20);
+      axi_expect(bar_addr(p, 3, 2), 32'd12);
+    end
+    axi_sync();
+    tick(30);
+    wait_credits();
+    go_all(enable_funcs);
+    enable_send_kinds();
+    drain();
+    check_counters();
+
+    // ctl reset alone under traffic returns FUNC_ENABLE to 0x7 and every BAR_SIZE to 0; accesses queued during
+    // the reset are presented in its first cycle after
+    gen_funcs = enable_funcs;
+    gen_on = 1'b1;
+    ready_mode[0] = 2;
+    ready_mode[1] = 2;
+    tick(150);
+    ctl_reset_start(3);
+    axi_expect(func_enable_addr(2), 32'h7);
+    axi_write(func_enable_addr(3), 32'h0000_0005);
+    axi_expect(func_enable_addr(3), 32'h5);
+    axi_write(func_enable_addr(3), 32'hFFFF_FFFF);
+    axi_sync();
+    tick(100);
+    gen_off();
+    foreach (enable_value[p])
+      enable_value[p] = ENABLE_RESET;
+    enable_bars_on = 1'b0;
+    enable_settle();
+    for (int p = 0; p < PFS; p++) begin
+      axi_expect(func_enable_addr(p), 32'h7);
+      for (int b = 0; b < BARS_PER_PF; b++)
+        axi_expect(bar_addr(p, b, 2), 32'h0);
+      axi_expect(vf_count_addr(p), 32'h0);
+    end
+    axi_sync();
+    enable_send_kinds();
+    drain();
+    check_counters();
+
+    // restore in the specified order under traffic, during which PF 0 never decodes its BARs and no VF of PF 1 exists
+    values = '{3'b110, 3'b101, 3'b111, 3'b111};
+    enable_seen.delete();
+    record_on = 1'b1;
+    enable_restore(1'b1, values);
+    drain();
+    record_on = 1'b0;
+    if (seen_count(0) != 0)
+      fail($sformatf("PF 0 with MSE clear received %0d requests during the restore", seen_count(0)));
+    for (int i = 0; i < enable_vfs[1].size(); i++) begin
+      if (seen_count(enable_vfs[1][i]) != 0)
+        fail($sformatf("VF %0d of PF 1 with VF Enable clear received requests during the restore", enable_vfs[1][i]));
+    end
+    if (seen_count(2) == 0)
+      fail("no request reached PF 2 after the restore");
+    enable_expect_registers();
+    enable_send_kinds();
+    drain();
+
+    // BAR_SIZE restored first lets PF 0 decode until FUNC_ENABLE is written
+    ctl_reset(2);
+    foreach (enable_value[p])
+      enable_value[p] = ENABLE_RESET;
+    enable_bars_on = 1'b0;
+    tick(20);
+    enable_seen.delete();
+    record_on = 1'b1;
+    enable_restore(1'b0, values);
+    drain();
+    record_on = 1'b0;
+    if (seen_count(0) == 0)
+      fail("PF 0 decoded nothing between its BAR_SIZE and FUNC_ENABLE writes");
+    restored = 0;
+    for (int i = 0; i < enable_vfs[1].size(); i++)
+      restored += seen_count(enable_vfs[1][i]);
+    if (restored == 0)
+      fail("no VF of PF 1 was reached between its VF_COUNT and FUNC_ENABLE writes");
+    enable_expect_registers();
+    enable_send_kinds();
+    drain();
+    check_counters();
+  endtask
+
+  task automatic test_enable_regs();
+    logic [2:0] expected [PFS];
+    logic [31:0] data;
+    logic [3:0] strobes;
+    reset_both();
+    wait_credits();
+
+    // INFO and the reset values, with random handshake delays
+    axi_random = 1'b1;
+    axi_expect(ADDR_INFO, {4'h0, 4'd1, 4'(PFS), 4'(TILES), 16'(FUNCS)});
+    if (model.regs.info() != {4'h0, 4'd1, 4'(PFS), 4'(TILES), 16'(FUNCS)})
+      fail($sformatf("bench: model INFO %h", model.regs.info()));
+    for (int p = 0; p < PFS; p++) begin
+      expected[p] = ENABLE_RESET;
+      axi_expect(func_enable_addr(p), 32'h7);
+    end
+    axi_sync();
+
+    // every strobe pattern in every PF, answered OKAY, with only strobe 0 writing and bits 31:3 dropped
+    for (int p = 0; p < PFS; p++) begin
+      for (int pattern = 0; pattern < 16; pattern++) begin
+        strobes = 4'(pattern);
+        data = random32() | 32'hFFFF_FFF8 & random32();
+        axi_write(func_enable_addr(p), data, strobes, RESP_OKAY);
+        if (strobes[0])
+          expected[p] = data[2:0];
+        axi_expect(func_enable_addr(p), 32'(expected[p]));
+      end
+      axi_sync();
+      axi_random = 1'b0;
+      for (int q = 0; q < PFS; q++)
+        axi_expect(func_enable_addr(q), 32'(expected[q]));
+    end
+    axi_sync();
+
+    // address bits 1:0, each channel first, a read beside a write, the neighbours of the register
+    for (int p = 0; p < PFS; p++) begin
+      axi_write(func_enable_addr(p) + 12'(1 + p % 3), 32'(p + 1), 4'b0001);
+      expected[p] = 3'(p + 1);
+      axi_expect(func_enable_addr(p) + 12'(3 - p % 3), 32'(expected[p]));
+    end
+    for (int stagger = -2; stagger <= 2; stagger++) begin
+      axi_write(func_enable_addr(stagger + 2 < PFS ? stagger + 2 : 0), 32'(stagger + 5), 4'b0001);
+      axi_queue[axi_queue.size() - 1].stagger = stagger;
+      expected[stagger + 2 < PFS ? stagger + 2 : 0] = 3'(stagger + 5);
+      axi_expect(func_enable_addr(stagger + 2 < PFS ? stagger + 2 : 0), 32'(stagger + 5));
+    end
+    axi_pair(func_enable_addr(1), 32'h0000_0002, func_enable_addr(1), 32'(expected[1]));
+    expected[1] = 3'h2;
+    axi_expect(func_enable_addr(1), 32'h2);
+    for (int p = 0; p < PFS; p++) begin
+      axi_expect(func_enable_addr(p) + 12'h4, 32'h0, RESP_SLVERR);
+      axi_write(func_enable_addr(p) + 12'h4, 32'h0000_0007, 4'hF, RESP_SLVERR);
+      axi_expect(func_enable_addr(p) + 12'h8, 32'h0, RESP_SLVERR);
+      axi_write(func_enable_addr(p) + 12'h14, 32'h0000_0000, 4'hF, RESP_SLVERR);
+      axi_expect(func_enable_addr(p), 32'(expected[p]));
+    end
+    axi_write(ADDR_INFO, 32'h0, 4'hF, RESP_SLVERR);
+    axi_expect(ADDR_INFO, {4'h0, 4'd1, 4'(PFS), 4'(TILES), 16'(FUNCS)});
+    axi_sync();
+
+    // the values read back are the ones that route, and a write without strobe 0 leaves routing alone
+    enable_bars_on = 1'b1;
+    for (int p = 0; p < PFS; p++) begin
+      enable_value[p] = expected[p];
+      enable_vfs[p].delete();
+      enable_vfs[p].push_back(standard_vf_offset(p) + 1);
+      enable_funcs.push_back(p);
+      enable_funcs.push_back(standard_vf_offset(p) + 1);
+    end
+    program_standard();
+    go_all(enable_funcs);
+    enable_send_kinds();
+    enable_settle();
+    for (int p = 0; p < PFS; p++)
+      axi_write(func_enable_addr(p), {29'h0, ~expected[p]}, 4'b1110);
+    axi_sync();
+    enable_send_kinds();
+    drain();
+    enable_expect_registers();
+    check_counters();
+  endtask
+
+  // Each part runs in a process of its own, so that the simulator compiles each apart: in one
+  // process the parts made one function of 290,000 lines of C++, which took 17 minutes to compile on one core.
+  // The sign-off bench takes twelve runs, so there the register file's run of release 1.1 and the
+  // five enable runs go in turn in one, each from its own reset.
+  localparam int ENABLE_PARTS = 6;
+  int enable_part = -1;
+
+  function automatic void enable_part_done();
+    enable_part = test_name == "ur_axi_enable" ? enable_part + 1 : ENABLE_PARTS;
+  endfunction
+
+  initial begin
+    wait (running);
+    if (enable_run(test_name)) begin
+      case (test_name)
+        "enable_bits": enable_part = 1;
+        "enable_hits": enable_part = 2;
+        "enable_edge": enable_part = 3;
+        "enable_resets": enable_part = 4;
+        "enable_regs": enable_part = 5;
+        default: enable_part = 0;
+      endcase
+      wait (enable_part == ENABLE_PARTS);
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (enable_part == 0);
+    test_ur_axi();
+    enable_part_done();
+  end
+
+  initial begin
+    wait (enable_part == 1);
+    test_enable_bits();
+    enable_part_done();
+  end
+
+  initial begin
+    wait (enable_part == 2);
+    test_enable_hits();
+    enable_part_done();
+  end
+
+  initial begin
+    wait (enable_part == 3);
+    test_enable_edge();
+    enable_part_done();
+  end
+
+  initial begin
+    wait (enable_part == 4);
+    test_enable_resets();
+    enable_part_done();
+  end
+
+  initial begin
+    wait (enable_part == 5);
+    test_enable_regs();
+    enable_part_done();
+  end
diff -uN a/tb/rtr_ref_pkg.sv b/tb/rtr_ref_pkg.sv
--- a/tb/rtr_ref_pkg.sv
+++ b/tb/rtr_ref_pkg.sv
@@ -28,6 +28,7 @@
   localparam logic [11:0] ADDR_INIT_CREDITS = 12'h080;
   localparam logic [11:0] ADDR_TILE_CAP = 12'h0C0;
   localparam logic [11:0] ADDR_PF_BASE = 12'h100;
+  localparam int REVISION = 1;
   localparam logic [1:0] RESP_OKAY = 2'd0;
   localparam logic [1:0] RESP_SLVERR = 2'd2;
 
@@ -42,9 +43,16 @@
     REG_BAR_HI,
     REG_BAR_SIZE,
     REG_VF_COUNT,
-    REG_VF_OFFSET
+    REG_VF_OFFSET,
+    REG_FUNC_ENABLE
   } reg_kind_e;
 
+  // FUNC_ENABLE bits
+  localparam int ENABLE_MSE = 0;
+  localparam int ENABLE_VF = 1;
+  localparam int ENABLE_VF_MSE = 2;
+  localparam logic [2:0] ENABLE_RESET = 3'h7;
+
   function automatic logic [11:0] bar_addr(int pf, int bar, int word);
     return ADDR_PF_BASE + 12'(pf * 'h80 + bar * 'h10 + word * 4);
   endfunction
@@ -57,6 +65,10 @@
     return ADDR_PF_BASE + 12'(pf * 'h80 + 'h64);
   endfunction
 
+  function automatic logic [11:0] func_enable_addr(int pf);
+    return ADDR_PF_BASE + 12'(pf * 'h80 + 'h68);
+  endfunction
+
   // address bits 1:0 are ignored
   function automatic reg_kind_e decode(logic [11:0] byte_addr, output int index, output int bar);
     logic [11:0] addr;
@@ -85,6 +97,8 @@
         return REG_VF_COUNT;
       if (offset == 'h64)
         return REG_VF_OFFSET;
+      if (offset == 'h68)
+        return REG_FUNC_ENABLE;
       if (offset < 'h60) begin
         bar = offset / 'h10;
         case (offset % 'h10)
@@ -109,6 +123,7 @@
     logic [31:0] bar_size [PFS][BARS_PER_PF];
     logic [31:0] vf_count [PFS];
     logic [31:0] vf_offset [PFS];
+    logic [31:0] func_enable [PFS];
     logic [31:0] counter [6];
 
     function new();
@@ -130,6 +145,7 @@
       foreach (vf_count[p]) begin
         vf_count[p] = '0;
         vf_offset[p] = '0;
+        func_enable[p] = 32'(ENABLE_RESET);
       end
     endfunction
 
@@ -142,10 +158,11 @@
       bar_size = other.bar_size;
       vf_count = other.vf_count;
       vf_offset = other.vf_offset;
+      func_enable = other.func_enable;
     endfunction
 
     function logic [31:0] info();
-      return 32'(PFS << 20 | TILES << 16 | FUNCS);
+      return 32'(REVISION << 24 | PFS << 20 | TILES << 16 | FUNCS);
     endfunction
 
     function logic [63:0] base(int pf, int bar);
@@ -156,6 +173,24 @@
       return int'(bar_size[pf][bar][5:0]);
     endfunction
 
+    function bit enabled(int pf, int bit_index);
+      return func_enable[pf][bit_index];
+    endfunction
+
+    // a PF BAR needs MSE, a VF BAR both VF Enable and VF MSE
+    function bit bar_enabled(int pf, int bar);
+      if (size_log2(pf, bar) == 0)
+        return 1'b0;
+      if (bar < 3)
+        return enabled(pf, ENABLE_MSE);
+      return enabled(pf, ENABLE_VF) && enabled(pf, ENABLE_VF_MSE);
+    endfunction
+
+    // the VF count that classification uses, 0 while VF Enable is clear
+    function int vf_count_enabled(int pf);
+      return enabled(pf, ENABLE_VF) ? int'(vf_count[pf]) : 0;
+    endfunction
+
     function logic [1:0] read(logic [11:0] addr, output logic [31:0] data);
       int index;
       int bar;
@@ -171,6 +206,7 @@
         REG_BAR_SIZE: data = bar_size[index][bar];
         REG_VF_COUNT: data = vf_count[index];
         REG_VF_OFFSET: data = vf_offset[index];
+        REG_FUNC_ENABLE: data = func_enable[index];
         default: return RESP_SLVERR;
       endcase
       return RESP_OKAY;
@@ -220,6 +256,10 @@
           old_value = vf_offset[index];
           field_mask = 32'h0000_07FF;
         end
+        REG_FUNC_ENABLE: begin
+          old_value = func_enable[index];
+          field_mask = 32'h0000_0007;
+        end
         default: return RESP_SLVERR;
       endcase
       new_value = ((old_value & ~byte_mask) | (data & byte_mask)) & field_mask;
@@ -236,6 +276,7 @@
         REG_BAR_SIZE: bar_size[index][bar] = new_value;
         REG_VF_COUNT: vf_count[index] = new_value;
         REG_VF_OFFSET: vf_offset[index] = new_value;
+        REG_FUNC_ENABLE: func_enable[index] = new_value;
         default: ;
       endcase
       return RESP_OKAY;
@@ -290,7 +331,7 @@
     if (func < PFS)
       return 1'b1;
     for (int p = 0; p < PFS; p++) begin
-      if (func >= int'(regs.vf_offset[p]) && func < int'(regs.vf_offset[p]) + int'(regs.vf_count[p]))
+      if (func >= int'(regs.vf_offset[p]) && func < int'(regs.vf_offset[p]) + regs.vf_count_enabled(p))
         return 1'b1;
     end
     return 1'b0;
@@ -304,7 +345,7 @@
     logic [63:0] index;
     size = regs.size_log2(pf, bar);
     base = regs.base(pf, bar);
-    if (size == 0)
+    if (!regs.bar_enabled(pf, bar))
       return -1;
     if (bar < 3) begin
       if (((address ^ base) >> size) == 64'h0)
@@ -315,7 +356,7 @@
       return -1;
     offset = address - base;
     index = offset >> size;
-    if (index >= 64'(regs.vf_count[pf]))
+    if (index >= 64'(regs.vf_count_enabled(pf)))
       return -1;
     if (int'(regs.vf_offset[pf]) + int'(index) >= FUNCS)
       return -1;
diff -uN a/tb/rtr_tb.sv b/tb/rtr_tb.sv
--- a/tb/rtr_tb.sv
+++ b/tb/rtr_tb.sv
@@ -1438,6 +1438,8 @@
     tick(GO_DELAY);
   endtask
 
+  `include "rtr_enable_tests.svh"
+
   // runs
 
   task automatic test_workload();
@@ -2289,7 +2291,7 @@
     axi_write(ADDR_INIT_CREDITS, 32'hFFFF_FFFF, 4'b1010);
     axi_write(ADDR_BUS_BASE, 32'hFFFF_FF5A, 4'b1110);
     axi_write(ADDR_BUS_BASE, 32'hFFFF_FF5A, 4'b0001);
-    unmapped = '{12'h008, 12'h03C, 12'h058, 12'h084, 12'h0BC, 12'h0E0, 12'h10C, 12'h15C, 12'h168, 12'h17C,
+    unmapped = '{12'h008, 12'h03C, 12'h058, 12'h084, 12'h0BC, 12'h0E0, 12'h10C, 12'h15C, 12'h16C, 12'h17C,
                  12'h300, 12'h7FC, 12'hFFC};
     foreach (unmapped[i]) begin
       axi_expect(unmapped[i], 32'h0, RESP_SLVERR);
@@ -2598,7 +2600,8 @@
     $display("test %s", test_name);
     @(posedge core_clk);
     running = 1'b1;
-    if (!(test_name inside {"workload", "latency", "backlog", "np_hold", "one_tile", "resets", "caps",
+    if (!enable_run(test_name) &&
+        !(test_name inside {"workload", "latency", "backlog", "np_hold", "one_tile", "resets", "caps",
                             "bank_fill", "slot_reuse", "ordering", "ur_axi", "stop_go"})) begin
       fail($sformatf("unknown test %s", test_name));
       finish_bench();
