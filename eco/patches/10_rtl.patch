diff -ruN a/rtl/common/eq_pkg.sv b/rtl/common/eq_pkg.sv
--- a/rtl/common/eq_pkg.sv	2026-12-26 09:33:52.874719974 +0000
+++ b/rtl/common/eq_pkg.sv	2026-12-26 09:33:53.003308665 +0000
@@ -22,6 +22,7 @@
   localparam logic [9:0] ADDR_IIR_BASE = 10'h110;
   localparam logic [9:0] ADDR_IIR_ENABLE = 10'h130;
   localparam logic [9:0] ADDR_IIR_COMMIT = 10'h131;
+  localparam logic [9:0] ADDR_DAC_FORMAT = 10'h132;
 
   // TOP REGISTERS
   localparam logic [15:0] ADDR_ID = 16'h00;
diff -ruN a/rtl/feedline/eq_feedline.sv b/rtl/feedline/eq_feedline.sv
--- a/rtl/feedline/eq_feedline.sv	2026-12-26 09:33:52.875015743 +0000
+++ b/rtl/feedline/eq_feedline.sv	2026-12-26 09:33:53.003822577 +0000
@@ -169,6 +169,7 @@
   logic [IIR_SECTIONS-1:0][4:0][15:0]    iir_shadow;
   logic [IIR_SECTIONS-1:0]               iir_enable;
   logic [IIR_SECTIONS-1:0]               iir_commit;
+  logic                                  dac_format;
 
   eq_feedline_config #(
     .IIR_SECTIONS (IIR_SECTIONS),
@@ -194,7 +195,8 @@
     .ftw          (ftw),
     .iir_shadow   (iir_shadow),
     .iir_enable   (iir_enable),
-    .iir_commit   (iir_commit)
+    .iir_commit   (iir_commit),
+    .dac_format   (dac_format)
   );
 
   // COEFFICIENT STORE
@@ -491,7 +493,9 @@
       bist_fail_port <= '0;
       bist_fail_addr <= '0;
     end else begin
-      dac_data <= bist_run_q ? 32'd0 : {section_lane1[IIR_SECTIONS], section_lane0[IIR_SECTIONS]};
+      // Offset binary inverts each sample's sign bit, quiet words included.
+      dac_data <= (bist_run_q ? 32'd0 : {section_lane1[IIR_SECTIONS], section_lane0[IIR_SECTIONS]})
+                  ^ {dac_format, 15'd0, dac_format, 15'd0};
       env_ready <= !bist_run_q;
       bist_fail <= {delay_fail, coefficient_fail};
       bist_fail_port <= {delay_fail_port, coefficient_fail_port};
diff -ruN a/rtl/feedline/eq_feedline_config.sv b/rtl/feedline/eq_feedline_config.sv
--- a/rtl/feedline/eq_feedline_config.sv	2026-12-26 09:33:52.875047990 +0000
+++ b/rtl/feedline/eq_feedline_config.sv	2026-12-26 09:33:53.003524244 +0000
@@ -23,7 +23,8 @@
   output logic [1:0][31:0] ftw,
   output logic [IIR_SECTIONS-1:0][4:0][15:0] iir_shadow,
   output logic [IIR_SECTIONS-1:0] iir_enable,
-  output logic [IIR_SECTIONS-1:0] iir_commit
+  output logic [IIR_SECTIONS-1:0] iir_commit,
+  output logic        dac_format      // 1: offset-binary DAC words
 );
 
   localparam int COMMIT_LAST = COMMIT_DELAY - 2 + 4 * (IIR_SECTIONS - 1);
@@ -96,6 +97,7 @@
   logic       select_ftw1;
   logic       select_enable;
   logic       select_commit;
+  logic       select_format;
   logic       select_shadow;
   logic [9:0] shadow_offset;
   logic [1:0] shadow_section;
@@ -106,6 +108,7 @@
   assign select_ftw1 = head_addr == eq_pkg::ADDR_FTW1;
   assign select_enable = head_addr == eq_pkg::ADDR_IIR_ENABLE;
   assign select_commit = head_addr == eq_pkg::ADDR_IIR_COMMIT;
+  assign select_format = head_addr == eq_pkg::ADDR_DAC_FORMAT;
   assign shadow_offset = head_addr - eq_pkg::ADDR_IIR_BASE;
   assign shadow_section = shadow_offset[4:3];
   assign shadow_index = shadow_offset[2:0];
@@ -137,6 +140,7 @@
       ftw <= '0;
       iir_shadow <= '0;
       iir_enable <= '0;
+      dac_format <= 1'b0;
     end else if (issue && head_write) begin
       if (select_ftw0) begin
         ftw[0] <= head_wdata;
@@ -147,6 +151,9 @@
       if (select_enable) begin
         iir_enable <= head_wdata[IIR_SECTIONS-1:0];
       end
+      if (select_format) begin
+        dac_format <= head_wdata[0];
+      end
       for (int s = 0; s < IIR_SECTIONS; s++) begin
         for (int k = 0; k < 5; k++) begin
           if (select_shadow && int'(shadow_section) == s && int'(shadow_index) == k) begin
@@ -171,6 +178,9 @@
     if (select_enable) begin
       register_value[IIR_SECTIONS-1:0] = iir_enable;
     end
+    if (select_format) begin
+      register_value[0] = dac_format;
+    end
     for (int s = 0; s < IIR_SECTIONS; s++) begin
       for (int k = 0; k < 5; k++) begin
         if (select_shadow && int'(shadow_section) == s && int'(shadow_index) == k) begin
diff -ruN a/rtl/top/eq_config_decoder.sv b/rtl/top/eq_config_decoder.sv
--- a/rtl/top/eq_config_decoder.sv	2026-12-26 09:33:52.875595553 +0000
+++ b/rtl/top/eq_config_decoder.sv	2026-12-26 09:33:53.004065036 +0000
@@ -78,7 +78,8 @@
         feedline_exists = 1'b1;
       end else if ((address[9:0] == ADDR_FTW0) || (address[9:0] == ADDR_FTW1)) begin
         feedline_exists = 1'b1;
-      end else if ((address[9:0] == ADDR_IIR_ENABLE) || commit_address) begin
+      end else if ((address[9:0] == ADDR_IIR_ENABLE) || commit_address
+                   || (address[9:0] == ADDR_DAC_FORMAT)) begin
         feedline_exists = 1'b1;
       end else if ((section < 7'(IIR_SECTIONS_DEFAULT)) && (address[2:0] < 3'(SECTION_WORDS))) begin
         feedline_exists = 1'b1;
