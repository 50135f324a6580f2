module rtr_credit
  import rtr_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,
  input  logic [TILES-1:0]                        charge_tile,
  input  logic                                    charge_ur,
  input  logic                                    charge_class,
  input  logic [CLASSES-1:0][TILES-1:0]           tile_left,
  input  logic [CLASSES-1:0][UR_COUNT_W-1:0]      ur_count,
  input  logic [CLASSES-1:0][CAP_W-1:0]           init_credits,
  input  logic [CLASSES-1:0][TILES-1:0][CAP_W-1:0] tile_cap,
  output logic                                    crd_p_return,
  output logic                                    crd_np_return
);

  logic                                     limit_clk;
  logic [CLASSES-1:0][CAP_W-1:0]            init_limit;
  logic [CLASSES-1:0][TILES-1:0][CAP_W-1:0] cap;
  logic [CLASSES-1:0][UR_COUNT_W-1:0]       outstanding;
  logic [CLASSES-1:0][TILES-1:0][CAP_W-1:0] occupancy;
  logic [CLASSES-1:0]                       charge;
  logic [CLASSES-1:0]                       grant;
  logic [CLASSES-1:0]                       returned;

  // caps and the initial limit are copied only during core reset
  rtr_clock_gate u_limit_gate (
    .clk(clk),
    .en(!rst_n),
    .scan_en(scan_en),
    .gclk(limit_clk)
  );

  always_ff @(posedge limit_clk) begin
    init_limit <= init_credits;
    cap <= tile_cap;
  end

  // credit rule
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      charge[c] = (charge_tile != '0 || charge_ur) && charge_class == c[0];
      grant[c] = CAP_W'(outstanding[c]) < init_limit[c];
      grant[c] &= {1'b0, outstanding[c]} + {1'b0, ur_count[c]} < (UR_COUNT_W + 1)'(UR_DEPTH);
      for (int t = 0; t < TILES; t++) begin
        grant[c] &= CAP_W'(outstanding[c]) + occupancy[c][t] < cap[c][t];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      occupancy <= '0;
      returned <= '0;
    end else begin
      for (int c = 0; c < CLASSES; c++) begin
        outstanding[c] <= outstanding[c] + UR_COUNT_W'(grant[c]) - UR_COUNT_W'(charge[c]);
        for (int t = 0; t < TILES; t++) begin
          occupancy[c][t] <= occupancy[c][t] + CAP_W'(charge_tile[t] && charge_class == c[0]) - CAP_W'(tile_left[c][t]);
        end
      end
      returned <= grant;
    end
  end

  assign crd_p_return = returned[CLASS_P];
  assign crd_np_return = returned[CLASS_NP];

endmodule
