diff -ru a/tb/aec_tb.sv b/tb/aec_tb.sv
--- a/tb/aec_tb.sv
+++ b/tb/aec_tb.sv
@@ -23,12 +23,15 @@
   localparam logic [11:0] REG_WINDOW_CYCLES = 12'h02C;
   localparam logic [11:0] REG_ENGINE = 12'h100;
 
+  localparam logic [31:0] ID_VALUE = {16'hAEC3, 8'h02, 8'(ENGINES)};
+
   // Error bits
   localparam int ERR_UNBOUND = 0;
   localparam int ERR_BAD_KIND = 1;
   localparam int ERR_OUTSIDE = 2;
   localparam int ERR_TAG_REUSE = 3;
   localparam int ERR_DISABLED = 4;
+  localparam int ERR_NO_ENGINE = 5;
 
   // Ports
   logic clk;
@@ -206,15 +209,26 @@
   // Binding model
   int tag_engine [256];
   bit tag_dropping [256];
+  int discard_count;
   bit tag_busy [256];
   bit engine_bound [ENGINES];
   int engine_tag [ENGINES];
   int last_bound;
   bit enable_model;
   int model_dropped;
-  logic [4:0] model_error;
+  logic [5:0] model_error;
   int next_checks;
 
+  // A first beat with every engine bound is legal only inside the cases that expect it
+  bit no_engine_case;
+  int no_engine_drops;
+
+  // Lookahead outputs in the two cycles after a NO_ENGINE drop, checked on an idle link
+  bit lookahead_checks;
+  bit lookahead_quiet;
+  longint lookahead_edge;
+  logic [1:0] lookahead_next;
+
   // Expected words per tag
   logic [151:0] exp_q [256][$];
   int exp_pending;
@@ -254,6 +268,7 @@
       engine_tag[e] = -1;
     end
     last_bound = ENGINES - 1;
+    discard_count = 0;
   endfunction
 
   function automatic void expect_clear();
@@ -288,6 +303,15 @@
     return -1;
   endfunction
 
+  // Disabled and NO_ENGINE patches share one discard slot per engine. A patch that
+  // finds every slot taken keeps no slot, so its later beats are UNBOUND.
+  function automatic void take_discard_slot(logic [7:0] tag, logic last);
+    if (!last && discard_count < ENGINES) begin
+      tag_dropping[tag] = 1'b1;
+      discard_count++;
+    end
+  endfunction
+
   // A beat accepted at the port, as the binding rules of the intake treat it
   function automatic void model_accept(logic [7:0] tag, logic first, logic last, logic [1:0] next_seen, int patch);
     int e;
@@ -298,11 +322,21 @@
       end else if (!enable_model) begin
         model_dropped++;
         model_error[ERR_DISABLED] = 1'b1;
-        tag_dropping[tag] = !last;
+        take_discard_slot(tag, last);
       end else begin
         e = next_free_engine();
         if (e < 0) begin
-          fail($sformatf("bench sent a first beat (tag %0d) with no engine free", tag));
+          no_engine_drops++;
+          lookahead_edge = cyc;
+          lookahead_quiet = 1'b1;
+          lookahead_next = 2'((last_bound + 1) % ENGINES);
+          model_dropped++;
+          model_error[ERR_NO_ENGINE] = 1'b1;
+          take_discard_slot(tag, last);
+          if (!no_engine_case) begin
+            fail($sformatf("first beat of tag %0d accepted with %0d patches open, outside a NO_ENGINE case", tag, ENGINES));
+            $error("first beat of tag %0d accepted with every engine bound in traffic that keeps the open-patch rule", tag);
+          end
           return;
         end
         next_checks++;
@@ -327,8 +361,10 @@
         end
       end else if (tag_dropping[tag]) begin
         model_dropped++;
-        if (last)
+        if (last) begin
           tag_dropping[tag] = 1'b0;
+          discard_count--;
+        end
       end else begin
         model_dropped++;
         model_error[ERR_UNBOUND] = 1'b1;
@@ -409,8 +445,18 @@
     if (cyc == probe_word_edge)
       probe_bs_valid = bs_valid === 1'b1;
 
+    // In the cycle of the drop the dropped beat still counts as one that waits
+    if (checks_on && lookahead_checks && cyc == lookahead_edge + 1 && (syn_room !== 4'b0 || syn_next !== lookahead_next))
+      fail($sformatf("cycle of a NO_ENGINE drop: syn_room %b syn_next %0d, expected 0000 and %0d", syn_room, syn_next, lookahead_next));
+    if (checks_on && lookahead_checks && lookahead_quiet && cyc == lookahead_edge + 2
+        && (syn_room !== 4'((1 << ENGINES) - 1) || syn_next !== lookahead_next))
+      fail($sformatf("cycle after a NO_ENGINE drop, engines idle: syn_room %b syn_next %0d, expected %b and %0d",
+                     syn_room, syn_next, 4'((1 << ENGINES) - 1), lookahead_next));
+
     // Syntax link
     if (syn_valid === 1'b1 && syn_ready === 1'b1) begin
+      if (cyc == lookahead_edge + 1)
+        lookahead_quiet = 1'b0;
       last_accept_cyc = cyc;
       if (first_accept_cyc < 0)
         first_accept_cyc = cyc;
@@ -751,8 +797,8 @@
     end
   end
 
-  `include "tb/aec_tb_tasks.svh"
-  `include "tb/aec_tb_runs.svh"
+  `include "build/eco1/src/tb/aec_tb_tasks.svh"
+  `include "build/eco1/src/tb/aec_tb_runs.svh"
 
   // Start-up and run selection
   initial begin
@@ -820,6 +866,12 @@
     model_dropped = 0;
     model_error = '0;
     next_checks = 0;
+    no_engine_case = 1'b0;
+    no_engine_drops = 0;
+    lookahead_checks = 1'b0;
+    lookahead_quiet = 1'b0;
+    lookahead_edge = -10;
+    lookahead_next = '0;
     exp_pending = 0;
     exp_on_accept = 1'b0;
     last_accept_cyc = -1;
diff -ru a/tb/aec_tb_runs.svh b/tb/aec_tb_runs.svh
--- a/tb/aec_tb_runs.svh
+++ b/tb/aec_tb_runs.svh
@@ -46,6 +46,61 @@
     return 255 - skip;
   endfunction
 
+  // Patches that hold every engine, for the NO_ENGINE cases
+  int holder_patch [ENGINES];
+  int holder_tag [ENGINES];
+  int spare_tag_index = 29;
+
+  function automatic int spare_tag(int id);
+    spare_tag_index++;
+    return unused_tag(id, spare_tag_index);
+  endfunction
+
+  function automatic item_t marked_beat(int p, int tag, bit first, bit last);
+    item_t item;
+    item = make_item(beat_mem[patch_first_beat[p]], -1);
+    item.beat[271:264] = 8'(tag);
+    item.beat[261] = first;
+    item.beat[260] = last;
+    return item;
+  endfunction
+
+  // First beats of three-beat patches under new tags, one for each engine
+  task automatic open_holders(int id);
+    int found;
+    found = 0;
+    for (int p = case_patch_base[id]; p < case_patch_base[id] + case_patch_count[id] && found < ENGINES; p++) begin
+      if (patch_beat_total[p] == 3 && patch_word_total[p] > 0) begin
+        holder_patch[found] = p;
+        holder_tag[found] = spare_tag(id);
+        push_patch_part(p, holder_tag[found], 0, 0);
+        found++;
+      end
+    end
+    if (found < ENGINES)
+      fail($sformatf("case %s holds fewer than %0d patches of three beats", case_names[id], ENGINES));
+  endtask
+
+  task automatic close_holders();
+    for (int h = 0; h < ENGINES; h++)
+      push_patch_part(holder_patch[h], holder_tag[h], 1, 2);
+  endtask
+
+  // Status against the value that the case expects, and the bench model against both
+  task automatic check_drop_status(logic [31:0] error_bits, int dropped, string what);
+    check_reg(REG_ERROR, error_bits, {"ERROR ", what});
+    check_reg(REG_DROPPED, 32'(dropped), {"DROPPED ", what});
+    if (model_dropped != dropped || 32'(model_error) != error_bits)
+      fail($sformatf("bench model %s: ERROR 0x%02h DROPPED %0d, the case expects 0x%02h and %0d",
+                     what, model_error, model_dropped, error_bits, dropped));
+  endtask
+
+  task automatic clear_status();
+    check_error_clear();
+    reg_write(REG_MON_CLEAR, 32'h1);
+    model_dropped = 0;
+  endtask
+
   // Elements whose engine's output stalled are not measured, so every record stays within the bound
   task automatic check_latency_bound(string what);
     logic [31:0] data;
@@ -58,7 +113,7 @@
   endtask
 
   task automatic check_error_clear();
-    reg_write(REG_ERROR, 32'h1F);
+    reg_write(REG_ERROR, 32'h3F);
     check_reg(REG_ERROR, 32'h0, "ERROR after writing 1 to every bit");
     model_error = '0;
   endtask
@@ -184,6 +239,7 @@
     $display("stalls: %0d cycles with a beat waiting, %0d cycles with a word waiting", beats_waited, words_waited);
     if (beats_waited == 0 || words_waited == 0)
       fail("no beat waited in the skid register or no word waited for bs_ready");
+    check_no_engine_quiet("after the stalls traffic");
   endtask
 
   task automatic run_single();
@@ -354,6 +410,7 @@
     $display("FIGURE latency_max_cycles %0d", worst);
     if (worst > 10)
       fail($sformatf("latency %0d exceeds the bound of 10", worst));
+    check_no_engine_quiet("after the latency traffic");
   endtask
 
   // Errors of the case, then each event alone, the enable at 0 and W1C
@@ -387,7 +444,7 @@
 
     // W1C one bit at a time
     reg_read(REG_ERROR, seen);
-    for (int bit_index = 0; bit_index < 5; bit_index++) begin
+    for (int bit_index = 0; bit_index < 6; bit_index++) begin
       if (seen[bit_index]) begin
         reg_write(REG_ERROR, 32'(1) << bit_index);
         seen[bit_index] = 1'b0;
@@ -551,8 +608,319 @@
       check_reg(REG_ERROR, 32'(1) << ERR_OUTSIDE, "ERROR after one element outside the patch");
       check_error_clear();
     end
+
+    errors_height(clean);
+    check_no_engine_quiet("after the errors traffic");
+    errors_no_engine(clean);
   endtask
 
+  // OUTSIDE on each engine at both sides of the height limit: the first row
+  // outside for heights 1 and 2, the last row inside for every power of two.
+  // The probe CU is first in its patch, so its words do not depend on the row.
+  task automatic errors_height(int clean);
+    int heights [$];
+    int rows [$];
+    int probe;
+    int tags [ENGINES];
+    logic [31:0] data;
+
+    probe = -1;
+    for (int p = case_patch_base[clean]; p < case_patch_base[clean] + case_patch_count[clean] && probe < 0; p++) begin
+      logic [255:0] data_bits;
+      data_bits = beat_mem[patch_first_beat[p]][255:0];
+      if (patch_beat_total[p] == 1 && patch_word_total[p] > 0 && data_bits[31:28] == 4'd2 && data_bits[255:32] == '0)
+        probe = p;
+    end
+    if (probe < 0) begin
+      fail("the latency case holds no patch of a single CU element");
+      return;
+    end
+    heights = '{1, 2};
+    rows = '{1, 2};
+    for (int b = 0; b <= 10; b++) begin
+      heights.push_back(1 << b);
+      rows.push_back((1 << b) - 1);
+    end
+    for (int e = 0; e < ENGINES; e++)
+      tags[e] = spare_tag(clean);
+
+    // Consecutive single-beat patches take the engines in turn
+    for (int i = 0; i < heights.size(); i++) begin
+      reg_write(REG_HEIGHT, 32'(heights[i]));
+      reg_write(REG_COMMIT, 32'h1);
+      for (int e = 0; e < ENGINES; e++) begin
+        item_t item;
+        push_patch_part(probe, tags[e], 0, 0);
+        item = src_q[src_q.size() - 1];
+        item.beat[13:4] = 10'(rows[i]);
+        src_q[src_q.size() - 1] = item;
+        wait_drain(5000);
+        reg_read(REG_ERROR, data);
+        if (data[ERR_OUTSIDE] !== 1'(rows[i] >= heights[i]))
+          fail($sformatf("engine %0d, height %0d, row %0d: OUTSIDE %b, expected %0d",
+                         last_bound, heights[i], rows[i], data[ERR_OUTSIDE], rows[i] >= heights[i]));
+        if (data[ERR_OUTSIDE] !== 1'b0)
+          reg_write(REG_ERROR, 32'(1) << ERR_OUTSIDE);
+      end
+    end
+    reg_write(REG_HEIGHT, case_meta[clean][4]);
+    reg_write(REG_COMMIT, 32'h1);
+    check_reg(REG_ERROR, 32'h0, "ERROR after the height limits");
+  endtask
+
+  // More patches opened than there are engines
+  task automatic errors_no_engine(int clean);
+    localparam logic [31:0] NO_ENGINE = 32'(1) << ERR_NO_ENGINE;
+    localparam logic [31:0] UNBOUND = 32'(1) << ERR_UNBOUND;
+    int extra;
+    int pair;
+    int single;
+    int holder_like;
+    int extra_tag;
+    int follow_tag;
+    int extra_tags [ENGINES + 1];
+    int dropped;
+    int drops_before;
+    int drops_counted;
+
+    extra = find_patch(clean, 4, 4, -1);
+    pair = find_patch(clean, 2, 2, -1);
+    single = find_patch(clean, 1, 1, -1);
+    holder_like = find_patch(clean, 3, 3, -1);
+    if (extra < 0 || pair < 0 || single < 0 || holder_like < 0) begin
+      fail("the latency case lacks a patch of one, two, three or four beats");
+      return;
+    end
+    bs_mode = BS_ALWAYS;
+    exp_on_accept = 1'b1;
+    src_obey_room = 1'b0;
+    src_gap_percent = 0;
+    clear_status();
+    no_engine_case = 1'b1;
+    drops_before = no_engine_drops;
+    drops_counted = 0;
+
+    // A fifth patch among the open ones: its first beat is taken and flagged,
+    // its later beats are dropped quietly while the open patches go on
+    open_holders(clean);
+    extra_tag = spare_tag(clean);
+    push_patch_part(extra, extra_tag, 0, 0);
+    push_patch_part(holder_patch[0], holder_tag[0], 1, 1);
+    push_patch_part(extra, extra_tag, 1, 2);
+    push_patch_part(holder_patch[1], holder_tag[1], 1, 1);
+    wait_sent(2000);
+    wait_cycles(20);
+    drops_counted += 1;
+    dropped = 3;
+    check_drop_status(NO_ENGINE, dropped, "after a fifth patch and two of its later beats");
+
+    // Its last beat frees the tag, the open patches end and new patches are coded
+    push_patch_part(extra, extra_tag, 3, 3);
+    push_patch_part(holder_patch[0], holder_tag[0], 2, 2);
+    push_patch_part(pair, extra_tag, 0, 1);
+    push_patch_part(holder_patch[1], holder_tag[1], 2, 2);
+    for (int h = 2; h < ENGINES; h++)
+      push_patch_part(holder_patch[h], holder_tag[h], 1, 2);
+    push_patch_part(single, spare_tag(clean), 0, 0);
+    wait_drain(50000);
+    dropped += 1;
+    check_drop_status(NO_ENGINE, dropped, "after the fifth patch ended and new patches were coded");
+
+    // A last beat just ahead of a first beat frees its engine in time, one just behind does not
+    clear_status();
+    open_holders(clean);
+    follow_tag = spare_tag(clean);
+    push_patch_part(holder_patch[0], holder_tag[0], 1, 2);
+    push_patch_part(holder_like, follow_tag, 0, 0);
+    push_patch_part(single, spare_tag(clean), 0, 0);
+    push_patch_part(holder_patch[1], holder_tag[1], 1, 2);
+    push_patch_part(holder_like, follow_tag, 1, 2);
+    for (int h = 2; h < ENGINES; h++)
+      push_patch_part(holder_patch[h], holder_tag[h], 1, 2);
+    wait_drain(50000);
+    drops_counted += 1;
+    check_drop_status(NO_ENGINE, 1, "after first beats just behind and just ahead of a last beat");
+
+    // Every discard slot taken: the later beats of one more patch are UNBOUND
+    clear_status();
+    open_holders(clean);
+    for (int k = 0; k <= ENGINES; k++) begin
+      extra_tags[k] = spare_tag(clean);
+      push_patch_part(extra, extra_tags[k], 0, 0);
+    end
+    push_patch_part(extra, extra_tags[ENGINES], 1, 3);
+    for (int k = 0; k < ENGINES; k++)
+      push_patch_part(extra, extra_tags[k], 1, 3);
+    close_holders();
+    wait_drain(50000);
+    drops_counted += ENGINES + 1;
+    check_drop_status(NO_ENGINE | UNBOUND, (ENGINES + 1) * patch_beat_total[extra],
+                      "after one patch more than there are discard slots, every engine bound");
+
+    // Slots are shared with disabled patches, and a slot is free again after its last beat
+    clear_status();
+    open_holders(clean);
+    for (int k = 0; k < ENGINES - 1; k++) begin
+      extra_tags[k] = spare_tag(clean);
+      push_patch_part(extra, extra_tags[k], 0, 0);
+    end
+    wait_sent(2000);
+    reg_write(REG_CTRL, 32'h0);
+    enable_model = 1'b0;
+    extra_tags[ENGINES - 1] = spare_tag(clean);
+    push_patch_part(extra, extra_tags[ENGINES - 1], 0, 0);
+    wait_sent(2000);
+    reg_write(REG_CTRL, 32'h1);
+    wait_cycles(8);
+    enable_model = 1'b1;
+    extra_tags[ENGINES] = spare_tag(clean);
+    push_patch_part(pair, extra_tags[ENGINES], 0, 1);
+    for (int k = 0; k < ENGINES; k++)
+      push_patch_part(extra, extra_tags[k], 1, 3);
+    wait_sent(2000);
+    wait_cycles(20);
+    drops_counted += ENGINES;
+    check_drop_status(NO_ENGINE | (32'(1) << ERR_DISABLED) | UNBOUND, ENGINES * patch_beat_total[extra] + patch_beat_total[pair],
+                      "after NO_ENGINE patches and a disabled one in every slot and one more patch");
+    clear_status();
+    push_patch_part(pair, spare_tag(clean), 0, 1);
+    wait_sent(2000);
+    wait_cycles(20);
+    drops_counted += 1;
+    check_drop_status(NO_ENGINE, 2, "after a patch of two beats that found a discard slot free again");
+
+    // With every engine bound a busy tag still gives TAG_REUSE and the enable at 0 DISABLED
+    clear_status();
+    src_q.push_back(marked_beat(single, holder_tag[0], 1'b1, 1'b1));
+    wait_sent(2000);
+    wait_cycles(20);
+    check_drop_status(32'(1) << ERR_TAG_REUSE, 1, "after a first beat on a busy tag with every engine bound");
+    clear_status();
+    reg_write(REG_CTRL, 32'h0);
+    enable_model = 1'b0;
+    push_patch_part(single, spare_tag(clean), 0, 0);
+    wait_sent(2000);
+    wait_cycles(20);
+    check_drop_status(32'(1) << ERR_DISABLED, 1, "after a first beat with the enable at 0 and every engine bound");
+    reg_write(REG_CTRL, 32'h1);
+    wait_cycles(8);
+    enable_model = 1'b1;
+
+    // W1C of NO_ENGINE clears only that bit, and W1C of the others leaves it
+    clear_status();
+    push_patch_part(single, spare_tag(clean), 0, 0);
+    src_q.push_back(marked_beat(single, spare_tag(clean), 1'b0, 1'b0));
+    wait_sent(2000);
+    wait_cycles(20);
+    drops_counted += 1;
+    check_drop_status(NO_ENGINE | UNBOUND, 2, "after a NO_ENGINE drop and an UNBOUND beat");
+    reg_write(REG_ERROR, NO_ENGINE);
+    check_reg(REG_ERROR, UNBOUND, "ERROR after writing 1 to NO_ENGINE alone");
+    push_patch_part(single, spare_tag(clean), 0, 0);
+    wait_sent(2000);
+    wait_cycles(20);
+    drops_counted += 1;
+    check_reg(REG_ERROR, NO_ENGINE | UNBOUND, "ERROR after one more NO_ENGINE drop");
+    reg_write(REG_ERROR, 32'h1F);
+    check_reg(REG_ERROR, NO_ENGINE, "ERROR after writing 1 to bits 4 to 0");
+    reg_write(REG_MON_CLEAR, 32'h1);
+    model_dropped = 0;
+    check_reg(REG_DROPPED, 32'h0, "DROPPED after MON_CLEAR");
+    check_reg(REG_ERROR, NO_ENGINE, "ERROR after MON_CLEAR");
+    reg_write(REG_ERROR, NO_ENGINE);
+    check_reg(REG_ERROR, 32'h0, "ERROR after writing 1 to NO_ENGINE");
+    model_error = '0;
+
+    sweep_clear_against_drop(clean, drops_counted);
+
+    close_holders();
+    wait_drain(50000);
+    check_reg(REG_ERROR, NO_ENGINE | UNBOUND, "ERROR after the clear sweep");
+    check_reg(REG_DROPPED, 32'(model_dropped), "DROPPED after the clear sweep");
+    if (no_engine_drops - drops_before != drops_counted)
+      fail($sformatf("bench model saw %0d NO_ENGINE drops in the errors run, the cases made %0d",
+                     no_engine_drops - drops_before, drops_counted));
+    no_engine_case = 1'b0;
+    check_error_clear();
+    $display("errors: %0d first beats dropped with every engine bound", drops_counted);
+  endtask
+
+  // A W1C of bits 0 and 5 swept across an UNBOUND beat and a NO_ENGINE beat one
+  // cycle behind it. Beats are decided in port order, so exactly one offset puts
+  // the NO_ENGINE event in the cycle of the clear and leaves ERROR at NO_ENGINE
+  // alone: the event wins there, while the UNBOUND event a cycle earlier is cleared.
+  task automatic sweep_clear_against_drop(int id, inout int drops_counted);
+    logic [1:0] outcome [$];
+    int single;
+    int unbound_tag;
+    int meets;
+    bit ordered;
+
+    single = find_patch(id, 1, 1, -1);
+    unbound_tag = spare_tag(id);
+    lookahead_checks = 1'b1;
+    for (int offset = -4; offset <= 16; offset++) begin
+      longint cfg_base;
+      longint clk_base;
+      longint write_edge;
+      logic [31:0] data;
+
+      axi_idle_wait();
+      cfg_base = cfg_cyc;
+      clk_base = cfg_clk ? cyc : cyc - 1;
+      aw_edge = -1;
+      w_edge = -1;
+      b_edge = -1;
+      aw_addr_req = REG_ERROR;
+      w_data_req = (32'(1) << ERR_NO_ENGINE) | (32'(1) << ERR_UNBOUND);
+      w_strb_req = 4'hF;
+      aw_at = cfg_base + 6;
+      w_at = cfg_base + 6;
+      aw_req = 1'b1;
+      w_req = 1'b1;
+      b_wait = 1'b1;
+      write_edge = clk_base + 2 * (aw_at - cfg_base);
+
+      src_q.push_back(marked_beat(single, unbound_tag, 1'b0, 1'b0));
+      src_q.push_back(marked_beat(single, spare_tag(id), 1'b1, 1'b1));
+      src_resume_at = write_edge + offset;
+      axi_wait_done("W1C of ERROR beside a drop", REG_ERROR);
+      if (b_resp !== 2'b00)
+        fail($sformatf("W1C of ERROR beside a drop: response %b", b_resp));
+      wait_sent(200);
+      if (last_accept_cyc != write_edge + offset + 1)
+        fail($sformatf("clear sweep: NO_ENGINE beat planned for clk edge %0d was accepted at %0d", write_edge + offset + 1, last_accept_cyc));
+      wait_cycles(20);
+      drops_counted += 1;
+      reg_read(REG_ERROR, data);
+      $display("errors: W1C offered at clk edge %0d, UNBOUND beat at %0d, NO_ENGINE beat at %0d, ERROR 0x%02h",
+               write_edge, write_edge + offset, write_edge + offset + 1, data);
+      outcome.push_back({data[ERR_NO_ENGINE], data[ERR_UNBOUND]});
+    end
+    src_resume_at = 0;
+    lookahead_checks = 1'b0;
+
+    meets = 0;
+    ordered = outcome[0] == 2'b00 && outcome[outcome.size() - 1] == 2'b11;
+    for (int i = 0; i < outcome.size(); i++) begin
+      if (outcome[i] == 2'b10)
+        meets++;
+      if (outcome[i] == 2'b01 || (i > 0 && (outcome[i - 1] & ~outcome[i]) != 2'b00))
+        ordered = 1'b0;
+    end
+    if (!ordered || meets != 1)
+      fail($sformatf("clear sweep: %0d offsets left NO_ENGINE set and UNBOUND clear, expected exactly 1, outcomes %s",
+                     meets, outcome_text(outcome)));
+  endtask
+
+  function automatic string outcome_text(logic [1:0] outcome [$]);
+    string text;
+    text = "";
+    foreach (outcome[i])
+      text = {text, $sformatf("%b%b ", outcome[i][1], outcome[i][0])};
+    return text;
+  endfunction
+
   // Core reset alone in mid-traffic, a beat and a word offered in each phase
   task automatic run_reset_core();
     int id;
@@ -671,7 +1039,7 @@
       check_reg(REG_ENGINE + 12'(16 * e + 8), 32'h0, $sformatf("LATENCY of engine %0d in core reset", e));
       check_reg(REG_ENGINE + 12'(16 * e + 12), 32'h200, $sformatf("STATE of engine %0d in core reset", e));
     end
-    reg_write(REG_ERROR, 32'h1F);
+    reg_write(REG_ERROR, 32'h3F);
     reg_write(REG_MON_CLEAR, 32'h1);
     reg_write(REG_WIDTH, case_meta[clean][3]);
     reg_write(REG_HEIGHT, case_meta[clean][4]);
@@ -693,6 +1061,8 @@
         fail($sformatf("BINS of engine %0d after the clean case: expected %0d, read %0d", e, case_meta[clean][6 + e], data));
     end
     $display("reset_core: %0d resets, %0d words of cut patches ignored", core_resets_seen, cut_words);
+    check_no_engine_quiet("after the reset_core traffic");
+    reset_core_no_engine();
 
     // Test mode, entered with both resets held: each internal reset follows its port at once
     begin
@@ -714,7 +1084,7 @@
       // cfg_rst_n high alone: the CSR answers and the core still reads as in reset
       cfg_rise_at = cfg_cyc + 2;
       wait_until_cfg_cycle(cfg_cyc + 4);
-      check_reg(REG_ID, {16'hAEC3, 8'h01, 8'(ENGINES)}, "ID in test mode with rst_n low");
+      check_id(REG_ID, "ID in test mode with rst_n low");
       check_reg(REG_DROPPED, 32'h0, "DROPPED in test mode with rst_n low");
       check_reg(REG_ENGINE, 32'h0, "BINS of engine 0 in test mode with rst_n low");
       check_reg(REG_ENGINE + 12'hC, 32'h200, "STATE of engine 0 in test mode with rst_n low");
@@ -738,6 +1108,72 @@
     end
   endtask
 
+  // Core reset alone while a NO_ENGINE patch is discarded. A second such first
+  // beat is taken at the last edge before syn_ready falls and is lost in the reset.
+  task automatic reset_core_no_engine();
+    int spare;
+    int extra;
+    int fresh;
+    int extra_tag;
+    longint fall_edge;
+    longint rise_edge;
+
+    load_case("latency", spare);
+    if (spare < 0)
+      return;
+    extra = find_patch(spare, 4, 4, -1);
+    fresh = find_patch(spare, 3, 3, -1);
+    if (extra < 0 || fresh < 0) begin
+      fail("the latency case lacks a patch of three or four beats");
+      return;
+    end
+    configure(spare, 8);
+    clear_status();
+    exp_on_accept = 1'b1;
+    src_obey_room = 1'b0;
+    src_resume_at = 0;
+    bs_mode = BS_ALWAYS;
+    no_engine_case = 1'b1;
+
+    open_holders(spare);
+    extra_tag = spare_tag(spare);
+    push_patch_part(extra, extra_tag, 0, 1);
+    wait_sent(2000);
+    wait_cycles(20);
+    check_drop_status(32'(1) << ERR_NO_ENGINE, 2, "before the core reset");
+
+    // A new patch and the rest of the discarded one wait through the reset
+    core_reset(30, fall_edge, rise_edge);
+    src_resume_at = fall_edge + 1;
+    push_patch_part(extra, spare_tag(spare), 0, 0);
+    push_patch_part(fresh, spare_tag(spare), 0, 2);
+    push_patch_part(extra, extra_tag, 2, 3);
+    probe_edge = rise_edge + 3;
+    wait_until_cycle(fall_edge + 2);
+    if (last_accept_cyc != fall_edge + 1)
+      fail($sformatf("first beat offered at edge %0d, the last before syn_ready falls, was accepted at %0d", fall_edge + 1, last_accept_cyc));
+    wait_until_cycle(fall_edge + 8);
+    check_reg(REG_ERROR, 32'h0, "ERROR in core reset after NO_ENGINE drops");
+    check_reg(REG_DROPPED, 32'h0, "DROPPED in core reset after NO_ENGINE drops");
+    wait_until_cycle(rise_edge + 4);
+    if (!probe_syn_valid || !probe_syn_ready)
+      fail($sformatf("beat waiting through the core reset: syn_valid %b syn_ready %b at edge %0d, the first after the release",
+                     probe_syn_valid, probe_syn_ready, rise_edge + 3));
+    src_resume_at = 0;
+    wait_sent(2000);
+    wait_cycles(20);
+    check_drop_status(32'(1) << ERR_UNBOUND, 2, "after the core reset, with the discard slot cleared");
+
+    // The open patches were cut, so their later beats are UNBOUND too
+    close_holders();
+    wait_drain(20000);
+    check_drop_status(32'(1) << ERR_UNBOUND, 2 + 2 * ENGINES, "after the beats of the cut patches");
+    no_engine_case = 1'b0;
+    clear_status();
+    $display("reset_core: NO_ENGINE status cleared by the core reset, beat accepted at edge %0d after the release at %0d",
+             rise_edge + 3, rise_edge);
+  endtask
+
   task automatic wait_sent_current(int limit);
     int guard;
     guard = 0;
@@ -837,8 +1273,11 @@
       check_reg(REG_CTU, 32'h1, $sformatf("CTU after cfg reset %0d", episode));
       if (is_read || taken_edge != rise_edge + 3)
         check_reg(REG_WIDTH, 32'h800, $sformatf("WIDTH after cfg reset %0d", episode));
-      if (is_read && taken_edge == rise_edge + 3 && answer_data !== 32'hAEC3_0104)
-        fail($sformatf("cfg reset %0d: ID read after the release gave 0x%08h", episode, answer_data));
+      if (is_read && taken_edge == rise_edge + 3) begin
+        $display("NOTE id 0x%08h version %0d", answer_data, answer_data[15:8]);
+        if (answer_data !== ID_VALUE)
+          fail($sformatf("cfg reset %0d: ID read after the release gave 0x%08h, expected 0x%08h", episode, answer_data, ID_VALUE));
+      end
       if (!is_read && taken_edge == rise_edge + 3)
         check_reg(REG_WIDTH, value, $sformatf("WIDTH written in the first cycle after cfg reset %0d", episode));
 
@@ -942,6 +1381,106 @@
       end
       wait_drain(2000);
     end
+    check_no_engine_quiet("after the reset_cfg traffic");
+    reset_cfg_no_engine();
+  endtask
+
+  // Configuration reset alone while a NO_ENGINE patch is discarded. Status and
+  // discard slots are kept in the clk domain. A second reset then shows that a
+  // first beat in the first cycle after it is DISABLED with every engine bound.
+  task automatic reset_cfg_no_engine();
+    int spare;
+    int extra;
+    int fresh;
+    int extra_tag;
+    longint fall_edge;
+    longint rise_edge;
+    longint cfg_base;
+    longint clk_base;
+    longint rise_clk;
+    longint first_edge;
+
+    load_case("latency", spare);
+    if (spare < 0)
+      return;
+    extra = find_patch(spare, 4, 4, -1);
+    fresh = find_patch(spare, 3, 3, -1);
+    if (extra < 0 || fresh < 0) begin
+      fail("the latency case lacks a patch of three or four beats");
+      return;
+    end
+    configure(spare, 8);
+    clear_status();
+    exp_on_accept = 1'b1;
+    src_obey_room = 1'b0;
+    src_gap_percent = 0;
+    src_hold_first = 1'b0;
+    src_resume_at = 0;
+    bs_mode = BS_ALWAYS;
+    no_engine_case = 1'b1;
+
+    open_holders(spare);
+    extra_tag = spare_tag(spare);
+    push_patch_part(extra, extra_tag, 0, 1);
+    wait_sent(2000);
+    wait_cycles(20);
+    check_drop_status(32'(1) << ERR_NO_ENGINE, 2, "before the configuration reset");
+
+    // Later beats of the discarded patch in the reset, then ERROR read in the first cycle after it
+    axi_idle_wait();
+    cfg_reset(12, fall_edge, rise_edge);
+    cfg_base = cfg_cyc;
+    clk_base = cfg_clk ? cyc : cyc - 1;
+    rise_clk = clk_base + 2 * (rise_edge - cfg_base);
+    src_resume_at = clk_base + 2 * (fall_edge + 6 - cfg_base);
+    push_patch_part(extra, extra_tag, 2, 3);
+    ar_edge = -1;
+    r_edge = -1;
+    ar_addr_req = REG_ERROR;
+    ar_at = rise_edge + 3;
+    ar_req = 1'b1;
+    r_wait = 1'b1;
+    wait_until_cfg_cycle(rise_edge + 4);
+    axi_wait_done("read of ERROR after the configuration reset", REG_ERROR);
+    if (src_q.size() != 0 || offering || last_accept_cyc >= rise_clk)
+      fail($sformatf("beats offered in the configuration reset were not all accepted in it (last at clk edge %0d, release at %0d)",
+                     last_accept_cyc, rise_clk));
+    if (ar_edge != rise_edge + 3)
+      fail($sformatf("read of ERROR offered at cfg edge %0d, the first after the release, was taken at %0d", rise_edge + 3, ar_edge));
+    if (r_data !== 32'(1) << ERR_NO_ENGINE)
+      fail($sformatf("ERROR read in the first cycle after the configuration reset: expected 0x%02h, read 0x%02h",
+                     32'(1) << ERR_NO_ENGINE, r_data));
+    $display("reset_cfg: ERROR read at cfg edge %0d after the release at %0d gave 0x%02h", ar_edge, rise_edge, r_data);
+    check_drop_status(32'(1) << ERR_NO_ENGINE, 4, "after the configuration reset");
+    check_id(REG_ID, "ID after the configuration reset");
+
+    // Enabled again with every engine still bound, then a second reset and a first beat at once
+    configure(spare, 8);
+    reg_write(REG_ERROR, 32'(1) << ERR_NO_ENGINE);
+    model_error = '0;
+    axi_idle_wait();
+    cfg_reset(12, fall_edge, rise_edge);
+    cfg_base = cfg_cyc;
+    clk_base = cfg_clk ? cyc : cyc - 1;
+    first_edge = clk_base + 2 * (rise_edge + 3 - cfg_base);
+    src_resume_at = first_edge;
+    src_q.push_back(marked_beat(fresh, spare_tag(spare), 1'b1, 1'b1));
+    wait_until_cycle(first_edge + 1);
+    if (last_accept_cyc != first_edge)
+      fail($sformatf("first beat offered at clk edge %0d, the first cycle after the configuration reset, was accepted at %0d",
+                     first_edge, last_accept_cyc));
+    wait_cycles(20);
+    check_drop_status(32'(1) << ERR_DISABLED, 5, "after a first beat in the first cycle after the configuration reset");
+    src_resume_at = 0;
+
+    // Patches bound before the resets finish, a new one is coded once enabled
+    configure(spare, 8);
+    close_holders();
+    push_patch_part(fresh, spare_tag(spare), 0, 2);
+    wait_drain(20000);
+    check_drop_status(32'(1) << ERR_DISABLED, 5, "after the configuration resets and the patches that followed");
+    no_engine_case = 1'b0;
+    clear_status();
   endtask
 
   // Register map
@@ -953,7 +1492,7 @@
     logic [1:0] rresp;
     logic [11:0] unlisted [8];
 
-    check_reg(REG_ID, {16'hAEC3, 8'h01, 8'(ENGINES)}, "ID");
+    check_id(REG_ID, "ID");
     check_reg(REG_CTRL, 32'h0, "CTRL at reset");
     check_reg(REG_WIDTH, 32'd2048, "WIDTH at reset");
     check_reg(REG_HEIGHT, 32'd1024, "HEIGHT at reset");
@@ -1023,7 +1562,7 @@
     end
 
     // Address bits 1:0 are ignored
-    check_reg(12'h001, {16'hAEC3, 8'h01, 8'(ENGINES)}, "ID at address 0x001");
+    check_id(12'h001, "ID at address 0x001");
     check_reg(12'h00B, 32'h3AB, "WIDTH at address 0x00B");
     reg_write(12'h00E, 32'h0BC);
     check_reg(REG_HEIGHT, 32'h0BC, "HEIGHT after a write to address 0x00E");
diff -ru a/tb/aec_tb_tasks.svh b/tb/aec_tb_tasks.svh
--- a/tb/aec_tb_tasks.svh
+++ b/tb/aec_tb_tasks.svh
@@ -268,6 +268,25 @@
       fail($sformatf("%s (0x%03h): expected 0x%08h, read 0x%08h", what, addr, expected, data));
   endtask
 
+  // The log shows which release answered
+  task automatic check_id(logic [11:0] addr, string what);
+    logic [31:0] data;
+    reg_read(addr, data);
+    $display("NOTE id 0x%08h version %0d", data, data[15:8]);
+    if (data !== ID_VALUE)
+      fail($sformatf("%s (0x%03h): expected 0x%08h, read 0x%08h", what, addr, ID_VALUE, data));
+  endtask
+
+  // Traffic that keeps the open-patch rule never sets NO_ENGINE
+  task automatic check_no_engine_quiet(string what);
+    logic [31:0] data;
+    reg_read(REG_ERROR, data);
+    if (data[ERR_NO_ENGINE] !== 1'b0) begin
+      fail($sformatf("ERROR.NO_ENGINE is %b %s", data[ERR_NO_ENGINE], what));
+      $error("ERROR.NO_ENGINE set %s", what);
+    end
+  endtask
+
   // Geometry, commit and enable, as a case asks
   task automatic configure(int id, int settle);
     reg_write(REG_WIDTH, case_meta[id][3]);
@@ -349,6 +368,7 @@
   task automatic check_case_status(int id);
     logic [31:0] data;
     check_reg(REG_ERROR, case_meta[id][10], {"ERROR after case ", case_names[id]});
+    check_no_engine_quiet({"after case ", case_names[id]});
     check_reg(REG_DROPPED, case_meta[id][11], {"DROPPED after case ", case_names[id]});
     if (model_dropped != int'(case_meta[id][11]))
       note($sformatf("bench binding model dropped %0d beats, meta gives %0d", model_dropped, case_meta[id][11]));
