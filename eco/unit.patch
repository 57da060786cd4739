diff -ru a/tb/unit/csr_tb.sv b/tb/unit/csr_tb.sv
--- a/tb/unit/csr_tb.sv
+++ b/tb/unit/csr_tb.sv
@@ -4,6 +4,7 @@
 
   localparam int N = 4;
   localparam int LIMIT_CYCLES = 5000;
+  localparam logic [31:0] ID_VALUE = 32'hAEC3_0204;
 
   logic clk = 1'b0;
   logic cfg_clk = 1'b0;
@@ -32,11 +33,11 @@
   logic [11:0] cfg_width;
   logic [10:0] cfg_height;
   logic cfg_ctu;
-  logic [4:0] error;
+  logic [5:0] error;
   logic [31:0] dropped;
   logic [31:0] window_cycles;
   logic window_open;
-  logic [4:0] error_clear;
+  logic [5:0] error_clear;
   logic mon_clear;
 
   logic [N-1:0] ev_bin = '0;
@@ -47,6 +48,7 @@
   logic unbound_event = 1'b0;
   logic tag_reuse_event = 1'b0;
   logic disabled_event = 1'b0;
+  logic no_engine_event = 1'b0;
   logic [N-1:0][31:0] engine_bins;
   logic [N-1:0][31:0] engine_window_bins;
   logic [N-1:0][7:0] engine_latency_last;
@@ -75,7 +77,8 @@
     .clk(clk), .reset_n(core_reset_n),
     .ev_bin(ev_bin), .ev_patch_end(ev_patch_end), .ev_bad_kind(ev_bad_kind), .ev_outside(ev_outside),
     .drop_event(drop_event), .unbound_event(unbound_event), .tag_reuse_event(tag_reuse_event),
-    .disabled_event(disabled_event), .error_clear(error_clear), .mon_clear(mon_clear),
+    .disabled_event(disabled_event), .no_engine_event(no_engine_event),
+    .error_clear(error_clear), .mon_clear(mon_clear),
     .error(error), .dropped(dropped), .window_cycles(window_cycles), .window_open(window_open)
   );
 
@@ -159,22 +162,53 @@
     axi_rready <= 1'b0;
   endtask
 
+  // Event of one error bit
+  task automatic set_event(input int which, input logic value);
+    case (which)
+      0: unbound_event = value;
+      1: ev_bad_kind[2] = value;
+      2: ev_outside[3] = value;
+      3: tag_reuse_event = value;
+      4: disabled_event = value;
+      default: no_engine_event = value;
+    endcase
+  endtask
+
   // One-cycle clk event
   task automatic pulse_event(input int which);
     @(negedge clk);
