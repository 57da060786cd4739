// Intake unit bench: binding order, syn_next, syn_room, drops and busy tags

module intake_tb;

  localparam int LIMIT_CYCLES = 200000;

  localparam int N = 4;

  logic clk = 1'b0;
  logic reset_n = 1'b0;
  logic syn_valid = 1'b0;
  logic syn_ready;
  logic [255:0] syn_data = '0;
  logic [7:0] syn_patch = '0;
  logic syn_first = 1'b0;
  logic syn_last = 1'b0;
  logic [3:0] syn_room;
  logic [1:0] syn_next;
  logic cfg_enable = 1'b1;
  logic [7:0] now;
  logic [N-1:0] beat_valid;
  logic [N-1:0][255:0] beat_data;
  logic [N-1:0] beat_first;
  logic [N-1:0] beat_last;
  logic [N-1:0][7:0] beat_tag;
  logic [N-1:0][11:0] beat_width;
  logic [N-1:0][10:0] beat_height;
  logic [N-1:0] beat_ctu;
  logic [N-1:0][7:0] beat_stamp;
  logic [N-1:0] beat_measure;
  logic [N-1:0] beat_taken;
  logic [N-1:0] engine_idle;
  logic tag_done_valid = 1'b0;
  logic [7:0] tag_done_tag = '0;
  logic [N-1:0] engine_bound;
  logic [N-1:0][7:0] engine_tag;
  logic drop_event;
  logic unbound_event;
  logic tag_reuse_event;
  logic disabled_event;

  aec_intake #(.NUM_ENGINES(N)) dut (
    .clk(clk), .reset_n(reset_n), .handshake_enable(1'b1), .scan_en(1'b0),
    .syn_valid(syn_valid), .syn_ready(syn_ready), .syn_data(syn_data), .syn_patch(syn_patch),
    .syn_first(syn_first), .syn_last(syn_last), .syn_room(syn_room), .syn_next(syn_next),
    .cfg_enable(cfg_enable), .cfg_width(12'd100), .cfg_height(11'd50), .cfg_ctu(1'b1),
    .now(now), .beat_valid(beat_valid), .beat_data(beat_data), .beat_first(beat_first),
    .beat_last(beat_last), .beat_tag(beat_tag), .beat_width(beat_width), .beat_height(beat_height),
    .beat_ctu(beat_ctu), .beat_stamp(beat_stamp), .beat_measure(beat_measure),
    .beat_taken(beat_taken), .engine_idle(engine_idle),
    .tag_done_valid(tag_done_valid), .tag_done_tag(tag_done_tag),
    .engine_bound(engine_bound), .engine_tag(engine_tag),
    .drop_event(drop_event), .unbound_event(unbound_event),
    .tag_reuse_event(tag_reuse_event), .disabled_event(disabled_event)
  );

  always #5 clk = ~clk;

  int errors = 0;
  int cycle = 0;

  // Engine model: two-entry queue, each beat holds the engine for `hold` cycles
  int queue_count [N];
  int busy_timer [N];
  int hold [N];
  logic [N-1:0] taken_d;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      engine_idle[e] = queue_count[e] == 0;
    end
  end

  assign beat_taken = taken_d;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int e = 0; e < N; e++) begin
      automatic int count = queue_count[e];
      automatic logic take = 1'b0;
      if (count > 0) begin
        if (busy_timer[e] >= hold[e]) begin
          take = 1'b1;
          count = count - 1;
          busy_timer[e] <= 0;
        end else begin
          busy_timer[e] <= busy_timer[e] + 1;
        end
      end else begin
        busy_timer[e] <= 0;
      end
      if (beat_valid[e]) begin
        count = count + 1;
        if (count > 2) begin
          $display("ERROR cycle %0d: engine %0d queue overflow", cycle, e);
          errors++;
        end
      end
      queue_count[e] <= count;
      taken_d[e] <= take;
    end
  end

  // Reference binding model, updated at each accepted beat in port order
  logic ref_bound [N];
  logic [7:0] ref_tag [N];
  int ref_last;
  logic ref_busy [256];
  logic ref_discard [256];
  int expected_dropped;
  int expected_unbound;
  int expected_reuse;
  int expected_disabled;
  int seen_dropped;
  int seen_unbound;
  int seen_reuse;
  int seen_disabled;

  // Expected beats per engine, in order
  typedef struct packed {
    logic [7:0] tag;
    logic first;
    logic last;
    logic [31:0] serial;
    int accepted;
    logic compliant;
  } beat_t;

  beat_t expected [N][$];
  int serial = 0;
  int delivered = 0;

  function automatic int next_free_ref();
    for (int step = 1; step <= N; step++) begin
      automatic int e = (ref_last + step) % N;
      if (!ref_bound[e]) begin
        return e;
      end
    end
    return -1;
  endfunction

  // Merge model: release a tag some cycles after its last beat reached S1
  int release_at [$];
  logic [7:0] release_tag [$];
  logic auto_release = 1'b1;

  always @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      if (auto_release && beat_valid[e] && beat_last[e]) begin
        release_at.push_back(cycle + 10 + $urandom_range(20));
        release_tag.push_back(beat_tag[e]);
      end
    end
  end

  always @(negedge clk) begin
    if (auto_release) begin
      tag_done_valid <= 1'b0;
      for (int i = 0; i < release_at.size(); i++) begin
        if (release_at[i] <= cycle) begin
          tag_done_valid <= 1'b1;
          tag_done_tag <= release_tag[i];
          release_at.delete(i);
          release_tag.delete(i);
          break;
        end
      end
    end
  end

  // Check outputs and handshakes at each edge
  logic offered_with_room;
  logic check_next;
  logic held = 1'b0;

  always @(posedge clk) begin
    held <= syn_valid && !syn_ready;
  end

  always @(posedge clk) begin
    if (reset_n) begin
      if (tag_done_valid) ref_busy[tag_done_tag] = 1'b0;
      if (drop_event) seen_dropped++;
      if (unbound_event) seen_unbound++;
      if (tag_reuse_event) seen_reuse++;
      if (disabled_event) seen_disabled++;

      for (int e = 0; e < N; e++) begin
        if (beat_valid[e]) begin
          if (expected[e].size() == 0) begin
            $display("ERROR cycle %0d: unexpected beat on engine %0d tag %0d", cycle, e, beat_tag[e]);
            errors++;
          end else begin
            automatic beat_t b = expected[e].pop_front();
            if (b.tag != beat_tag[e] || b.first != beat_first[e] || b.last != beat_last[e] || beat_data[e][31:0] != b.serial) begin
              $display("ERROR cycle %0d: engine %0d got tag %0d serial %0d, expected tag %0d serial %0d",
                       cycle, e, beat_tag[e], beat_data[e][31:0], b.tag, b.serial);
              errors++;
            end
            if (b.compliant && cycle != b.accepted + 2) begin
              $display("ERROR cycle %0d: compliant beat serial %0d accepted at %0d reached S1 late", cycle, b.serial, b.accepted);
              errors++;
            end
            if (beat_first[e] && (beat_width[e] != 12'd100 || beat_height[e] != 11'd50)) begin
              $display("ERROR cycle %0d: geometry not sampled", cycle);
              errors++;
            end
            delivered++;
          end
        end
      end

      if (syn_valid && offered_with_room && !syn_ready) begin
        $display("ERROR cycle %0d: beat offered with room but syn_ready is 0", cycle);
        errors++;
      end

      if (syn_valid && syn_ready) begin
        automatic int engine = -1;
        if (syn_first) begin
          if (ref_busy[syn_patch] || ref_discard[syn_patch]) begin
            expected_reuse++;
            expected_dropped++;
          end else if (!cfg_enable) begin
            expected_disabled++;
            expected_dropped++;
            if (!syn_last) ref_discard[syn_patch] = 1'b1;
          end else begin
            engine = next_free_ref();
            if (engine < 0) begin
              $display("ERROR cycle %0d: bench opened too many patches", cycle);
              errors++;
            end else begin
              if (check_next && syn_next != 2'(engine)) begin
                $display("ERROR cycle %0d: syn_next %0d but first beat binds to %0d", cycle, syn_next, engine);
                errors++;
              end
              ref_busy[syn_patch] = 1'b1;
              ref_last = engine;
              ref_bound[engine] = !syn_last;
              ref_tag[engine] = syn_patch;
            end
          end
        end else begin
          for (int e = 0; e < N; e++) begin
            if (ref_bound[e] && ref_tag[e] == syn_patch) engine = e;
          end
          if (engine >= 0) begin
            if (syn_last) ref_bound[engine] = 1'b0;
          end else if (ref_discard[syn_patch]) begin
            expected_dropped++;
            if (syn_last) ref_discard[syn_patch] = 1'b0;
          end else begin
            expected_unbound++;
            expected_dropped++;
          end
        end
        if (engine >= 0) begin
          automatic beat_t b;
          b.tag = syn_patch;
          b.first = syn_first;
          b.last = syn_last;
          b.serial = syn_data[31:0];
          b.accepted = cycle;
          b.compliant = offered_with_room;
          expected[engine].push_back(b);
        end
      end
    end
  end

  // Neighbor: open patches with their own tags, interleave beats
  int mode_obey_room;
  int open_count;
  logic [7:0] open_tag [N];
  int open_left [N];
  logic open_valid [N];
  int next_tag_value = 1;

  task automatic drive_idle();
    syn_valid <= 1'b0;
    offered_with_room <= 1'b0;
  endtask

  task automatic offer(input logic [7:0] tag, input logic first, input logic last, input logic with_room);
    syn_valid <= 1'b1;
    syn_patch <= tag;
    syn_first <= first;
    syn_last <= last;
    syn_data <= {224'd0, 32'(serial)};
    offered_with_room <= with_room;
    serial++;
  endtask

  // One random step of the neighbor, decided on the falling edge
  task automatic neighbor_step(input int open_limit, input int busy_percent);
    automatic int choice;
    automatic int slot;
    if (held) begin
      return;
    end
    if ($urandom_range(99) < busy_percent) begin
      drive_idle();
      return;
    end
    choice = $urandom_range(N);
    slot = -1;
    if (choice == N || open_count == 0) begin
      if (open_count < open_limit) begin
        for (int s = 0; s < N; s++) if (!open_valid[s] && slot < 0) slot = s;
      end
      if (slot >= 0) begin
        automatic logic room = syn_room[syn_next];
        if (mode_obey_room && !room) begin
          drive_idle();
          return;
        end
        open_valid[slot] = 1'b1;
        while (ref_busy[next_tag_value] || ref_discard[next_tag_value]) begin
          next_tag_value = (next_tag_value % 200) + 1;
        end
        open_tag[slot] = 8'(next_tag_value);
        next_tag_value = (next_tag_value % 200) + 1;
        open_left[slot] = $urandom_range(5);
        open_count++;
        offer(open_tag[slot], 1'b1, open_left[slot] == 0, room);
        if (open_left[slot] == 0) begin
          open_valid[slot] = 1'b0;
          open_count--;
        end
        return;
      end
    end
    for (int s = 0; s < N; s++) begin
      automatic int k = (choice + s) % N;
      if (open_valid[k] && slot < 0) slot = k;
    end
    if (slot < 0) begin
      drive_idle();
      return;
    end
    begin
      automatic int engine = -1;
      automatic logic room;
      for (int e = 0; e < N; e++) if (ref_bound[e] && ref_tag[e] == open_tag[slot]) engine = e;
      room = engine >= 0 ? syn_room[engine] : 1'b1;
      if (mode_obey_room && !room) begin
        drive_idle();
        return;
      end
      open_left[slot]--;
      offer(open_tag[slot], 1'b0, open_left[slot] == 0, room);
      if (open_left[slot] == 0) begin
        open_valid[slot] = 1'b0;
        open_count--;
      end
    end
  endtask

  task automatic wait_drain();
    drive_idle();
    repeat (60) @(negedge clk);
  endtask

  initial begin
    for (int e = 0; e < N; e++) begin
      queue_count[e] = 0;
      busy_timer[e] = 0;
      hold[e] = 8;
      ref_bound[e] = 1'b0;
      open_valid[e] = 1'b0;
    end
    for (int t = 0; t < 256; t++) begin
      ref_busy[t] = 1'b0;
      ref_discard[t] = 1'b0;
    end
    taken_d = '0;
    ref_last = N - 1;
    open_count = 0;
    offered_with_room = 1'b0;
    check_next = 1'b1;
    repeat (3) @(negedge clk);
    reset_n = 1'b1;

    // Reset values
    @(negedge clk);
    if (syn_room != 4'hF || syn_next != 2'd0 || !syn_ready) begin
      $display("ERROR: reset values room %h next %0d ready %0d", syn_room, syn_next, syn_ready);
      errors++;
    end

    // Single-beat patches back to back go round robin
    for (int i = 0; i < 8; i++) begin
      offer(8'(i + 1), 1'b1, 1'b1, 1'b1);
      @(negedge clk);
    end
    wait_drain();

    // Compliant random traffic with several engine speeds
    mode_obey_room = 1;
    for (int e = 0; e < N; e++) hold[e] = 2 + 3 * e;
    for (int i = 0; i < 4000; i++) begin
      neighbor_step(N, 10);
      @(negedge clk);
    end
    while (open_count > 0) begin
      neighbor_step(0, 0);
      @(negedge clk);
    end
    wait_drain();

    // Fast engines, no idle cycles
    for (int e = 0; e < N; e++) hold[e] = 0;
    for (int i = 0; i < 2000; i++) begin
      neighbor_step(N, 0);
      @(negedge clk);
    end
    while (open_count > 0) begin
      neighbor_step(0, 0);
      @(negedge clk);
    end
    wait_drain();

    // Neighbor that ignores syn_room: only delayed, never lost
    mode_obey_room = 0;
    for (int e = 0; e < N; e++) hold[e] = 1 + 4 * e;
    for (int i = 0; i < 3000; i++) begin
      neighbor_step(N, 5);
      @(negedge clk);
    end
    while (open_count > 0) begin
      neighbor_step(0, 0);
      @(negedge clk);
    end
    wait_drain();

    auto_release = 1'b0;
    tag_done_valid <= 1'b0;
    @(negedge clk);

    // Unbound beat, tag reuse, disabled patch
    offer(8'd210, 1'b0, 1'b0, 1'b1);
    @(negedge clk);
    offer(8'd211, 1'b1, 1'b0, 1'b1);
    @(negedge clk);
    offer(8'd211, 1'b1, 1'b0, 1'b1);
    @(negedge clk);
    offer(8'd211, 1'b0, 1'b1, 1'b1);
    @(negedge clk);
    drive_idle();
    cfg_enable <= 1'b0;
    repeat (3) @(negedge clk);
    offer(8'd212, 1'b1, 1'b0, 1'b1);
    @(negedge clk);
    offer(8'd212, 1'b0, 1'b0, 1'b1);
    @(negedge clk);
    offer(8'd212, 1'b1, 1'b0, 1'b1);
    @(negedge clk);
    offer(8'd212, 1'b0, 1'b1, 1'b1);
    @(negedge clk);
    offer(8'd212, 1'b0, 1'b1, 1'b1);
    @(negedge clk);
    wait_drain();
    cfg_enable <= 1'b1;

    // Tag released by the merge can be used again; a busy one cannot
    tag_done_valid <= 1'b1;
    tag_done_tag <= 8'd211;
    @(negedge clk);
    tag_done_valid <= 1'b0;
    offer(8'd211, 1'b1, 1'b1, 1'b1);
    @(negedge clk);
    wait_drain();

    if (expected_dropped != seen_dropped || expected_unbound != seen_unbound ||
        expected_reuse != seen_reuse || expected_disabled != seen_disabled) begin
      $display("ERROR: drops %0d/%0d unbound %0d/%0d reuse %0d/%0d disabled %0d/%0d",
               seen_dropped, expected_dropped, seen_unbound, expected_unbound,
               seen_reuse, expected_reuse, seen_disabled, expected_disabled);
      errors++;
    end
    for (int e = 0; e < N; e++) begin
      if (expected[e].size() != 0) begin
        $display("ERROR: engine %0d still expects %0d beats", e, expected[e].size());
        errors++;
      end
    end
    $display("intake: %0d beats delivered, %0d dropped (unbound %0d, reuse %0d, disabled %0d)",
             delivered, seen_dropped, seen_unbound, seen_reuse, seen_disabled);
    if (errors != 0) begin
      $fatal(1, "FAIL intake: %0d errors", errors);
    end
    $display("PASS intake: 0 errors");
    $finish;
  end

  // Cycle limit
  initial begin
    repeat (LIMIT_CYCLES) @(posedge clk);
    $fatal(1, "FAIL intake: no verdict after %0d cycles, %0d errors so far", LIMIT_CYCLES, errors);
  end

endmodule
