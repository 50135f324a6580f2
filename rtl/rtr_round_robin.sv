// grants the lowest request above the mask edge, else the lowest request
module rtr_round_robin #(
  parameter int WIDTH = 512,
  parameter int GROUP = 16
) (
  input  logic [WIDTH-1:0]         request,
  input  logic [WIDTH-1:1]         mask,
  output logic [WIDTH-1:0]         grant,
  output logic [$clog2(WIDTH)-1:0] index,
  output logic                     any,
  output logic [WIDTH-1:1]         mask_next
);

  localparam int GROUPS = WIDTH / GROUP;
  localparam int GROUP_W = $clog2(GROUP);
  localparam int GROUPS_W = $clog2(GROUPS);

  logic [WIDTH-1:0]    masked;
  logic [WIDTH-1:0]    below_all;
  logic [WIDTH-1:0]    below_masked;
  logic [GROUPS-1:0]   any_all;
  logic [GROUPS-1:0]   any_masked;
  logic [GROUPS-1:0]   before_all;
  logic [GROUPS-1:0]   before_masked;
  logic                use_masked;
  logic [GROUPS-1:0]   group_grant;
  logic [GROUPS-1:0]   group_above;
  logic [WIDTH-1:0]    first;
  logic [WIDTH-1:1]    above;
  logic [GROUP_W-1:0]  offset [GROUPS];
  logic [GROUP_W-1:0]  offset_granted;
  logic [GROUPS_W-1:0] group_index;

  assign masked = request & {mask, 1'b0};

  // both searches inside each group
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    rtr_prefix_or #(.WIDTH(GROUP)) u_all (
      .bits(request[g*GROUP +: GROUP]),
      .below(below_all[g*GROUP +: GROUP]),
      .any(any_all[g])
    );

    rtr_prefix_or #(.WIDTH(GROUP)) u_masked (
      .bits(masked[g*GROUP +: GROUP]),
      .below(below_masked[g*GROUP +: GROUP]),
      .any(any_masked[g])
    );
  end

  // both searches over the groups
  rtr_prefix_or #(.WIDTH(GROUPS)) u_groups_all (
    .bits(any_all),
    .below(before_all),
    .any(any)
  );

  rtr_prefix_or #(.WIDTH(GROUPS)) u_groups_masked (
    .bits(any_masked),
    .below(before_masked),
    .any(use_masked)
  );

  assign group_grant = use_masked ? (any_masked & ~before_masked) : (any_all & ~before_all);
  assign group_above = use_masked ? before_masked : before_all;

  // grant and the new mask edge
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    assign first[i] = use_masked ? (masked[i] & ~below_masked[i]) : (request[i] & ~below_all[i]);
    assign grant[i] = group_grant[i / GROUP] & first[i];
  end

  for (genvar i = 1; i < WIDTH; i++) begin : g_edge
    assign above[i] = use_masked ? below_masked[i] : below_all[i];
    assign mask_next[i] = group_above[i / GROUP] | (group_grant[i / GROUP] & above[i]);
  end

  // index of the grant
  always_comb begin
    group_index = '0;
    offset_granted = '0;
    for (int g = 0; g < GROUPS; g++) begin
      group_index = group_index | ({GROUPS_W{group_grant[g]}} & GROUPS_W'(g));
      offset_granted = offset_granted | ({GROUP_W{group_grant[g]}} & offset[g]);
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_offset
    always_comb begin
      offset[g] = '0;
      for (int j = 0; j < GROUP; j++) begin
        offset[g] = offset[g] | ({GROUP_W{first[g*GROUP+j]}} & GROUP_W'(j));
      end
    end
  end

  assign index = {group_index, offset_granted};

endmodule
