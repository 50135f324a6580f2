diff -u a/rtl/rtr_classify.sv b/rtl/rtr_classify.sv
--- a/rtl/rtr_classify.sv
+++ b/rtl/rtr_classify.sv
@@ -16,6 +16,7 @@
   input  logic [BARS-1:0][BAR_SIZE_W-1:0] bar_size,
   input  logic [PFS-1:0][FUNC_W-1:0]      vf_count,
   input  logic [PFS-1:0][FUNC_W-1:0]      vf_offset,
+  input  logic [PFS-1:0][2:0]             func_enable,
   output logic                            out_valid,
   output logic                            out_ur,
   output logic                            out_non_posted,
@@ -26,8 +27,13 @@
 
   localparam int VF_BARS = BARS_PER_PF - PF_BARS;
   localparam int BUS_COUNT = FUNCS / FUNCS_PER_BUS;
+  // FUNC_ENABLE bits (release 1.2)
+  localparam int FE_MSE = 0;
+  localparam int FE_VF_ENABLE = 1;
+  localparam int FE_VF_MSE = 2;
 
   logic [ADDR_W-1:0] address;
+  logic [PFS-1:0][FUNC_W-1:0] vf_count_enabled;
 
   logic [BUS_W-1:0]  bus_offset;
   logic [FUNC_W-1:0] id_function;
@@ -57,16 +63,21 @@
   logic [BARS-1:0]                      bar_first;
   logic [FUNC_W-1:0]                    hit_function;
 
