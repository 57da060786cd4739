// Syntax intake. Beats enter a head register (S0) with a skid register behind
// it, so syn_ready comes from a flop. In its first cycle in the head a beat is
// looked up: a first beat binds its tag to the next free engine in round-robin
// order, a later beat follows its tag, and beats that go nowhere are dropped.
// The beat then leaves for its engine's input register (S1) as soon as that
// engine has one of its two queue credits.
//
// syn_next and syn_room are registered, but they must already count the beat
// accepted at the same edge. We compare its tag with the bound tags on the way
// into those flops and pick among outcomes precomputed from the table, so the
// port path is only a compare and a select.

module aec_intake #(
  parameter int NUM_ENGINES = 4
) (
  input  logic clk,
  input  logic reset_n,
  input  logic handshake_enable,
  input  logic scan_en,

  input  logic syn_valid,
  output logic syn_ready,
  input  logic [255:0] syn_data,
  input  logic [7:0] syn_patch,
  input  logic syn_first,
  input  logic syn_last,
  output logic [3:0] syn_room,
  output logic [1:0] syn_next,

  input  logic cfg_enable,
  input  logic [11:0] cfg_width,
  input  logic [10:0] cfg_height,
  input  logic cfg_ctu,

  output logic [7:0] now,
  output logic [NUM_ENGINES-1:0] beat_valid,
  output logic [NUM_ENGINES-1:0][255:0] beat_data,
  output logic [NUM_ENGINES-1:0] beat_first,
  output logic [NUM_ENGINES-1:0] beat_last,
  output logic [NUM_ENGINES-1:0][7:0] beat_tag,
  output logic [NUM_ENGINES-1:0][11:0] beat_width,
  output logic [NUM_ENGINES-1:0][10:0] beat_height,
  output logic [NUM_ENGINES-1:0] beat_ctu,
  output logic [NUM_ENGINES-1:0][7:0] beat_stamp,
  output logic [NUM_ENGINES-1:0] beat_measure,
  input  logic [NUM_ENGINES-1:0] beat_taken,
  input  logic [NUM_ENGINES-1:0] engine_idle,

  input  logic tag_done_valid,
  input  logic [7:0] tag_done_tag,

  output logic [NUM_ENGINES-1:0] engine_bound,
  output logic [NUM_ENGINES-1:0][7:0] engine_tag,

  output logic drop_event,
  output logic unbound_event,
  output logic tag_reuse_event,
  output logic disabled_event
);

  localparam logic [1:0] LAST_ENGINE = 2'(NUM_ENGINES - 1);

  // First unbound engine after `last`, or the one after `last` if all are bound
  function automatic logic [1:0] next_free(input logic [NUM_ENGINES-1:0] bound, input logic [1:0] last);
    logic found;
    logic [1:0] pick;
    logic [1:0] index;
    found = 1'b0;
    index = last;
    pick = (last == LAST_ENGINE) ? 2'd0 : last + 2'd1;
    for (int step = 0; step < NUM_ENGINES; step++) begin
      index = (index == LAST_ENGINE) ? 2'd0 : index + 2'd1;
      if (!found && !bound[index]) begin
        found = 1'b1;
        pick = index;
      end
    end
    return pick;
  endfunction

  // Configuration copied into the clk domain
  logic enable_q;
  logic [11:0] width_q;
  logic [10:0] height_q;
  logic ctu_q;

  always_ff @(posedge clk) begin
    enable_q <= cfg_enable;
    width_q <= cfg_width;
    height_q <= cfg_height;
    ctu_q <= cfg_ctu;
  end

  // Cycle count for latency stamps
  logic [7:0] now_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      now_q <= '0;
    end else begin
      now_q <= now_q + 8'd1;
    end
  end

  assign now = now_q;

  // Port, head and skid registers
  logic ready_q;
  logic [3:0] room_q;
  logic [1:0] next_q;

  logic head_valid;
  logic head_decided;
  logic [1:0] head_engine;
  logic head_fresh;
  logic [255:0] head_data;
  logic [7:0] head_tag;
  logic head_first;
  logic head_last;
  logic head_enable;
  logic [11:0] head_width;
  logic [10:0] head_height;
  logic head_ctu;
  logic [7:0] head_stamp;

  logic skid_valid;
  logic [255:0] skid_data;
  logic [7:0] skid_tag;
  logic skid_first;
  logic skid_last;
  logic skid_enable;
  logic [11:0] skid_width;
  logic [10:0] skid_height;
  logic skid_ctu;
  logic [7:0] skid_stamp;

  // Binding table, busy tags, dropped patches, credits
  logic [NUM_ENGINES-1:0] bound_q;
  logic [NUM_ENGINES-1:0][7:0] bound_tag_q;
  logic [1:0] last_q;
  logic [255:0] busy_q;
  logic [NUM_ENGINES-1:0] discard_valid_q;
  logic [NUM_ENGINES-1:0][7:0] discard_tag_q;
  logic [NUM_ENGINES-1:0][1:0] credit_q;

  // Lookup of the head beat
  logic [NUM_ENGINES-1:0] tag_match;
  logic bound_hit;
  logic [1:0] hit_engine;
  logic [NUM_ENGINES-1:0] discard_match;
  logic discard_hit;
  logic busy_hit;
  logic free_found;
  logic [1:0] free_engine;
  logic slot_found;
  logic [1:0] slot_index;

  always_comb begin
    tag_match = '0;
    hit_engine = '0;
    discard_match = '0;
    slot_found = 1'b0;
    slot_index = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      tag_match[e] = bound_q[e] & (bound_tag_q[e] == head_tag);
      discard_match[e] = discard_valid_q[e] & (discard_tag_q[e] == head_tag);
      if (tag_match[e]) begin
        hit_engine = 2'(e);
      end
      if (!slot_found && !discard_valid_q[e]) begin
        slot_found = 1'b1;
        slot_index = 2'(e);
      end
    end
  end

  assign bound_hit = |tag_match;
  assign discard_hit = |discard_match;
  assign busy_hit = busy_q[head_tag] | discard_hit;
  assign free_found = ~&bound_q;
  assign free_engine = next_free(bound_q, last_q);

  // Decision in the head's first cycle
  logic decide_send;
  logic decide_drop;
  logic [1:0] decide_engine;
  logic drop_unbound;
  logic drop_reuse;
  logic drop_disabled;
  logic undecided;

  assign undecided = head_valid & ~head_decided;

  always_comb begin
    decide_send = 1'b0;
    decide_drop = 1'b0;
    decide_engine = free_engine;
    drop_unbound = 1'b0;
    drop_reuse = 1'b0;
    drop_disabled = 1'b0;
    if (head_first) begin
      if (busy_hit) begin
        decide_drop = 1'b1;
        drop_reuse = 1'b1;
      end else if (!head_enable) begin
        decide_drop = 1'b1;
        drop_disabled = 1'b1;
      end else if (free_found) begin
        decide_send = 1'b1;
      end
    end else begin
      decide_engine = hit_engine;
      if (bound_hit) begin
        decide_send = 1'b1;
      end else begin
        decide_drop = 1'b1;
        drop_unbound = ~discard_hit;
      end
    end
  end

  logic [1:0] target;
  logic target_credit;
  logic head_send;
  logic head_drop;
  logic head_leaves;
  logic head_stays;
  logic bind_now;
  logic unbind_now;
  logic [NUM_ENGINES-1:0] send_to;

  assign target = head_decided ? head_engine : decide_engine;
  assign target_credit = credit_q[target] != 2'd0;
  assign head_send = head_valid & (head_decided | decide_send) & target_credit;
  assign head_drop = undecided & decide_drop;
  assign head_leaves = head_send | head_drop;
  assign head_stays = head_valid & ~head_leaves;
  assign bind_now = undecided & decide_send & head_first;
  assign unbind_now = undecided & decide_send & ~head_first & head_last;

  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      send_to[e] = head_send & (target == 2'(e));
    end
  end

  assign drop_event = head_drop;
  assign unbound_event = head_drop & drop_unbound;
  assign tag_reuse_event = head_drop & drop_reuse;
  assign disabled_event = head_drop & drop_disabled;

  // Binding table after this cycle
  logic [NUM_ENGINES-1:0] bound_d;
  logic [NUM_ENGINES-1:0][7:0] bound_tag_d;
  logic [1:0] last_d;
  logic [NUM_ENGINES-1:0] binds_here;

  always_comb begin
    bound_d = bound_q;
    bound_tag_d = bound_tag_q;
    last_d = last_q;
    binds_here = '0;
    if (bind_now) begin
      last_d = decide_engine;
    end
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (bind_now && !head_last && decide_engine == 2'(e)) begin
        bound_d[e] = 1'b1;
        bound_tag_d[e] = head_tag;
        binds_here[e] = 1'b1;
      end
      if (unbind_now && decide_engine == 2'(e)) begin
        bound_d[e] = 1'b0;
      end
    end
  end

  // Credits after this cycle
  logic [NUM_ENGINES-1:0][1:0] credit_d;

  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      credit_d[e] = credit_q[e] - {1'b0, send_to[e]} + {1'b0, beat_taken[e]};
    end
  end

  // Head and skid movement
  logic accept;
  logic head_free;
  logic head_load_port;
  logic head_load_skid;
  logic skid_load;
  logic skid_valid_d;

  assign accept = syn_valid & ready_q & handshake_enable;
  assign head_free = ~head_valid | head_leaves;
  assign head_load_skid = skid_valid & head_free;
  assign head_load_port = accept & head_free;
  assign skid_load = accept & ~head_free;
  assign skid_valid_d = skid_load | (skid_valid & ~head_free);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      head_decided <= 1'b0;
      head_fresh <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b1;
    end else begin
      head_valid <= head_load_skid | head_load_port | head_stays;
      head_decided <= head_stays & (head_decided | decide_send);
      head_fresh <= head_load_port;
      skid_valid <= skid_valid_d;
      ready_q <= ~skid_valid_d;
    end
  end

  always_ff @(posedge clk) begin
    if (head_stays && !head_decided) begin
      head_engine <= decide_engine;
    end
  end

  // Head register
  logic head_clk;

  aec_clock_gate head_gate (
    .clk(clk),
    .enable(head_load_skid | head_load_port),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_load_skid) begin
      head_data <= skid_data;
      head_tag <= skid_tag;
      head_first <= skid_first;
      head_last <= skid_last;
      head_enable <= skid_enable;
      head_width <= skid_width;
      head_height <= skid_height;
      head_ctu <= skid_ctu;
      head_stamp <= skid_stamp;
    end else begin
      head_data <= syn_data;
      head_tag <= syn_patch;
      head_first <= syn_first;
      head_last <= syn_last;
      head_enable <= enable_q;
      head_width <= width_q;
      head_height <= height_q;
      head_ctu <= ctu_q;
      head_stamp <= now_q;
    end
  end

  // Skid register
  logic skid_clk;

  aec_clock_gate skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= syn_data;
    skid_tag <= syn_patch;
    skid_first <= syn_first;
    skid_last <= syn_last;
    skid_enable <= enable_q;
    skid_width <= width_q;
    skid_height <= height_q;
    skid_ctu <= ctu_q;
    skid_stamp <= now_q;
  end

  // Table, dropped patches and credits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bound_q <= '0;
      last_q <= LAST_ENGINE;
      discard_valid_q <= '0;
      for (int e = 0; e < NUM_ENGINES; e++) begin
        credit_q[e] <= 2'd2;
      end
    end else begin
      bound_q <= bound_d;
      last_q <= last_d;
      credit_q <= credit_d;
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (head_drop && drop_disabled && !head_last && slot_found && slot_index == 2'(e)) begin
          discard_valid_q[e] <= 1'b1;
        end else if (head_drop && discard_match[e] && !head_first && head_last) begin
          discard_valid_q[e] <= 1'b0;
        end
      end
    end
  end

  // Busy tags
  // Reset opens the gate as well, because the table's reset is synchronous.
  logic busy_clk;

  aec_clock_gate busy_gate (
    .clk(clk),
    .enable(bind_now | tag_done_valid | ~reset_n),
    .test_enable(scan_en),
    .gated_clk(busy_clk)
  );

  always_ff @(posedge busy_clk) begin
    if (!reset_n) begin
      busy_q <= '0;
    end else begin
      for (int t = 0; t < 256; t++) begin
        if (bind_now && head_tag == 8'(t)) begin
          busy_q[t] <= 1'b1;
        end else if (tag_done_valid && tag_done_tag == 8'(t)) begin
          busy_q[t] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    bound_tag_q <= bound_tag_d;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (head_drop && drop_disabled && slot_found && slot_index == 2'(e)) begin
        discard_tag_q[e] <= head_tag;
      end
    end
  end

  // Engine input registers (S1)
  logic [NUM_ENGINES-1:0] beat_valid_q;
  logic [NUM_ENGINES-1:0][255:0] beat_data_q;
  logic [NUM_ENGINES-1:0] beat_first_q;
  logic [NUM_ENGINES-1:0] beat_last_q;
  logic [NUM_ENGINES-1:0][7:0] beat_tag_q;
  logic [NUM_ENGINES-1:0][7:0] beat_stamp_q;
  logic [NUM_ENGINES-1:0] beat_measure_q;
  logic [NUM_ENGINES-1:0][11:0] engine_width_q;
  logic [NUM_ENGINES-1:0][10:0] engine_height_q;
  logic [NUM_ENGINES-1:0] engine_ctu_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid_q <= '0;
    end else begin
      beat_valid_q <= send_to;
    end
  end

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine
    logic beat_clk;
    logic geometry_clk;

    aec_clock_gate beat_gate (
      .clk(clk),
      .enable(send_to[e]),
      .test_enable(scan_en),
      .gated_clk(beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      beat_data_q[e] <= head_data;
      beat_first_q[e] <= head_first;
      beat_last_q[e] <= head_last;
      beat_tag_q[e] <= head_tag;
      beat_stamp_q[e] <= head_stamp;
      beat_measure_q[e] <= head_fresh & engine_idle[e] & (credit_q[e] == 2'd2);
    end

    // Geometry taken in the same cycle as the enable, at acceptance
    aec_clock_gate geometry_gate (
      .clk(clk),
      .enable(send_to[e] & head_first),
      .test_enable(scan_en),
      .gated_clk(geometry_clk)
    );

    always_ff @(posedge geometry_clk) begin
      engine_width_q[e] <= head_width;
      engine_height_q[e] <= head_height;
      engine_ctu_q[e] <= head_ctu;
    end
  end

  assign beat_valid = beat_valid_q;
  assign beat_data = beat_data_q;
  assign beat_first = beat_first_q;
  assign beat_last = beat_last_q;
  assign beat_tag = beat_tag_q;
  assign beat_stamp = beat_stamp_q;
  assign beat_measure = beat_measure_q;
  assign beat_width = engine_width_q;
  assign beat_height = engine_height_q;
  assign beat_ctu = engine_ctu_q;
  assign engine_bound = bound_q;
  assign engine_tag = bound_tag_q;

  // Beat entering the head at this edge, looked up ahead against the new table
  logic incoming;
  logic [7:0] in_tag;
  logic in_first;
  logic in_last;
  logic in_enable;
  logic [NUM_ENGINES-1:0] in_match;

  assign incoming = head_load_skid | head_load_port;
  assign in_tag = skid_valid ? skid_tag : syn_patch;
  assign in_first = skid_valid ? skid_first : syn_first;
  assign in_last = skid_valid ? skid_last : syn_last;
  assign in_enable = skid_valid ? skid_enable : enable_q;

  // The compare uses registered tags only, and the late table update selects
  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (binds_here[e]) begin
        in_match[e] = head_tag == in_tag;
      end else begin
        in_match[e] = bound_d[e] & (bound_tag_q[e] == in_tag);
      end
    end
  end

  // Next engine for every outcome of the incoming beat
  logic [1:0] pick_none;
  logic none_found;
  logic [1:0] pick_single;
  logic [1:0] pick_open;
  logic [NUM_ENGINES-1:0][1:0] pick_freed;
  logic [NUM_ENGINES-1:0] none_onehot;

  always_comb begin
    pick_none = next_free(bound_d, last_d);
    none_found = ~&bound_d;
    pick_single = next_free(bound_d, pick_none);
    none_onehot = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      none_onehot[e] = pick_none == 2'(e);
    end
    pick_open = next_free(bound_d | none_onehot, pick_none);
    for (int e = 0; e < NUM_ENGINES; e++) begin
      pick_freed[e] = next_free(bound_d & ~(NUM_ENGINES'(1) << e), last_d);
    end
  end

  logic in_binds;
  logic in_waits;
  logic [NUM_ENGINES-1:0] in_target;
  logic [1:0] next_d;

  assign in_binds = incoming & in_first & in_enable & none_found;
  assign in_waits = incoming & in_first & in_enable & ~none_found;
  assign in_target = in_binds ? none_onehot : (incoming & ~in_first ? in_match : '0);

  always_comb begin
    next_d = pick_none;
    if (in_binds) begin
      next_d = in_last ? pick_single : pick_open;
    end else if (incoming && !in_first && in_last) begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (in_match[e]) begin
          next_d = pick_freed[e];
        end
      end
    end
  end

  // Room: a beat offered next cycle reaches S1 one cycle later
  logic room_blocked;
  logic [3:0] room_d;

  always_comb begin
    room_blocked = skid_valid_d | head_stays | head_load_skid | in_waits;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (in_target[e] && credit_d[e] == 2'd0) begin
        room_blocked = 1'b1;
      end
    end
    room_d = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (in_target[e]) begin
        room_d[e] = ~room_blocked & (credit_d[e] == 2'd2);
      end else begin
        room_d[e] = ~room_blocked & (credit_d[e] != 2'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      room_q <= 4'((1 << NUM_ENGINES) - 1);
      next_q <= '0;
    end else begin
      room_q <= room_d;
      next_q <= next_d;
    end
  end

  assign syn_ready = ready_q & handshake_enable;
  assign syn_room = room_q & {4{handshake_enable}};
  assign syn_next = next_q;

endmodule
