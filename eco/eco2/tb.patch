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
--- a/tb/rtr_tb.sv
+++ b/tb/rtr_tb.sv
@@ -2027,3 +2027,3 @@
     axi_write(ADDR_BUS_BASE, 32'hFFFF_FF5A, 4'b0001);
-    unmapped = '{12'h008, 12'h03C, 12'h058, 12'h084, 12'h0BC, 12'h0E0, 12'h10C, 12'h15C, 12'h168, 12'h17C,
+    unmapped = '{12'h008, 12'h03C, 12'h058, 12'h084, 12'h0BC, 12'h0E0, 12'h10C, 12'h15C, 12'h16C, 12'h17C,
                  12'h300, 12'h7FC, 12'hFFC};