-  // stage a: bar compares
+  // stage a: bar compares, each with its function's enable read in the same cycle
   assign address = {in_address, 2'b00};
 
+  // a pf whose vf enable is clear has no vfs: its count reads 0 for the bar hits and the ids alike
+  for (genvar p = 0; p < PFS; p++) begin : g_vf_count
+    assign vf_count_enabled[p] = func_enable[p][FE_VF_ENABLE] ? vf_count[p] : '0;
+  end
+
   for (genvar p = 0; p < PFS; p++) begin : g_pf
     for (genvar b = 0; b < PF_BARS; b++) begin : g_pf_bar
       localparam int BAR = p * BARS_PER_PF + b;
       logic [ADDR_W-1:0] mask;
 
       assign mask = {ADDR_W{1'b1}} << bar_size[BAR];
-      assign pf_hit[p * PF_BARS + b] = bar_size[BAR] != '0 && ((address ^ bar_base[BAR]) & mask) == '0;
+      assign pf_hit[p * PF_BARS + b] = func_enable[p][FE_MSE] && bar_size[BAR] != '0 && ((address ^ bar_base[BAR]) & mask) == '0;
     end
 
     // vf bars subtract the base before scaling, because only one window is aligned
@@ -81,7 +92,7 @@
 
       // bits above the index are checked by a mask of the bar size, not by the shifted difference
       assign above_index = {ADDR_W{1'b1}} << (7'(bar_size[BAR]) + 7'(FUNC_W));
-      assign vf_in_range[p * VF_BARS + b] = bar_size[BAR] != '0 && !borrow && (difference & above_index) == '0;
+      assign vf_in_range[p * VF_BARS + b] = func_enable[p][FE_VF_MSE] && bar_size[BAR] != '0 && !borrow && (difference & above_index) == '0;
     end
   end
 
@@ -92,7 +103,7 @@
   always_comb begin
     id_exists = id_function < FUNC_W'(PFS);
     for (int p = 0; p < PFS; p++) begin
-      if (id_function >= vf_offset[p] && id_function - vf_offset[p] < vf_count[p]) begin
+      if (id_function >= vf_offset[p] && id_function - vf_offset[p] < vf_count_enabled[p]) begin
         id_exists = 1'b1;
       end
     end
@@ -119,7 +130,7 @@
     vf_index_a <= vf_index;
     id_hit_a <= bus_offset < BUS_W'(BUS_COUNT) && id_exists;
     id_function_a <= id_function;
-    vf_count_a <= vf_count;
+    vf_count_a <= vf_count_enabled;
     vf_offset_a <= vf_offset;
   end
 
diff -u a/rtl/rtr_regs.sv b/rtl/rtr_regs.sv
--- a/rtl/rtr_regs.sv
+++ b/rtl/rtr_regs.sv
@@ -28,6 +28,7 @@
   output logic [BARS-1:0][BAR_SIZE_W-1:0]          bar_size,
   output logic [PFS-1:0][FUNC_W-1:0]               vf_count,
   output logic [PFS-1:0][FUNC_W-1:0]               vf_offset,
+  output logic [PFS-1:0][2:0]                      func_enable,
   output logic [CLASSES-1:0][CAP_W-1:0]            init_credits,
   output logic [CLASSES-1:0][TILES-1:0][CAP_W-1:0] tile_cap
 );
@@ -36,7 +37,8 @@
   localparam int WORD_W = AXIL_ADDR_W - 2;
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
-  localparam logic [AXIL_DATA_W-1:0] INFO = {8'h00, 4'(PFS), 4'(TILES), 16'(FUNCS)};
+  localparam logic [3:0] REVISION = 4'd1;
+  localparam logic [AXIL_DATA_W-1:0] INFO = {4'h0, REVISION, 4'(PFS), 4'(TILES), 16'(FUNCS)};
 
   // word addresses
   localparam logic [9:0] WORD_INFO = 10'h000;
@@ -58,7 +60,8 @@
     REG_BAR_HI,
     REG_BAR_SIZE,
     REG_VF_COUNT,
-    REG_VF_OFFSET
+    REG_VF_OFFSET,
+    REG_FUNC_ENABLE
   } reg_kind_t;
 
   typedef struct packed {
@@ -66,7 +69,7 @@
     logic [4:0] index;
   } reg_select_t;
 
-  // a pf block holds six bar slots of four words, then vf count and offset
+  // a pf block holds six bar slots of four words, then vf count, vf offset and function enable
   function automatic reg_select_t decode(input logic [WORD_W-1:0] word);
     logic [6:0]  pf_word;
     logic [1:0]  pf;
@@ -106,6 +109,7 @@
         unique case (field)
           2'd0: select.kind = REG_VF_COUNT;
           2'd1: select.kind = REG_VF_OFFSET;
+          2'd2: select.kind = REG_FUNC_ENABLE;
           default: select.kind = REG_NONE;
         endcase
       end
@@ -145,6 +149,7 @@
   logic [BARS-1:0]            write_bar_size;
   logic [PFS-1:0]             write_vf_count;
   logic [PFS-1:0]             write_vf_offset;
+  logic [PFS-1:0]             write_func_enable;
 
   logic                       ar_take;
   reg_select_t                read_select;
@@ -234,6 +239,7 @@
     for (int p = 0; p < PFS; p++) begin
       write_vf_count[p] = write_enable && write_select.kind == REG_VF_COUNT && write_select.index == 5'(p);
       write_vf_offset[p] = write_enable && write_select.kind == REG_VF_OFFSET && write_select.index == 5'(p);
+      write_func_enable[p] = write_enable && write_select.kind == REG_FUNC_ENABLE && write_select.index == 5'(p);
     end
   end
 
@@ -380,6 +386,19 @@
       .write_data(write_data[FUNC_W-1:8]),
       .value(vf_offset[p][FUNC_W-1:8])
     );
+
+    // memory space enable, vf enable and vf memory space enable, set at reset
+    rtr_reg_field #(
+      .WIDTH(3),
+      .RESET(3'h7)
+    ) u_enable (
+      .clk(clk),
+      .rst_n(rst_n),
+      .scan_en(scan_en),
+      .write(write_func_enable[p] && write_strobe[0]),
+      .write_data(write_data[2:0]),
+      .value(func_enable[p])
+    );
   end
 
   // read channel
@@ -399,6 +418,7 @@
       REG_BAR_SIZE: read_value = AXIL_DATA_W'(bar_size[read_select.index]);
       REG_VF_COUNT: read_value = AXIL_DATA_W'(vf_count[read_select.index[1:0]]);
       REG_VF_OFFSET: read_value = AXIL_DATA_W'(vf_offset[read_select.index[1:0]]);
+      REG_FUNC_ENABLE: read_value = AXIL_DATA_W'(func_enable[read_select.index[1:0]]);
       default: read_value = '0;
     endcase
   end
diff -u a/rtl/rtr_top.sv b/rtl/rtr_top.sv
--- a/rtl/rtr_top.sv
+++ b/rtl/rtr_top.sv
@@ -99,6 +99,7 @@
   logic [BARS-1:0][BAR_SIZE_W-1:0]          bar_size;
   logic [PFS-1:0][FUNC_W-1:0]               vf_count;
   logic [PFS-1:0][FUNC_W-1:0]               vf_offset;
+  logic [PFS-1:0][2:0]                      func_enable;
   logic [CLASSES-1:0][CAP_W-1:0]            init_credits;
   logic [CLASSES-1:0][TILES-1:0][CAP_W-1:0] tile_cap;
 
@@ -144,6 +145,7 @@
     .bar_size(bar_size),
     .vf_count(vf_count),
     .vf_offset(vf_offset),
+    .func_enable(func_enable),
     .out_valid(class_valid),
     .out_ur(class_ur),
     .out_non_posted(class_non_posted),
@@ -482,6 +484,7 @@
     .bar_size(bar_size),
     .vf_count(vf_count),
     .vf_offset(vf_offset),
+    .func_enable(func_enable),
     .init_credits(init_credits),
     .tile_cap(tile_cap)
   );
