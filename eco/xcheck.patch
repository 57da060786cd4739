--- a/tb/aec_xcheck_tb.sv
+++ b/tb/aec_xcheck_tb.sv
@@ -94,6 +94,11 @@
         errors++;
         $display("cycle %0d: bresp %b rresp %b", cycle, axi_bresp, axi_rresp);
       end
+      // Read data, ERROR bit 5 among it
+      if (axi_rvalid === 1'b1 && $isunknown(axi_rdata)) begin
+        errors++;
+        $display("cycle %0d: rdata %h", cycle, axi_rdata);
+      end
     end
     if (bs_valid === 1'b1 && bs_ready === 1'b1)
       words++;
@@ -225,6 +230,7 @@
     send_beat(8'd99, 1'b0, 1'b1, BEAT_SHORT);
     axi_read(12'h01C);
     axi_read(12'h020);
+    $display("aec_xcheck_tb: ERROR reads %h", axi_rdata);
     axi_read(12'h100);
     repeat (600) @(negedge clk);
 
