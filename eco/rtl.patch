diff -ru a/rtl/aec.sv b/rtl/aec.sv
--- a/rtl/aec.sv
+++ b/rtl/aec.sv
@@ -122,8 +122,9 @@
   logic unbound_event;
   logic tag_reuse_event;
   logic disabled_event;
-  logic [4:0] error;
-  logic [4:0] error_clear;
+  logic no_engine_event;
+  logic [5:0] error;
+  logic [5:0] error_clear;
   logic [31:0] dropped;
   logic [31:0] window_cycles;
   logic window_open;
@@ -168,7 +169,8 @@
     .drop_event(drop_event),
     .unbound_event(unbound_event),
     .tag_reuse_event(tag_reuse_event),
-    .disabled_event(disabled_event)
+    .disabled_event(disabled_event),
+    .no_engine_event(no_engine_event)
   );
 
   // Coding engines
@@ -245,6 +247,7 @@
     .unbound_event(unbound_event),
     .tag_reuse_event(tag_reuse_event),
     .disabled_event(disabled_event),
+    .no_engine_event(no_engine_event),
     .error_clear(error_clear),
     .mon_clear(mon_clear),
     .error(error),
diff -ru a/rtl/aec_csr.sv b/rtl/aec_csr.sv
--- a/rtl/aec_csr.sv
+++ b/rtl/aec_csr.sv
@@ -37,7 +37,7 @@
   output logic [10:0] cfg_height,
   output logic cfg_ctu,
 
-  input  logic [4:0] error,
+  input  logic [5:0] error,
   input  logic [31:0] dropped,
   input  logic [31:0] window_cycles,
   input  logic [NUM_ENGINES-1:0][31:0] engine_bins,
@@ -48,7 +48,7 @@
   input  logic [NUM_ENGINES-1:0] engine_bound,
   input  logic [NUM_ENGINES-1:0] engine_idle,
 
-  output logic [4:0] error_clear,
+  output logic [5:0] error_clear,
   output logic mon_clear
 );
 
@@ -67,7 +67,7 @@
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
 