-    case (which)
-      0: unbound_event <= 1'b1;
-      1: ev_bad_kind[2] <= 1'b1;
-      2: ev_outside[3] <= 1'b1;
-      3: tag_reuse_event <= 1'b1;
-      default: disabled_event <= 1'b1;
-    endcase
+    set_event(which, 1'b1);
     @(negedge clk);
-    unbound_event <= 1'b0;
-    ev_bad_kind <= '0;
-    ev_outside <= '0;
-    tag_reuse_event <= 1'b0;
-    disabled_event <= 1'b0;
+    set_event(which, 1'b0);
+  endtask
+
+  // A write whose clk strobe meets an event, and a dropped beat if asked, in the same cycle
+  task automatic write_beside_event(input logic [11:0] address, input logic [31:0] data, input int which,
+                                    input logic drop);
+    fork
+      write(address, data, 4'h1, 2'b00);
+      begin
+        automatic int waited = 0;
+
+        // A strobe that never comes must fail the case, not hang the bench
+        while (error_clear == 0 && !mon_clear && waited < 64) begin
+          @(posedge clk);
+          #1;
+          waited++;
+        end
+        if (error_clear == 0 && !mon_clear) begin
+          $display("ERROR: write %h %h gave no clear strobe", address, data);
+          errors++;
+        end else begin
+          set_event(which, 1'b1);
+          drop_event = drop;
+          @(posedge clk);
+          #1;
+          set_event(which, 1'b0);
+          drop_event = 1'b0;
+        end
+      end
+    join
   endtask
 
   initial begin
@@ -184,7 +218,7 @@
     repeat (2) @(negedge cfg_clk);
 
     // Reset values
-    read(12'h000, 32'hAEC3_0104, 2'b00);
+    read(12'h000, ID_VALUE, 2'b00);
     read(12'h004, 32'h0, 2'b00);
     read(12'h008, 32'd2048, 2'b00);
     read(12'h00C, 32'd1024, 2'b00);
@@ -208,7 +242,7 @@
     read(12'hFFC, 32'h0, 2'b10);
     write(12'h030, 32'hFFFF_FFFF, 4'hF, 2'b10);
     write(12'h000, 32'h0, 4'hF, 2'b00);
-    read(12'h000, 32'hAEC3_0104, 2'b00);
+    read(12'h000, ID_VALUE, 2'b00);
 
     // Staged geometry, strobes and clamps; ACTIVE changes only on COMMIT
     write(12'h004, 32'h1, 4'h1, 2'b00);
@@ -246,29 +280,36 @@
     read(12'h010, 32'h1, 2'b00);
 
     // Sticky errors, W1C, event in the cycle of the clear
-    for (int i = 0; i < 5; i++) begin
+    for (int i = 0; i < 6; i++) begin
       pulse_event(i);
+      read(12'h020, (32'd1 << (i + 1)) - 32'd1, 2'b00);
     end
-    read(12'h020, 32'h1F, 2'b00);
-    write(12'h020, 32'h5, 4'hE, 2'b00);
-    read(12'h020, 32'h1F, 2'b00);
+    write(12'h020, 32'h25, 4'hE, 2'b00);
+    read(12'h020, 32'h3F, 2'b00);
+    write(12'h020, 32'hFFFF_FFC0, 4'hF, 2'b00);
+    read(12'h020, 32'h3F, 2'b00);
     write(12'h020, 32'h5, 4'h1, 2'b00);
-    read(12'h020, 32'h1A, 2'b00);
+    read(12'h020, 32'h3A, 2'b00);
     if (clear_cycles != 1) begin
       $display("ERROR: W1C strobe lasted %0d clk cycles", clear_cycles);
       errors++;
     end
-    fork
-      write(12'h020, 32'h1A, 4'h1, 2'b00);
-      begin
-        wait (error_clear != 0);
-        tag_reuse_event = 1'b1;
-        @(posedge clk);
-        #1;
-        tag_reuse_event = 1'b0;
-      end
-    join
-    read(12'h020, 32'h08, 2'b00);
+    write_beside_event(12'h020, 32'h1A, 3, 1'b0);
+    read(12'h020, 32'h28, 2'b00);
+
+    // NO_ENGINE cleared alone beside bits 0 to 4, and its event wins over the clear
+    for (int i = 0; i < 5; i++) begin
+      pulse_event(i);
+    end
+    read(12'h020, 32'h3F, 2'b00);
+    write(12'h020, 32'h20, 4'h1, 2'b00);
+    read(12'h020, 32'h1F, 2'b00);
+    pulse_event(5);
+    read(12'h020, 32'h3F, 2'b00);
+    write_beside_event(12'h020, 32'h20, 5, 1'b0);
+    read(12'h020, 32'h3F, 2'b00);
+    write(12'h020, 32'h3F, 4'h1, 2'b00);
+    read(12'h020, 32'h00, 2'b00);
 
     // DROPPED and MON_CLEAR
     repeat (3) begin
@@ -285,6 +326,44 @@
       errors++;
     end
 
+    // Patch with no engine: the first beat flags NO_ENGINE, and it and both later beats count
+    @(negedge clk);
+    drop_event <= 1'b1;
+    no_engine_event <= 1'b1;
+    @(negedge clk);
+    no_engine_event <= 1'b0;
+    repeat (2) @(negedge clk);
+    drop_event <= 1'b0;
+    read(12'h024, 32'd3, 2'b00);
+    read(12'h020, 32'h20, 2'b00);
+    write(12'h028, 32'h1, 4'h1, 2'b00);
+    read(12'h024, 32'd0, 2'b00);
+    read(12'h020, 32'h20, 2'b00);
+
+    // No discard slot left: the later beat flags UNBOUND
+    @(negedge clk);
+    drop_event <= 1'b1;
+    no_engine_event <= 1'b1;
+    @(negedge clk);
+    no_engine_event <= 1'b0;
+    unbound_event <= 1'b1;
+    @(negedge clk);
+    drop_event <= 1'b0;
+    unbound_event <= 1'b0;
+    read(12'h024, 32'd2, 2'b00);
+    read(12'h020, 32'h21, 2'b00);
+    write(12'h020, 32'h21, 4'h1, 2'b00);
+    read(12'h020, 32'h00, 2'b00);
+
+    // A drop with no engine in the cycle of MON_CLEAR counts after the clear
+    write_beside_event(12'h028, 32'h1, 5, 1'b1);
+    read(12'h024, 32'd1, 2'b00);
+    read(12'h020, 32'h20, 2'b00);
+    if (clear_pulses != 3) begin
+      $display("ERROR: three MON_CLEAR writes gave %0d clk pulses", clear_pulses);
+      errors++;
+    end
+
     // Window: opens when the last engine codes its first bin, closes after a patch end
     @(negedge clk);
     ev_bin <= 4'b0011;
@@ -348,27 +427,77 @@
     axi_bready <= 1'b0;
     axi_rready <= 1'b0;
 
-    // Configuration reset alone keeps core status
+    // Configuration reset alone keeps core status, and a drop during it is kept too
     pulse_event(0);
     @(negedge cfg_clk);
     cfg_reset_n = 1'b0;
+    @(negedge clk);
+    drop_event <= 1'b1;
+    tag_reuse_event <= 1'b1;
+    @(negedge clk);
+    drop_event <= 1'b0;
+    tag_reuse_event <= 1'b0;
     repeat (3) @(negedge cfg_clk);
     if (axi_awready || axi_arready || cfg_enable || cfg_width != 12'd2048) begin
       $display("ERROR: configuration reset values");
       errors++;
     end
+
+    // ID read offered in the first cycle after the reset
     cfg_reset_n = 1'b1;
-    read(12'h020, 32'h09, 2'b00);
+    axi_arvalid <= 1'b1;
+    axi_araddr <= 12'h000;
+    @(posedge cfg_clk);
+    if (!axi_arready) begin
+      $display("ERROR: read not taken in the first cycle after the configuration reset");
+      errors++;
+    end
+    while (!axi_arready) @(posedge cfg_clk);
+    @(negedge cfg_clk);
+    axi_arvalid <= 1'b0;
+    axi_rready <= 1'b1;
+    do @(posedge cfg_clk); while (!axi_rvalid);
+    if (axi_rdata !== ID_VALUE || axi_rresp != 2'b00) begin
+      $display("ERROR: first read after the configuration reset gave %h resp %0d", axi_rdata, axi_rresp);
+      errors++;
+    end
+    @(negedge cfg_clk);
+    axi_rready <= 1'b0;
+    read(12'h020, 32'h29, 2'b00);
+    read(12'h024, 32'd2, 2'b00);
     read(12'h004, 32'h0, 2'b00);
 
-    // Core reset alone: status reads give reset values, writes complete
+    // Core reset alone, with beats still being dropped: status reads give reset values, writes complete
+    @(negedge clk);
+    drop_event <= 1'b1;
     @(negedge clk);
     core_reset_n = 1'b0;
     repeat (4) @(negedge clk);
     read(12'h020, 32'h0, 2'b00);
+    read(12'h024, 32'h0, 2'b00);
+    read(12'h02C, 32'h0, 2'b00);
+    write(12'h020, 32'h3F, 4'h1, 2'b00);
+    write(12'h028, 32'h1, 4'h1, 2'b00);
     write(12'h004, 32'h1, 4'h1, 2'b00);
     read(12'h004, 32'h1, 2'b00);
+
+    // A beat of a patch opened before the reset, dropped as UNBOUND in the first clk cycle after it
+    @(negedge clk);
     core_reset_n = 1'b1;
+    unbound_event <= 1'b1;
+    @(negedge clk);
+    drop_event <= 1'b0;
+    unbound_event <= 1'b0;
+    read(12'h024, 32'd1, 2'b00);
+    read(12'h020, 32'h01, 2'b00);
+
+    // NO_ENGINE again once engines are bound anew
+    pulse_event(5);
+    read(12'h020, 32'h21, 2'b00);
+    write(12'h020, 32'h20, 4'h1, 2'b00);
+    read(12'h020, 32'h01, 2'b00);
+    write(12'h020, 32'h01, 4'h1, 2'b00);
+    read(12'h020, 32'h00, 2'b00);
 
     if (errors != 0) begin
       $fatal(1, "FAIL csr: %0d errors", errors);
