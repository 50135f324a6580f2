module rtr_classify
  import rtr_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            in_valid,
  input  logic                            in_non_posted,
  input  logic                            in_route_address,
  input  logic                            in_route_id,
  input  logic                            in_route_function0,
  input  logic [ADDR_W-1:2]               in_address,
  input  logic [HDR_W-1:0]                in_data,
  input  logic [SIDE_W-2:0]               in_side,
  input  logic [BUS_W-1:0]                bus_base,
  input  logic [BARS-1:0][ADDR_W-1:0]     bar_base,
  input  logic [BARS-1:0][BAR_SIZE_W-1:0] bar_size,
  input  logic [PFS-1:0][FUNC_W-1:0]      vf_count,
  input  logic [PFS-1:0][FUNC_W-1:0]      vf_offset,
  output logic                            out_valid,
  output logic                            out_ur,
  output logic                            out_non_posted,
  output logic [FUNC_W-1:0]               out_function,
  output logic [HDR_W-1:0]                out_data,
  output logic [SIDE_W-2:0]               out_side
);

  localparam int VF_BARS = BARS_PER_PF - PF_BARS;
  localparam int BUS_COUNT = FUNCS / FUNCS_PER_BUS;

  logic [ADDR_W-1:0] address;

  logic [BUS_W-1:0]  bus_offset;
  logic [FUNC_W-1:0] id_function;
  logic              id_exists;

  logic [PFS*PF_BARS-1:0]               pf_hit;
  logic [PFS*VF_BARS-1:0]               vf_in_range;
  logic [PFS*VF_BARS-1:0][FUNC_W-1:0]   vf_index;

  logic                                 valid_a;
  logic                                 non_posted_a;
  logic                                 route_address_a;
  logic                                 route_id_a;
  logic                                 route_function0_a;
  logic [HDR_W-1:0]                     data_a;
  logic [SIDE_W-2:0]                    side_a;
  logic [PFS*PF_BARS-1:0]               pf_hit_a;
  logic [PFS*VF_BARS-1:0]               vf_in_range_a;
  logic [PFS*VF_BARS-1:0][FUNC_W-1:0]   vf_index_a;
  logic                                 id_hit_a;
  logic [FUNC_W-1:0]                    id_function_a;
  logic [PFS-1:0][FUNC_W-1:0]           vf_count_a;
  logic [PFS-1:0][FUNC_W-1:0]           vf_offset_a;

  logic [BARS-1:0]                      bar_hit;
  logic [BARS-1:0][FUNC_W-1:0]          bar_function;
  logic [BARS-1:0]                      bar_first;
  logic [FUNC_W-1:0]                    hit_function;

  // stage a: bar compares
  assign address = {in_address, 2'b00};

  for (genvar p = 0; p < PFS; p++) begin : g_pf
    for (genvar b = 0; b < PF_BARS; b++) begin : g_pf_bar
      localparam int BAR = p * BARS_PER_PF + b;
      logic [ADDR_W-1:0] mask;

      assign mask = {ADDR_W{1'b1}} << bar_size[BAR];
      assign pf_hit[p * PF_BARS + b] = bar_size[BAR] != '0 && ((address ^ bar_base[BAR]) & mask) == '0;
    end

    // vf bars subtract the base before scaling, because only one window is aligned
    for (genvar b = 0; b < VF_BARS; b++) begin : g_vf_bar
      localparam int BAR = p * BARS_PER_PF + PF_BARS + b;
      logic              borrow;
      logic [ADDR_W-1:0] difference;
      logic [ADDR_W-1:0] above_index;

      assign {borrow, difference} = {1'b0, address} - {1'b0, bar_base[BAR]};
      assign vf_index[p * VF_BARS + b] = FUNC_W'(difference >> bar_size[BAR]);

      // bits above the index are checked by a mask of the bar size, not by the shifted difference
      assign above_index = {ADDR_W{1'b1}} << (7'(bar_size[BAR]) + 7'(FUNC_W));
      assign vf_in_range[p * VF_BARS + b] = bar_size[BAR] != '0 && !borrow && (difference & above_index) == '0;
    end
  end

  // routing by id
  assign bus_offset = in_data[95:88] - bus_base;
  assign id_function = FUNC_W'({bus_offset, in_data[87:80]});

  always_comb begin
    id_exists = id_function < FUNC_W'(PFS);
    for (int p = 0; p < PFS; p++) begin
      if (id_function >= vf_offset[p] && id_function - vf_offset[p] < vf_count[p]) begin
        id_exists = 1'b1;
      end
    end
  end

  // stage a registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
    end else begin
      valid_a <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    non_posted_a <= in_non_posted;
    route_address_a <= in_route_address;
    route_id_a <= in_route_id;
    route_function0_a <= in_route_function0;
    data_a <= in_data;
    side_a <= in_side;
    pf_hit_a <= pf_hit;
    vf_in_range_a <= vf_in_range;
    vf_index_a <= vf_index;
    id_hit_a <= bus_offset < BUS_W'(BUS_COUNT) && id_exists;
    id_function_a <= id_function;
    vf_count_a <= vf_count;
    vf_offset_a <= vf_offset;
  end

  // stage b: vf count and function range, then the lowest hit wins
  for (genvar p = 0; p < PFS; p++) begin : g_hit
    for (genvar b = 0; b < PF_BARS; b++) begin : g_pf_hit
      assign bar_hit[p * BARS_PER_PF + b] = pf_hit_a[p * PF_BARS + b];
      assign bar_function[p * BARS_PER_PF + b] = FUNC_W'(p);
    end

    for (genvar b = 0; b < VF_BARS; b++) begin : g_vf_hit
      localparam int VF_BAR = p * VF_BARS + b;
      logic [FUNC_W:0] function_number;

      assign function_number = {1'b0, vf_offset_a[p]} + {1'b0, vf_index_a[VF_BAR]};
      assign bar_hit[p * BARS_PER_PF + PF_BARS + b] = vf_in_range_a[VF_BAR] && vf_index_a[VF_BAR] < vf_count_a[p] && function_number < (FUNC_W + 1)'(FUNCS);
      assign bar_function[p * BARS_PER_PF + PF_BARS + b] = function_number[FUNC_W-1:0];
    end
  end

  assign bar_first = bar_hit & (~bar_hit + 1'b1);

  always_comb begin
    hit_function = '0;
    for (int k = 0; k < BARS; k++) begin
      hit_function |= bar_function[k] & {FUNC_W{bar_first[k]}};
    end
  end

  // destination
  assign out_valid = valid_a;
  assign out_non_posted = non_posted_a;
  assign out_data = data_a;
  assign out_side = side_a;
  assign out_ur = !(route_address_a && bar_hit != '0 || route_id_a && id_hit_a || route_function0_a);
  assign out_function = route_id_a ? id_function_a : route_address_a ? hit_function : '0;

endmodule
