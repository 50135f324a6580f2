package rtr_ref_pkg;

  import rtr_pkg::*;

  // timing and limits at the ports
  localparam int IDLE_LATENCY = 10;
  localparam int UR_LATENCY = 5;
  localparam int GO_DELAY = 4;
  localparam int PICK_LATENCY = 5;
  localparam int STOP_RESERVE = 8;
  localparam int RESET_LAG = 2;
  localparam int TAG_W = 24;
  localparam int DEST_UR = FUNCS;

  // headers past a tile's output, which the credit bound does not count (merge buffer, output and NP hold registers)
  localparam int TILE_POST_SLACK = MERGE_DEPTH + 2;
  localparam int UR_POST_SLACK = 2;

  // register map
  localparam logic [11:0] ADDR_INFO = 12'h000;
  localparam logic [11:0] ADDR_BUS_BASE = 12'h004;
  localparam logic [11:0] ADDR_RX_P = 12'h040;
  localparam logic [11:0] ADDR_RX_NP = 12'h044;
  localparam logic [11:0] ADDR_TX_P = 12'h048;
  localparam logic [11:0] ADDR_TX_NP = 12'h04C;
  localparam logic [11:0] ADDR_UR_P = 12'h050;
  localparam logic [11:0] ADDR_UR_NP = 12'h054;
  localparam logic [11:0] ADDR_INIT_CREDITS = 12'h080;
  localparam logic [11:0] ADDR_TILE_CAP = 12'h0C0;
  localparam logic [11:0] ADDR_PF_BASE = 12'h100;
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  typedef enum int {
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
  } reg_kind_e;

  function automatic logic [11:0] bar_addr(int pf, int bar, int word);
    return ADDR_PF_BASE + 12'(pf * 'h80 + bar * 'h10 + word * 4);
  endfunction

  function automatic logic [11:0] vf_count_addr(int pf);
    return ADDR_PF_BASE + 12'(pf * 'h80 + 'h60);
  endfunction

  function automatic logic [11:0] vf_offset_addr(int pf);
    return ADDR_PF_BASE + 12'(pf * 'h80 + 'h64);
  endfunction

  // address bits 1:0 are ignored
  function automatic reg_kind_e decode(logic [11:0] byte_addr, output int index, output int bar);
    logic [11:0] addr;
    int offset;
    addr = {byte_addr[11:2], 2'b00};
    index = 0;
    bar = 0;
    if (addr == ADDR_INFO)
      return REG_INFO;
    if (addr == ADDR_BUS_BASE)
      return REG_BUS_BASE;
    if (addr >= ADDR_RX_P && addr <= ADDR_UR_NP) begin
      index = int'(addr - ADDR_RX_P) / 4;
      return REG_COUNTER;
    end
    if (addr == ADDR_INIT_CREDITS)
      return REG_INIT_CREDITS;
    if (addr >= ADDR_TILE_CAP && addr < ADDR_TILE_CAP + 4 * TILES) begin
      index = int'(addr - ADDR_TILE_CAP) / 4;
      return REG_TILE_CAP;
    end
    if (addr >= ADDR_PF_BASE && addr < ADDR_PF_BASE + 'h80 * PFS) begin
      index = int'(addr - ADDR_PF_BASE) / 'h80;
      offset = int'(addr - ADDR_PF_BASE) % 'h80;
      if (offset == 'h60)
        return REG_VF_COUNT;
      if (offset == 'h64)
        return REG_VF_OFFSET;
      if (offset < 'h60) begin
        bar = offset / 'h10;
        case (offset % 'h10)
          0: return REG_BAR_LO;
          4: return REG_BAR_HI;
          8: return REG_BAR_SIZE;
          default: return REG_NONE;
        endcase
      end
    end
    return REG_NONE;
  endfunction

  // register file as software sees it
  class rtr_ref_regs;

    logic [31:0] bus_base;
    logic [31:0] init_credits;
    logic [31:0] tile_cap [TILES];
    logic [31:0] bar_lo [PFS][BARS_PER_PF];
    logic [31:0] bar_hi [PFS][BARS_PER_PF];
    logic [31:0] bar_size [PFS][BARS_PER_PF];
    logic [31:0] vf_count [PFS];
    logic [31:0] vf_offset [PFS];
    logic [31:0] counter [6];

    function new();
      reset();
      foreach (counter[i])
        counter[i] = '0;
    endfunction

    function void reset();
      bus_base = '0;
      init_credits = 32'h0080_0080;
      foreach (tile_cap[t])
        tile_cap[t] = 32'h0080_0080;
      foreach (bar_lo[p, b]) begin
        bar_lo[p][b] = '0;
        bar_hi[p][b] = '0;
        bar_size[p][b] = '0;
      end
      foreach (vf_count[p]) begin
        vf_count[p] = '0;
        vf_offset[p] = '0;
      end
    endfunction

    function void copy_from(rtr_ref_regs other);
      bus_base = other.bus_base;
      init_credits = other.init_credits;
      tile_cap = other.tile_cap;
      bar_lo = other.bar_lo;
      bar_hi = other.bar_hi;
      bar_size = other.bar_size;
      vf_count = other.vf_count;
      vf_offset = other.vf_offset;
    endfunction

    function logic [31:0] info();
      return 32'(PFS << 20 | TILES << 16 | FUNCS);
    endfunction

    function logic [63:0] base(int pf, int bar);
      return {bar_hi[pf][bar], bar_lo[pf][bar]};
    endfunction

    function int size_log2(int pf, int bar);
      return int'(bar_size[pf][bar][5:0]);
    endfunction

    function logic [1:0] read(logic [11:0] addr, output logic [31:0] data);
      int index;
      int bar;
      data = '0;
      case (decode(addr, index, bar))
        REG_INFO: data = info();
        REG_BUS_BASE: data = bus_base;
        REG_COUNTER: data = counter[index];
        REG_INIT_CREDITS: data = init_credits;
        REG_TILE_CAP: data = tile_cap[index];
        REG_BAR_LO: data = bar_lo[index][bar];
        REG_BAR_HI: data = bar_hi[index][bar];
        REG_BAR_SIZE: data = bar_size[index][bar];
        REG_VF_COUNT: data = vf_count[index];
        REG_VF_OFFSET: data = vf_offset[index];
        default: return RESP_SLVERR;
      endcase
      return RESP_OKAY;
    endfunction

    // returns the response and changes the register as the slave must
    function logic [1:0] write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
      int index;
      int bar;
      logic [31:0] byte_mask;
      logic [31:0] old_value;
      logic [31:0] field_mask;
      logic [31:0] new_value;
      reg_kind_e kind;
      byte_mask = {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
      kind = decode(addr, index, bar);
      case (kind)
        REG_BUS_BASE: begin
          old_value = bus_base;
          field_mask = 32'h0000_00FF;
        end
        REG_INIT_CREDITS: begin
          old_value = init_credits;
          field_mask = 32'h01FF_01FF;
        end
        REG_TILE_CAP: begin
          old_value = tile_cap[index];
          field_mask = 32'h01FF_01FF;
        end
        REG_BAR_LO: begin
          old_value = bar_lo[index][bar];
          field_mask = 32'hFFFF_FFFF;
        end
        REG_BAR_HI: begin
          old_value = bar_hi[index][bar];
          field_mask = 32'hFFFF_FFFF;
        end
        REG_BAR_SIZE: begin
          old_value = bar_size[index][bar];
          field_mask = 32'h0000_003F;
        end
        REG_VF_COUNT: begin
          old_value = vf_count[index];
          field_mask = 32'h0000_07FF;
        end
        REG_VF_OFFSET: begin
          old_value = vf_offset[index];
          field_mask = 32'h0000_07FF;
        end
        default: return RESP_SLVERR;
      endcase
      new_value = ((old_value & ~byte_mask) | (data & byte_mask)) & field_mask;
      case (kind)
        REG_BUS_BASE: bus_base = new_value;
        REG_INIT_CREDITS: init_credits = new_value;
        REG_TILE_CAP: begin
          if (int'(new_value[8:0]) + int'(new_value[24:16]) > TILE_SLOT_CAP)
            return RESP_SLVERR;
          tile_cap[index] = new_value;
        end
        REG_BAR_LO: bar_lo[index][bar] = new_value;
        REG_BAR_HI: bar_hi[index][bar] = new_value;
        REG_BAR_SIZE: bar_size[index][bar] = new_value;
        REG_VF_COUNT: vf_count[index] = new_value;
        REG_VF_OFFSET: vf_offset[index] = new_value;
        default: ;
      endcase
      return RESP_OKAY;
    endfunction

  endclass

  // header fields
  function automatic logic [2:0] hdr_fmt(logic [127:0] header);
    return header[31:29];
  endfunction

  function automatic logic [4:0] hdr_type(logic [127:0] header);
    return header[28:24];
  endfunction

  function automatic bit hdr_is_np(logic [127:0] header);
    logic [4:0] kind;
    kind = header[28:24];
    if (kind == 5'b00000 && header[30])
      return 1'b0;
    if (kind[4:3] == 2'b10)
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic [15:0] hdr_rid(logic [127:0] header);
    return header[63:48];
  endfunction

  function automatic bit hdr_ido(logic [127:0] header);
    return header[18];
  endfunction

  function automatic bit hdr_ro(logic [127:0] header);
    return header[13];
  endfunction

  function automatic logic [63:0] hdr_address(logic [127:0] header);
    if (header[29])
      return {header[95:64], header[127:98], 2'b00};
    return {32'h0, header[95:66], 2'b00};
  endfunction

  typedef struct {
    bit np;
    bit ur;
    int func;
  } route_t;

  function automatic bit func_exists(rtr_ref_regs regs, int func);
    if (func < PFS)
      return 1'b1;
    for (int p = 0; p < PFS; p++) begin
      if (func >= int'(regs.vf_offset[p]) && func < int'(regs.vf_offset[p]) + int'(regs.vf_count[p]))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // the function that a BAR hit gives, or -1
  function automatic int bar_hit(rtr_ref_regs regs, int pf, int bar, logic [63:0] address);
    int size;
    logic [63:0] base;
    logic [63:0] offset;
    logic [63:0] index;
    size = regs.size_log2(pf, bar);
    base = regs.base(pf, bar);
    if (size == 0)
      return -1;
    if (bar < 3) begin
      if (((address ^ base) >> size) == 64'h0)
        return pf;
      return -1;
    end
    if (address < base)
      return -1;
    offset = address - base;
    index = offset >> size;
    if (index >= 64'(regs.vf_count[pf]))
      return -1;
    if (int'(regs.vf_offset[pf]) + int'(index) >= FUNCS)
      return -1;
    return int'(regs.vf_offset[pf]) + int'(index);
  endfunction

  function automatic route_t classify(rtr_ref_regs regs, logic [127:0] header);
    route_t route;
    logic [4:0] kind;
    logic [63:0] address;
    int bus_offset;
    int func;
    route.np = hdr_is_np(header);
    route.ur = 1'b1;
    route.func = 0;
    kind = hdr_type(header);
    case (kind)
      5'b00000, 5'b00001, 5'b01100, 5'b01101, 5'b01110, 5'b10001: begin
        address = hdr_address(header);
        for (int p = 0; p < PFS; p++) begin
          for (int b = 0; b < BARS_PER_PF; b++) begin
            func = bar_hit(regs, p, b, address);
            if (route.ur && func >= 0) begin
              route.ur = 1'b0;
              route.func = func;
            end
          end
        end
      end
      5'b00100, 5'b10010: begin
        bus_offset = int'(8'(header[95:88] - regs.bus_base[7:0]));
        func = bus_offset * 256 + int'(header[87:80]);
        if (bus_offset < FUNCS / 256 && func_exists(regs, func)) begin
          route.ur = 1'b0;
          route.func = func;
        end
      end
      5'b10011, 5'b10100: begin
        route.ur = 1'b0;
        route.func = 0;
      end
      default: ;
    endcase
    return route;
  endfunction

  // random numbers, the same in every simulator
  class rtr_ref_random;

    logic [63:0] state;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    endfunction

    function logic [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32] ^ state[31:0];
    endfunction

    function int below(int limit);
      return int'(next() % 32'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

  endclass

  // request headers of the transaction layer
  typedef enum int {
    KIND_MWR,
    KIND_MSG_ADDR,
    KIND_MSG_ID,
    KIND_BROADCAST,
    KIND_LOCAL,
    KIND_MRD,
    KIND_MRD_LOCKED,
    KIND_ATOMIC,
    KIND_CFG0,
    KIND_IO,
    KIND_CFG1,
    KIND_MSG_RC,
    KIND_MSG_GATHER,
    KIND_CPL
  } kind_e;

  class rtr_ref_headers;

    rtr_ref_random random;
    rtr_ref_regs regs;
    string error;

    function new(rtr_ref_random random, rtr_ref_regs regs);
      this.random = random;
      this.regs = regs;
      error = "";
    endfunction

    function logic [63:0] random64();
      return {random.next(), random.next()};
    endfunction

    function logic [63:0] size_mask(int size);
      if (size >= 64)
        return '1;
      return (64'h1 << size) - 64'h1;
    endfunction

    function logic [127:0] make(kind_e kind, logic [63:0] address, logic [15:0] target, logic [15:0] rid,
                                bit ido, bit ro);
      logic [127:0] header;
      logic [4:0] kind_type;
      bit four_dw;
      bit data;
      header = {random64(), random64()};
      four_dw = address[63:32] != 32'h0;
      data = random.next() % 2 == 1;
      case (kind)
        KIND_MWR: begin
          kind_type = 5'b00000;
          data = 1'b1;
        end
        KIND_MSG_ADDR: begin
          kind_type = 5'b10001;
          four_dw = 1'b1;
        end
        KIND_MSG_ID: begin
          kind_type = 5'b10010;
          four_dw = 1'b1;
        end
        KIND_BROADCAST: begin
          kind_type = 5'b10011;
          four_dw = 1'b1;
        end
        KIND_LOCAL: begin
          kind_type = 5'b10100;
          four_dw = 1'b1;
        end
        KIND_MRD: begin
          kind_type = 5'b00000;
          data = 1'b0;
        end
        KIND_MRD_LOCKED: begin
          kind_type = 5'b00001;
          data = 1'b0;
        end
        KIND_ATOMIC: begin
          kind_type = 5'b01100 + 5'(random.below(3));
          data = 1'b1;
        end
        KIND_CFG0: begin
          kind_type = 5'b00100;
          four_dw = 1'b0;
        end
        KIND_IO: begin
          kind_type = 5'b00010;
          four_dw = 1'b0;
        end
        KIND_CFG1: begin
          kind_type = 5'b00101;
          four_dw = 1'b0;
        end
        KIND_MSG_RC: begin
          kind_type = 5'b10000;
          four_dw = 1'b1;
        end
        KIND_MSG_GATHER: begin
          kind_type = 5'b10101;
          four_dw = 1'b1;
        end
        default: begin
          kind_type = 5'b01010;
          four_dw = 1'b0;
        end
      endcase
      header[31:29] = {1'b0, data, four_dw};
      header[28:24] = kind_type;
      header[18] = ido;
      header[13] = ro;
      header[63:48] = rid;
      case (kind)
        KIND_MWR, KIND_MSG_ADDR, KIND_MRD, KIND_MRD_LOCKED, KIND_ATOMIC: begin
          if (four_dw) begin
            header[95:64] = address[63:32];
            header[127:98] = address[31:2];
          end else begin
            header[95:66] = address[31:2];
          end
        end
        KIND_MSG_ID, KIND_CFG0, KIND_CFG1:
          header[95:80] = target;
        default: ;
      endcase
      return header;
    endfunction

    function logic [15:0] target_id(int func);
      logic [7:0] bus;
      bus = regs.bus_base[7:0] + 8'(func / 256);
      return {bus, 8'(func % 256)};
    endfunction

    // an address that the registers route to the function, when there is one
    function bit address_for(int func, output logic [63:0] address);
      int candidates [$];
      int pf;
      int bar;
      int size;
      logic [63:0] base;
      logic [63:0] low;
      address = '0;
      for (int p = 0; p < PFS; p++) begin
        for (int b = 0; b < BARS_PER_PF; b++) begin
          if (regs.size_log2(p, b) == 0)
            continue;
          if (b < 3 && func == p)
            candidates.push_back(p * BARS_PER_PF + b);
          if (b >= 3 && func >= int'(regs.vf_offset[p]) && func < int'(regs.vf_offset[p] + regs.vf_count[p]))
            candidates.push_back(p * BARS_PER_PF + b);
        end
      end
      while (candidates.size() != 0) begin
        int pick;
        pick = random.below(candidates.size());
        pf = candidates[pick] / BARS_PER_PF;
        bar = candidates[pick] % BARS_PER_PF;
        candidates.delete(pick);
        size = regs.size_log2(pf, bar);
        base = regs.base(pf, bar);
        low = random64() & size_mask(size) & ~64'h3;
        if (bar < 3)
          address = (base & ~size_mask(size)) | low;
        else
          address = base + (64'(func - int'(regs.vf_offset[pf])) << size) + low;
        if (bar_hit(regs, pf, bar, address) == func)
          return 1'b1;
      end
      return 1'b0;
    endfunction

    // a header of the class for the function, with error set when the registers give it no route
    function logic [127:0] routed(int func, bit np, logic [15:0] rid, bit ido, bit ro);
      logic [63:0] address;
      bit by_address;
      kind_e kind;
      route_t route;
      logic [127:0] header;
      by_address = address_for(func, address) && random.chance(75);
      if (np) begin
        if (by_address) begin
          case (random.below(4))
            0: kind = KIND_MRD_LOCKED;
            1: kind = KIND_ATOMIC;
            default: kind = KIND_MRD;
          endcase
        end else begin
          kind = KIND_CFG0;
        end
      end else if (func == 0 && random.chance(10)) begin
        kind = random.chance(50) ? KIND_BROADCAST : KIND_LOCAL;
      end else if (by_address) begin
        kind = random.chance(80) ? KIND_MWR : KIND_MSG_ADDR;
      end else begin
        kind = KIND_MSG_ID;
      end
      header = make(kind, address, target_id(func), rid, ido, ro);
      route = classify(regs, header);
      error = "";
      if (route.np != np || route.ur || route.func != func)
        error = $sformatf("bench: no route to function %0d class %0d (kind %s gives ur %0d function %0d)",
                          func, np, kind.name(), route.ur, route.func);
      return header;
    endfunction

    // an Unsupported Request of the class
    function logic [127:0] unsupported(bit np, logic [15:0] rid);
      logic [127:0] header;
      logic [63:0] address;
      kind_e kind;
      route_t route;
      error = "";
      for (int attempt = 0; attempt < 16; attempt++) begin
        address = {16'h7E00 | 16'(random.next()), random.next()} & ~64'h3;
        if (np) begin
          case (random.below(5))
            0: kind = KIND_IO;
            1: kind = KIND_CFG1;
            2: kind = KIND_CPL;
            3: kind = KIND_MRD;
            default: kind = KIND_CFG0;
          endcase
        end else begin
          case (random.below(4))
            0: kind = KIND_MSG_RC;
            1: kind = KIND_MSG_GATHER;
            2: kind = KIND_MSG_ID;
            default: kind = KIND_MWR;
          endcase
        end
        header = make(kind, address, {regs.bus_base[7:0] - 8'd1 - 8'(random.below(4)), 8'(random.next())},
                      rid, random.chance(50), random.chance(50));
        route = classify(regs, header);
        if (route.ur && route.np == np)
          return header;
      end
      error = "bench: no Unsupported Request found";
      return header;
    endfunction

    // a header that every register setting routes alike
    function logic [127:0] fixed(bit np, logic [15:0] rid);
      kind_e kind;
      if (np)
        kind = random.chance(50) ? KIND_IO : KIND_CFG1;
      else
        kind = random.chance(50) ? KIND_BROADCAST : KIND_MSG_RC;
      return make(kind, '0, '0, rid, 1'b0, 1'b0);
    endfunction

  endclass

  // expected header
  typedef struct {
    logic [127:0] data;
    logic [30:0] side;
    bit np;
    int dest;
    longint seq;
    longint sent_cycle;
    logic [15:0] rid;
    bit ido;
  } entry_t;

  // scoreboard of the block as seen at its ports
  class rtr_ref_model;

    rtr_ref_regs regs;
    int errors;
    longint cycle;

    // core-domain copies, loaded at the end of core reset
    int cap [TILES][2];
    int init [2];

    entry_t entries [int];
    // the array is a power of two long, because Verilator 5.046 loses push_back on queues in arrays of other lengths
    int queue [4 * FUNCS][$];
    longint next_seq;
    int next_tag;

    // credits held by the transaction layer and headers inside the block
    int held [2];
    int in_tile [TILES][2];
    int in_ur [2];

    // stop reserve
    bit stopped [FUNCS][2];
    longint stop_cycle [FUNCS][2];
    int after_stop [FUNCS][2];
    int allowance [FUNCS][2];

    // port counters since core reset
    longint received [2];
    longint delivered [2];
    longint unsupported [2];

    // the last delivery
    entry_t last;
    int last_dest;

    function new();
      regs = new();
      errors = 0;
      cycle = 0;
      next_tag = 1;
      next_seq = 0;
      core_reset();
    endfunction

    function void fail(string message);
      errors++;
      $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    function int tile_of(int dest);
      return dest / FUNCS_PER_TILE;
    endfunction

    function void clear_traffic();
      entries.delete();
      foreach (queue[q])
        queue[q].delete();
      foreach (in_tile[t, c])
        in_tile[t][c] = 0;
      in_ur[0] = 0;
      in_ur[1] = 0;
      for (int c = 0; c < 2; c++) begin
        received[c] = 0;
        delivered[c] = 0;
        unsupported[c] = 0;
      end
      foreach (stopped[f, c]) begin
        stopped[f][c] = 1'b1;
        stop_cycle[f][c] = -1;
        after_stop[f][c] = 0;
        allowance[f][c] = 0;
      end
      update_counters();
    endfunction

    function void load_limits();
      init[0] = int'(regs.init_credits[8:0]);
      init[1] = int'(regs.init_credits[24:16]);
      for (int t = 0; t < TILES; t++) begin
        cap[t][0] = int'(regs.tile_cap[t][8:0]);
        cap[t][1] = int'(regs.tile_cap[t][24:16]);
      end
    endfunction

    function void core_reset();
      held[0] = 0;
      held[1] = 0;
      clear_traffic();
      load_limits();
    endfunction

    function void update_counters();
      regs.counter[0] = 32'(received[0]);
      regs.counter[1] = 32'(received[1]);
      regs.counter[2] = 32'(delivered[0]);
      regs.counter[3] = 32'(delivered[1]);
      regs.counter[4] = 32'(unsupported[0]);
      regs.counter[5] = 32'(unsupported[1]);
    endfunction

    function int credit_limit(int c);
      int limit;
      limit = init[c];
      for (int t = 0; t < TILES; t++) begin
        if (cap[t][c] < limit)
          limit = cap[t][c];
      end
      if (UR_DEPTH < limit)
        limit = UR_DEPTH;
      return limit;
    endfunction

    function int pending();
      return entries.num();
    endfunction

    function int pending_of(int dest, int c);
      return queue[2 * dest + c].size();
    endfunction

    function void credit_returned(int c);
      held[c]++;
    endfunction

    function void check_credit_bound();
      for (int c = 0; c < 2; c++) begin
        if (held[c] > credit_limit(c))
          fail($sformatf("class %0d: %0d credits held, above the limit %0d", c, held[c], credit_limit(c)));
        for (int t = 0; t < TILES; t++) begin
          if (held[c] + in_tile[t][c] > cap[t][c] + TILE_POST_SLACK)
            fail($sformatf("class %0d tile %0d: %0d credits held and %0d headers inside, cap %0d",
                           c, t, held[c], in_tile[t][c], cap[t][c]));
        end
        if (held[c] + in_ur[c] > UR_DEPTH + UR_POST_SLACK)
          fail($sformatf("class %0d: %0d credits held and %0d Unsupported Requests inside", c, held[c], in_ur[c]));
      end
    endfunction

    function bit stop_applies(int func);
      return func >= 0 && func < FUNCS;
    endfunction

    function void flow_event(int func, int c, bit stop, longint event_cycle);
      if (!stop_applies(func))
        return;
      if (stop) begin
        if (!stopped[func][c]) begin
          stopped[func][c] = 1'b1;
          stop_cycle[func][c] = event_cycle;
          after_stop[func][c] = 0;
          allowance[func][c] = STOP_RESERVE;
        end
      end else begin
        stopped[func][c] = 1'b0;
      end
    endfunction

    function void take_credit(int c);
      if (held[c] <= 0)
        fail($sformatf("bench sent a class %0d header without a credit", c));
      held[c]--;
    endfunction

    // a header sent in the given cycle, classified as route
    function int receive(logic [127:0] data, logic [31:0] side, route_t route, longint sent_cycle);
      entry_t entry;
      int tag;
      int c;
      tag = int'(side[TAG_W-1:0]);
      c = int'(route.np);
      if (entries.exists(tag))
        fail($sformatf("bench reused tag %0d", tag));
      entry.data = data;
      entry.side = side[30:0];
      entry.np = route.np;
      entry.dest = route.ur ? DEST_UR : route.func;
      entry.seq = next_seq++;
      entry.sent_cycle = sent_cycle;
      entry.rid = hdr_rid(data);
      entry.ido = hdr_ido(data);
      entries[tag] = entry;
      queue[2 * entry.dest + c].push_back(tag);
      if (entry.dest == DEST_UR)
        in_ur[c]++;
      else
        in_tile[tile_of(entry.dest)][c]++;
      received[c]++;
      if (entry.dest == DEST_UR)
        unsupported[c]++;
      update_counters();
      return tag;
    endfunction

    // a header seen on header out in the given cycle
    function void deliver(bit np, logic [127:0] data, logic [31:0] side, logic [FUNC_W-1:0] func,
                          longint seen_cycle);
      int tag;
      int c;
      int dest;
      int own;
      int position;
      entry_t entry;
      entry_t older;
      c = int'(np);
      tag = int'(side[TAG_W-1:0]);
      dest = side[SIDE_UR_BIT] ? DEST_UR : int'(func);
      if (!entries.exists(tag)) begin
        fail($sformatf("unexpected header: class %0d function %0d side %h data %h", c, func, side, data));
        return;
      end
      entry = entries[tag];
      if (side[SIDE_UR_BIT] && func != '0)
        fail($sformatf("tag %0d: Unsupported Request with function %0d", tag, func));
      if (entry.np != np)
        fail($sformatf("tag %0d: delivered as class %0d, sent as class %0d", tag, c, entry.np));
      if (entry.data !== data)
        fail($sformatf("tag %0d: data %h, expected %h", tag, data, entry.data));
      if (entry.side !== side[30:0])
        fail($sformatf("tag %0d: sideband %h, expected %h", tag, side[30:0], entry.side));
      if (dest != entry.dest) begin
        fail($sformatf("tag %0d: delivered to %s %0d, expected %s %0d", tag,
                       dest == DEST_UR ? "UR" : "function", dest == DEST_UR ? 0 : dest,
                       entry.dest == DEST_UR ? "UR" : "function", entry.dest == DEST_UR ? 0 : entry.dest));
        dest = entry.dest;
      end

      // arrival order in the queue
      own = 2 * dest + c;
      position = -1;
      for (int i = 0; i < queue[own].size() && position < 0; i++) begin
        if (queue[own][i] == tag)
          position = i;
      end
      if (position > 0)
        fail($sformatf("tag %0d of %s %0d class %0d overtook %0d older headers, the oldest tag %0d", tag,
                       dest == DEST_UR ? "UR" : "function", dest, c, position, queue[own][0]));
      if (position >= 0)
        queue[own].delete(position);

      // a non-posted request never passes an older posted one unless the base ordering rules allow it
      if (entry.np) begin
        for (int i = 0; i < queue[2 * dest].size(); i++) begin
          older = entries[queue[2 * dest][i]];
          if (older.seq < entry.seq) begin
            if (dest == DEST_UR)
              fail($sformatf("UR tag %0d (NP) passed the older UR tag %0d (P)", tag, queue[2 * dest][i]));
            else if (!(entry.ido && entry.rid != older.rid))
              fail($sformatf("function %0d: NP tag %0d (rid %h ido %0d) passed the older P tag %0d (rid %h)",
                             dest, tag, entry.rid, entry.ido, queue[2 * dest][i], older.rid));
          end
        end
      end

      // stop reserve
      if (dest != DEST_UR && stopped[dest][entry.np] && seen_cycle > stop_cycle[dest][entry.np]) begin
        after_stop[dest][entry.np]++;
        if (after_stop[dest][entry.np] > allowance[dest][entry.np])
          fail($sformatf("function %0d class %0d: header %0d after its stop, at most %0d allowed",
                         dest, entry.np, after_stop[dest][entry.np], allowance[dest][entry.np]));
      end

      if (entry.dest == DEST_UR)
        in_ur[c]--;
      else
        in_tile[tile_of(entry.dest)][c]--;
      delivered[c]++;
      update_counters();
      last = entry;
      last_dest = dest;
      entries.delete(tag);
    endfunction

  endclass

  // the tile, cycle by cycle at its ports, as the access schedule gives it
  function automatic logic [RID_HASH_W-1:0] rid_hash(logic [15:0] rid);
    return rid[12:0] ^ {10'b0, rid[15:13]};
  endfunction

  typedef struct {
    bit valid;
    bit np;
    int func;
    logic [127:0] data;
    logic [31:0] side;
  } tile_header_t;

  typedef struct {
    bit valid;
    int func;
    bit np;
    bit stop;
  } tile_event_t;

  typedef struct {
    logic [127:0] data;
    logic [31:0] side;
    bit pass;
    int slot;
  } tile_entry_t;

  typedef struct {
    bit valid;
    int queue;
    bit last;
    int id;
  } tile_stage_t;

  class rtr_ref_tile;

    localparam int QUEUES = 2 * FUNCS_PER_TILE;

    // port outputs of the current cycle
    bit out_valid_p;
    bit out_valid_np;
    int out_func;
    logic [127:0] out_data;
    logic [31:0] out_side;

    // the output register holds its header until the next D2, and is unknown after a reset until then
    bit out_loaded;

    bit reset_copy;
    tile_header_t input_header;
    tile_event_t input_event;
    bit input_credit [2];

    tile_entry_t entries [int];
    int next_id;
    int queue [QUEUES][$];
    bit blocked [QUEUES];
    bit pass_head [FUNCS_PER_TILE];
    logic [RID_HASH_W-1:0] p_hash [FUNCS_PER_TILE];
    bit p_mixed [FUNCS_PER_TILE];
    int last_pick;
    int credit [2];

    bit e1_valid;
    int e1_queue;
    int e1_id;
    bit e1_predecessor;
    bit e1_p_empty;
    tile_stage_t d1;
    tile_stage_t d2;

    bit free [2][BANK_DEPTH];
    int slot_uses [2][BANK_DEPTH];
    int in_use;
    int max_in_use;
    string fault;

    function new();
      next_id = 0;
      foreach (slot_uses[b, i])
        slot_uses[b][i] = 0;
      max_in_use = 0;
      fault = "";
      reset_state();
      reset_copy = 1'b0;
    endfunction

    function void reset_state();
      out_valid_p = 1'b0;
      out_valid_np = 1'b0;
      out_func = 0;
      out_data = '0;
      out_side = '0;
      out_loaded = 1'b0;
      input_header.valid = 1'b0;
      input_event.valid = 1'b0;
      input_credit[0] = 1'b0;
      input_credit[1] = 1'b0;
      entries.delete();
      foreach (queue[q]) begin
        queue[q].delete();
        blocked[q] = 1'b1;
      end
      foreach (pass_head[f]) begin
        pass_head[f] = 1'b0;
        p_hash[f] = '0;
        p_mixed[f] = 1'b0;
      end
      last_pick = -1;
      credit[0] = MERGE_DEPTH;
      credit[1] = MERGE_DEPTH;
      e1_valid = 1'b0;
      d1.valid = 1'b0;
      d2.valid = 1'b0;
      foreach (free[b, i])
        free[b][i] = 1'b1;
      in_use = 0;
    endfunction

    function bit eligible(int q);
      int f;
      int c;
      f = q / 2;
      c = q % 2;
      if (queue[q].size() == 0 || blocked[q])
        return 1'b0;
      if (credit[c] == 0 && !input_credit[c])
        return 1'b0;
      if (c == 1 && queue[2 * f].size() != 0 && !pass_head[f])
        return 1'b0;
      return 1'b1;
    endfunction

    function int choose();
      int first;
      first = -1;
      for (int q = 0; q < QUEUES; q++) begin
        if (eligible(q)) begin
          if (q > last_pick)
            return q;
          if (first < 0)
            first = q;
        end
      end
      return first;
    endfunction

    function int lowest_free(int bank);
      for (int i = 0; i < BANK_DEPTH; i++) begin
        if (free[bank][i])
          return i;
      end
      return -1;
    endfunction

    // one rising edge: the state of the cycle that ends and the port inputs of that cycle give the next cycle
    function void clock(bit reset_n, tile_header_t header, tile_event_t flow, bit credit_p, bit credit_np);
      int pick;
      bit pick_last;
      int e0_queue;
      int e0_func;
      bit e0_predecessor;
      bit e0_p_empty;
      int e0_id;
      int bank;
      int index;
      int head_pass_func [3];
      bit head_pass_value [3];
      tile_stage_t next_d1;
      tile_entry_t entry;

      if (!reset_copy) begin
        reset_state();
        reset_copy = reset_n;
        return;
      end

      // pick
      pick = choose();
      pick_last = pick >= 0 && queue[pick].size() == 1;
      next_d1.valid = pick >= 0;
      next_d1.queue = pick;
      next_d1.last = pick_last;
      next_d1.id = pick >= 0 ? queue[pick][0] : -1;
      for (int k = 0; k < 3; k++)
        head_pass_func[k] = -1;
      if (pick >= 0 && pick % 2 == 1) begin
        head_pass_func[0] = pick / 2;
        head_pass_value[0] = 1'b0;
      end

      // E0
      e0_queue = -1;
      if (input_header.valid) begin
        e0_func = input_header.func;
        e0_queue = 2 * e0_func + int'(input_header.np);
        e0_predecessor = queue[e0_queue].size() != 0 && !(pick == e0_queue && pick_last);
        e0_p_empty = queue[2 * e0_func].size() == 0 || (pick == 2 * e0_func && pick_last);
        bank = (d1.valid && entries[d1.id].slot / BANK_DEPTH == 0) ? 1 : 0;
        index = lowest_free(bank);
        if (index < 0) begin
          fault = $sformatf("no free slot in bank %0d", bank);
          index = 0;
        end
        entry.data = input_header.data;
        entry.side = input_header.side;
        entry.pass = 1'b0;
        entry.slot = bank * BANK_DEPTH + index;
        e0_id = next_id++;
        entries[e0_id] = entry;
      end

      // E1
      if (e1_valid) begin
        int f;
        logic [RID_HASH_W-1:0] hash;
        f = e1_queue / 2;
        hash = rid_hash(hdr_rid(entries[e1_id].data));
        if (e1_queue % 2 == 0) begin
          if (e1_predecessor) begin
            p_mixed[f] = p_mixed[f] | (hash != p_hash[f]);
          end else begin
            p_hash[f] = hash;
            p_mixed[f] = 1'b0;
          end
        end else begin
          entries[e1_id].pass = e1_p_empty || (hdr_ido(entries[e1_id].data) && !p_mixed[f] && hash != p_hash[f]);
          if (!e1_predecessor) begin
            head_pass_func[1] = f;
            head_pass_value[1] = entries[e1_id].pass;
          end
        end
      end

      // D2 and the output register
      out_valid_p = 1'b0;
      out_valid_np = 1'b0;
      if (d2.valid) begin
        entry = entries[d2.id];
        out_valid_p = d2.queue % 2 == 0;
        out_valid_np = d2.queue % 2 == 1;
        out_func = d2.queue / 2;
        out_data = entry.data;
        out_side = entry.side;
        out_loaded = 1'b1;
        free[entry.slot / BANK_DEPTH][entry.slot % BANK_DEPTH] = 1'b1;
        in_use--;
        if (!d2.last && !(d1.valid && d1.queue == d2.queue) && d2.queue % 2 == 1) begin
          head_pass_func[2] = d2.queue / 2;
          head_pass_value[2] = entries[queue[d2.queue][0]].pass;
        end
        entries.delete(d2.id);
      end

      // pass_head, highest priority first
      for (int k = 2; k >= 0; k--) begin
        if (head_pass_func[k] >= 0)
          pass_head[head_pass_func[k]] = head_pass_value[k];
      end

      // queue, credit and round-robin updates
      if (pick >= 0) begin
        void'(queue[pick].pop_front());
        last_pick = pick;
      end
      for (int c = 0; c < 2; c++)
        credit[c] = credit[c] + int'(input_credit[c]) - int'(pick >= 0 && pick % 2 == c);
      if (e0_queue >= 0) begin
        queue[e0_queue].push_back(e0_id);
        free[bank][index] = 1'b0;
        slot_uses[bank][index]++;
        in_use++;
        if (in_use > max_in_use)
          max_in_use = in_use;
      end
      if (input_event.valid)
        blocked[2 * input_event.func + int'(input_event.np)] = input_event.stop;

      d2 = d1;
      d1 = next_d1;
      e1_valid = e0_queue >= 0;
      e1_queue = e0_queue;
      e1_id = e0_id;
      e1_predecessor = e0_predecessor;
      e1_p_empty = e0_p_empty;
      input_header = header;
      input_event = flow;
      input_credit[0] = credit_p;
      input_credit[1] = credit_np;
      reset_copy = reset_n;
    endfunction

  endclass

endpackage
