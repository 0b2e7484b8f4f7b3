diff -ruN a/tests/netlist/xprop_tb.sv b/tests/netlist/xprop_tb.sv
--- a/tests/netlist/xprop_tb.sv	2026-12-26 10:38:27.296190369 +0000
+++ b/tests/netlist/xprop_tb.sv	2026-12-26 10:38:27.541717040 +0000
@@ -135,6 +135,21 @@
                       response[0], response[1]));
     end
 
+    // The DAC format register of each partition reads 0 after reset.
+    for (int feedline = 0; feedline < 4; feedline++) begin
+      config_read = '0;
+      config_read[1:0] = 2'd2;
+      config_read[7:4] = 4'(feedline);
+      config_read[23:8] = 16'h0132;
+      config_read[63:56] = 8'(feedline);
+      send(4'b0001, config_read);
+      receive(response[0]);
+      receive(response[1]);
+      check(response[0] === {8'(feedline), 8'h00, 16'h0132} && response[1] === 32'h0,
+            $sformatf("dac_format of feedline %0d reads 0 after reset (%h %h)", feedline,
+                      response[0], response[1]));
+    end
+
     // MBIST_STATUS reads all zeros before a run.
     tap_scan_ir(IR_MBIST_STATUS, captured);
     tap_scan_dr(102, '0, status);