-  localparam logic [31:0] ID_VALUE = {16'hAEC3, 8'd1, 8'(NUM_ENGINES)};
+  localparam logic [31:0] ID_VALUE = {16'hAEC3, 8'd2, 8'(NUM_ENGINES)};
 
   // Engine registers at 0x100 + 0x10*e
   function automatic logic engine_address(input logic [11:0] address);
@@ -324,7 +324,7 @@
   assign cfg_ctu = active_ctu_q;
 
   // Clear strobes, one cfg_clk cycle long
-  logic [4:0] error_clear_cfg_q;
+  logic [5:0] error_clear_cfg_q;
   logic mon_clear_cfg_q;
 
   always_ff @(posedge cfg_clk) begin
@@ -335,7 +335,7 @@
       error_clear_cfg_q <= '0;
       mon_clear_cfg_q <= 1'b0;
       if (write_go && write_address_q == ADDR_ERROR && write_strobe_q[0]) begin
-        error_clear_cfg_q <= write_data_q[4:0];
+        error_clear_cfg_q <= write_data_q[5:0];
       end
       if (write_go && write_address_q == ADDR_MON_CLEAR && write_strobe_q[0]) begin
         mon_clear_cfg_q <= write_data_q[0];
@@ -345,7 +345,7 @@
 
   // The strobe spans two clk cycles; pass only its first
   logic strobe_seen_q;
-  logic [4:0] error_clear_q;
+  logic [5:0] error_clear_q;
   logic mon_clear_q;
 
   always_ff @(posedge clk) begin
@@ -355,7 +355,7 @@
       mon_clear_q <= 1'b0;
     end else begin
       strobe_seen_q <= (|error_clear_cfg_q) | mon_clear_cfg_q;
-      error_clear_q <= error_clear_cfg_q & {5{~strobe_seen_q}};
+      error_clear_q <= error_clear_cfg_q & {6{~strobe_seen_q}};
       mon_clear_q <= mon_clear_cfg_q & ~strobe_seen_q;
     end
   end
@@ -374,7 +374,7 @@
   always_comb begin
     status_value = '0;
     case (read_address_q)
-      ADDR_ERROR: status_value = {27'd0, error};
+      ADDR_ERROR: status_value = {26'd0, error};
       ADDR_DROPPED: status_value = dropped;
       ADDR_WINDOW_CYCLES: status_value = window_cycles;
       default: status_value = '0;
diff -ru a/rtl/aec_intake.sv b/rtl/aec_intake.sv
--- a/rtl/aec_intake.sv
+++ b/rtl/aec_intake.sv
@@ -2,6 +2,8 @@
 // it, so syn_ready comes from a flop. In its first cycle in the head a beat is
 // looked up: a first beat binds its tag to the next free engine in round-robin
 // order, a later beat follows its tag, and beats that go nowhere are dropped.
+// A first beat that finds every engine bound is dropped too, and the rest of
+// its patch is discarded like that of a patch opened while disabled.
 // The beat then leaves for its engine's input register (S1) as soon as that
 // engine has one of its two queue credits.
 //
@@ -55,7 +57,8 @@
   output logic drop_event,
   output logic unbound_event,
   output logic tag_reuse_event,
-  output logic disabled_event
+  output logic disabled_event,
+  output logic no_engine_event
 );
 
   localparam logic [1:0] LAST_ENGINE = 2'(NUM_ENGINES - 1);
@@ -187,6 +190,7 @@
   logic drop_unbound;
   logic drop_reuse;
   logic drop_disabled;
+  logic drop_no_engine;
   logic undecided;
 
   assign undecided = head_valid & ~head_decided;
@@ -198,6 +202,7 @@
     drop_unbound = 1'b0;
     drop_reuse = 1'b0;
     drop_disabled = 1'b0;
+    drop_no_engine = 1'b0;
     if (head_first) begin
       if (busy_hit) begin
         decide_drop = 1'b1;
@@ -207,6 +212,9 @@
         drop_disabled = 1'b1;
       end else if (free_found) begin
         decide_send = 1'b1;
+      end else begin
+        decide_drop = 1'b1;
+        drop_no_engine = 1'b1;
       end
     end else begin
       decide_engine = hit_engine;
@@ -248,6 +256,12 @@
   assign unbound_event = head_drop & drop_unbound;
   assign tag_reuse_event = head_drop & drop_reuse;
   assign disabled_event = head_drop & drop_disabled;
+  assign no_engine_event = head_drop & drop_no_engine;
+
+  // Patches whose first beat was dropped with no error of its tag
+  logic drop_patch;
+
+  assign drop_patch = drop_disabled | drop_no_engine;
 
   // Binding table after this cycle
   logic [NUM_ENGINES-1:0] bound_d;
@@ -391,7 +405,7 @@
       last_q <= last_d;
       credit_q <= credit_d;
       for (int e = 0; e < NUM_ENGINES; e++) begin
-        if (head_drop && drop_disabled && !head_last && slot_found && slot_index == 2'(e)) begin
+        if (head_drop && drop_patch && !head_last && slot_found && slot_index == 2'(e)) begin
           discard_valid_q[e] <= 1'b1;
         end else if (head_drop && discard_match[e] && !head_first && head_last) begin
           discard_valid_q[e] <= 1'b0;
@@ -428,7 +442,7 @@
   always_ff @(posedge clk) begin
     bound_tag_q <= bound_tag_d;
     for (int e = 0; e < NUM_ENGINES; e++) begin
-      if (head_drop && drop_disabled && slot_found && slot_index == 2'(e)) begin
+      if (head_drop && drop_patch && slot_found && slot_index == 2'(e)) begin
         discard_tag_q[e] <= head_tag;
       end
     end
diff -ru a/rtl/aec_monitor.sv b/rtl/aec_monitor.sv
--- a/rtl/aec_monitor.sv
+++ b/rtl/aec_monitor.sv
@@ -18,25 +18,27 @@
   input  logic unbound_event,
   input  logic tag_reuse_event,
   input  logic disabled_event,
+  input  logic no_engine_event,
 
-  input  logic [4:0] error_clear,
+  input  logic [5:0] error_clear,
   input  logic mon_clear,
 
-  output logic [4:0] error,
+  output logic [5:0] error,
   output logic [31:0] dropped,
   output logic [31:0] window_cycles,
   output logic window_open
 );
 
   // Sticky errors
-  logic [4:0] error_q;
-  logic [4:0] error_event;
+  logic [5:0] error_q;
+  logic [5:0] error_event;
 
   assign error_event[0] = unbound_event;
   assign error_event[1] = |ev_bad_kind;
   assign error_event[2] = |ev_outside;
   assign error_event[3] = tag_reuse_event;
   assign error_event[4] = disabled_event;
+  assign error_event[5] = no_engine_event;
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
diff -ru a/model/aec_model.py b/model/aec_model.py
--- a/model/aec_model.py
+++ b/model/aec_model.py
@@ -1,5 +1,6 @@
 """Bit-exact reference model of the Hilltop-AEC block."""
 
+import itertools
 import math
 from collections import namedtuple
 
@@ -17,10 +18,6 @@
 PatchCode = namedtuple("PatchCode", "data bins probabilities ideal_bits errors")
 
 
-class LinkDeadlock(Exception):
-    """A first beat waits for an engine that only a later beat can free."""
-
-
 # one engine: a patch from its elements to its bytes
 
 def encode_bins(bins):
@@ -103,33 +100,42 @@
 
 
 def run_stream(beats, geometry, enable=1, num_engines=NUM_ENGINES):
-    """Beats in their order at the port, from rst_n, with one geometry throughout."""
+    """Beats in their order at the port, from rst_n, with one geometry throughout.
+
+    enable is the CTRL enable, one value for every beat or a list with the value at each beat's acceptance.
+    """
     result = StreamResult(num_engines)
     open_patches = {}
-    disabled_tags = set()
+    discard_tags = set()
     used_tags = set()
     engine_free = [True] * num_engines
     last_bound = num_engines - 1
+    enables = itertools.repeat(enable)
+    if isinstance(enable, (list, tuple)):
+        if len(enable) != len(beats):
+            raise ValueError(f"{len(enable)} enables for {len(beats)} beats")
+        enables = enable
 
-    for beat in beats:
+    for beat, enabled in zip(beats, enables):
         # first beat
         if beat.first:
-            if beat.tag in open_patches or beat.tag in disabled_tags:
+            if beat.tag in open_patches or beat.tag in discard_tags:
                 result.errors |= status.TAG_REUSE
                 result.dropped += 1
                 continue
             if beat.tag in used_tags:
                 raise ValueError(f"tag {beat.tag} reused: whether it is still busy depends on timing")
             used_tags.add(beat.tag)
-            if not enable:
-                result.errors |= status.DISABLED
+            engine = next_free_engine(engine_free, last_bound) if enabled else None
+
+            # Patches dropped for DISABLED or NO_ENGINE share the discard slots, one per engine. With every slot
+            # taken, the later beats of the patch find neither a bound tag nor a slot and are dropped as UNBOUND.
+            if engine is None:
+                result.errors |= status.NO_ENGINE if enabled else status.DISABLED
                 result.dropped += 1
-                if not beat.last:
-                    disabled_tags.add(beat.tag)
+                if not beat.last and len(discard_tags) < num_engines:
+                    discard_tags.add(beat.tag)
                 continue
-            engine = next_free_engine(engine_free, last_bound)
-            if engine is None:
-                raise LinkDeadlock(f"first beat of tag {beat.tag} finds every engine bound")
             engine_free[engine] = False
             last_bound = engine
             patch = Patch(beat.tag, engine, geometry)
@@ -141,10 +147,10 @@
             patch = open_patches[beat.tag]
 
         # beat of a dropped patch
-        elif beat.tag in disabled_tags:
+        elif beat.tag in discard_tags:
             result.dropped += 1
             if beat.last:
-                disabled_tags.discard(beat.tag)
+                discard_tags.discard(beat.tag)
             continue
 
         else:
diff -ru a/model/status.py b/model/status.py
--- a/model/status.py
+++ b/model/status.py
@@ -5,3 +5,4 @@
 OUTSIDE = 1 << 2
 TAG_REUSE = 1 << 3
 DISABLED = 1 << 4
+NO_ENGINE = 1 << 5
diff -ru a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -12,7 +12,7 @@
 import gen_cases  # noqa: E402
 from model import status  # noqa: E402
 from model.aec_decoder import DecodeError, decode_patch  # noqa: E402
-from model.aec_model import Beat, LinkDeadlock, encode_patch, pack_words, run_stream  # noqa: E402
+from model.aec_model import Beat, encode_patch, pack_words, run_stream  # noqa: E402
 from model.binarize import BYPASS, REGULAR, TERMINATE, exp_golomb  # noqa: E402
 from model.coder import lps_range  # noqa: E402
 from model.geometry import Geometry  # noqa: E402
@@ -218,10 +218,90 @@
     assert Geometry.from_registers(480, 270, 1) == (480, 270, 1)
 
 
-def test_fifth_open_patch_deadlocks():
-    beats = [Beat(tag, 1, 0, 0) for tag in range(5)]
-    with pytest.raises(LinkDeadlock):
-        run_stream(beats, Geometry(8, 8, 0))
+def open_four():
+    """First beats of tags 0 to 3, which bind every engine."""
+    return [Beat(tag, 1, 0, 0) for tag in range(4)]
+
+
+def close(tags):
+    return [Beat(tag, 0, 1, 0) for tag in tags]
+
+
+def test_fifth_open_patch_dropped_no_engine():
+    beats = open_four() + [Beat(4, 1, 0, 0), Beat(4, 0, 0, 0), Beat(4, 0, 1, 0)] + close(range(4))
+    result = run_stream(beats, Geometry(8, 8, 0))
+    assert [patch.tag for patch in result.patches] == [0, 1, 2, 3]
+    assert result.errors == status.NO_ENGINE
+    assert result.dropped == 3
+
+
+def test_no_engine_single_beat_patch():
+    beats = open_four() + [Beat(4, 1, 1, 0)] + close(range(4))
+    result = run_stream(beats, Geometry(8, 8, 0))
+    assert result.errors == status.NO_ENGINE
+    assert result.dropped == 1
+
+
+def test_engine_freed_by_earlier_last_beat():
+    beats = open_four() + [Beat(1, 0, 1, 0), Beat(4, 1, 0, 0)] + close([0, 2, 3, 4])
+    result = run_stream(beats, Geometry(8, 8, 0))
+    assert [(patch.tag, patch.engine) for patch in result.patches] == [(0, 0), (1, 1), (2, 2), (3, 3), (4, 1)]
+    assert result.errors == 0
+    assert result.dropped == 0
+
+
+def test_engine_freed_by_later_last_beat():
+    beats = open_four() + [Beat(4, 1, 0, 0), Beat(1, 0, 1, 0)] + close([0, 2, 3, 4])
+    result = run_stream(beats, Geometry(8, 8, 0))
+    assert [patch.tag for patch in result.patches] == [0, 1, 2, 3]
+    assert result.errors == status.NO_ENGINE
+    assert result.dropped == 2
+
+
+def test_no_engine_fills_discard_slots():
+    dropped = [10, 11, 12, 13]
+    beats = open_four() + [Beat(tag, 1, 0, 0) for tag in dropped] + [Beat(tag, 0, 0, 0) for tag in dropped]
+    result = run_stream(beats + close(dropped + [0, 1, 2, 3]), Geometry(8, 8, 0))
+    assert result.errors == status.NO_ENGINE
+    assert result.dropped == 12
+
+
+def test_no_engine_without_discard_slot():
+    dropped = [10, 11, 12, 13, 14]
+    beats = open_four() + [Beat(tag, 1, 0, 0) for tag in dropped] + [Beat(14, 0, 0, 0)]
+    result = run_stream(beats + close(dropped + [0, 1, 2, 3]), Geometry(8, 8, 0))
+    assert result.errors == status.NO_ENGINE | status.UNBOUND
+    assert result.dropped == 11
+
+
+def test_discard_slots_shared_with_disabled():
+    beats = open_four() + [Beat(10, 1, 0, 0), Beat(11, 1, 0, 0), Beat(12, 1, 0, 0), Beat(13, 1, 0, 0),
+                           Beat(14, 1, 0, 0), Beat(14, 0, 1, 0), Beat(10, 0, 1, 0), Beat(15, 1, 0, 0)]
+    enable = [1, 1, 1, 1, 0, 0, 1, 1, 1, 1, 1, 1]
+    beats += close([11, 12, 13, 15, 0, 1, 2, 3])
+    result = run_stream(beats, Geometry(8, 8, 0), enable=enable + [1] * 8)
+    assert [patch.tag for patch in result.patches] == [0, 1, 2, 3]
+    assert result.errors == status.DISABLED | status.NO_ENGINE | status.UNBOUND
+    assert result.dropped == 12
+
+
+def test_first_beat_on_discarded_tag():
+    beats = open_four() + [Beat(4, 1, 0, 0), Beat(4, 1, 1, 0), Beat(4, 0, 1, 0)] + close(range(4))
+    result = run_stream(beats, Geometry(8, 8, 0))
+    assert result.errors == status.NO_ENGINE | status.TAG_REUSE
+    assert result.dropped == 3
+
+
+def test_disabled_without_discard_slot():
+    beats = [Beat(tag, 1, 0, 0) for tag in range(5)] + close(range(5))
+    result = run_stream(beats, Geometry(8, 8, 0), enable=0)
+    assert result.errors == status.DISABLED | status.UNBOUND
+    assert result.dropped == 10
+
+
+def test_one_enable_per_beat():
+    with pytest.raises(ValueError, match="7 enables for 8 beats"):
+        run_stream(open_four() + close(range(4)), Geometry(8, 8, 0), enable=[1] * 7)
 
 
 def test_engine_freed_at_last_beat():
