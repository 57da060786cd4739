// Runs of the aec testbench, one task per +test name

  function automatic int slot_kind(logic [271:0] beat, int slot);
    return int'(beat[32 * slot + 28 +: 4]);
  endfunction

  // Beats of patch p from one ordinal to another, under the given tag
  function automatic void push_patch_part(int p, int tag, int first_ordinal, int last_ordinal);
    int ordinal;
    ordinal = 0;
    for (int b = patch_first_beat[p]; b < beats_used; b++) begin
      if (beat_patch[b] == p) begin
        if (ordinal >= first_ordinal && ordinal <= last_ordinal) begin
          logic [271:0] beat;
          beat = beat_mem[b];
          beat[271:264] = 8'(tag);
          src_q.push_back(make_item(beat, ordinal == 0 ? p : -1));
        end
        ordinal++;
      end
    end
  endfunction

  function automatic int find_patch(int id, int min_beats, int max_beats, int avoid_tag);
    for (int p = case_patch_base[id]; p < case_patch_base[id] + case_patch_count[id]; p++)
      if (patch_beat_total[p] >= min_beats && patch_beat_total[p] <= max_beats && patch_word_total[p] > 0 && patch_tag[p] != avoid_tag)
        return p;
    return -1;
  endfunction

  function automatic int unused_tag(int id, int skip);
    bit used [256];
    int found;
    for (int t = 0; t < 256; t++)
      used[t] = 1'b0;
    for (int b = case_beat_base[id]; b < case_beat_base[id] + case_beat_count[id]; b++)
      used[beat_mem[b][271:264]] = 1'b1;
    found = 0;
    for (int t = 255; t >= 0; t--) begin
      if (!used[t]) begin
        if (found == skip)
          return t;
        found++;
      end
    end
    return 255 - skip;
  endfunction

  // Elements whose engine's output stalled are not measured, so every record stays within the bound
  task automatic check_latency_bound(string what);
    logic [31:0] data;
    for (int e = 0; e < ENGINES; e++) begin
      read_engine(e, 8, data);
      $display("%s: engine %0d latency last %0d max %0d", what, e, data[7:0], data[15:8]);
      if (data[15:8] > 10 || data[7:0] > 10)
        fail($sformatf("%s: engine %0d latency last %0d max %0d exceeds the bound of 10", what, e, data[7:0], data[15:8]));
    end
  endtask

  task automatic check_error_clear();
    reg_write(REG_ERROR, 32'h1F);
    check_reg(REG_ERROR, 32'h0, "ERROR after writing 1 to every bit");
    model_error = '0;
  endtask

  task automatic drive_case(int id, bit obey, bit reorder, int gap, int ready_mode, int ready_percent);
    configure(id, 8);
    expect_case(id);
    src_obey_room = obey;
    src_reorder = reorder;
    src_gap_percent = gap;
    bs_mode = ready_mode;
    bs_ready_percent = ready_percent;
    push_case(id);
    wait_drain(300000);
    check_case_status(id);
  endtask

  task automatic run_case(string name, bit obey, bit reorder, int gap, int ready_mode, int ready_percent, output int id);
    load_case(name, id);
    if (id < 0)
      return;
    drive_case(id, obey, reorder, gap, ready_mode, ready_percent);
  endtask

  task automatic run_plain(string name);
    int id;
    run_case(name, 1'b1, 1'b0, 0, BS_ALWAYS, 100, id);
  endtask

  // The queue case rides in the words run, since sign-off takes twelve runs at most
  task automatic run_words();
    int id;
    run_case("words", 1'b0, 1'b0, 0, BS_ALWAYS, 100, id);
    if (id < 0)
      return;
    full_reset();
    run_plain("queue");
  endtask

  // Beats in any order that keeps binding, some withdrawn or changed while not taken
  task automatic run_random();
    int id;
    load_case("random", id);
    if (id < 0)
      return;
    src_random_pick = 1'b1;
    src_withdraw_percent = 30;
    for (int round = 0; round < 3; round++) begin
      if (round > 0)
        full_reset();
      drive_case(id, 1'b0, 1'b1, 35, BS_RANDOM, 40 + 20 * round);
    end
    $display("random: %0d cycles with a beat waiting, %0d beats withdrawn, %0d cycles with a word waiting",
             beats_waited, beats_withdrawn, words_waited);
    if (beats_withdrawn == 0 || words_waited == 0)
      fail("the run withdrew no beat or held back no word");
  endtask

  task automatic run_stalls();
    int id;
    int clean;
    int holders [$];
    int raw_patches [$];
    load_case("random", id);
    if (id < 0)
      return;
    for (int round = 0; round < 3; round++) begin
      if (round > 0)
        full_reset();
      drive_case(id, 1'b0, 1'b0, 0, BS_PHASES, 100);
      check_latency_bound("stalls");
    end

    // A beat into an idle engine whose output fills while the beat is unpacked. Three open
    // patches hold the other engines, so a RAW patch of two to four beats leaves its words
    // in the engine's FIFO and a one-beat RAW patch follows on the same engine.
    full_reset();
    load_case("latency", clean);
    if (clean < 0)
      return;
    configure(clean, 8);
    reg_write(REG_MON_CLEAR, 32'h1);
    exp_on_accept = 1'b1;
    src_obey_room = 1'b0;
    holders.delete();
    raw_patches.delete();
    for (int p = case_patch_base[clean]; p < case_patch_base[clean] + case_patch_count[clean]; p++) begin
      logic [255:0] data_bits;
      data_bits = beat_mem[patch_first_beat[p]][255:0];
      if (data_bits[31:28] == 4'd7 && data_bits[255:252] == 4'd7)
        raw_patches.push_back(p);
      else if (patch_beat_total[p] == 3 && holders.size() < 3)
        holders.push_back(p);
    end
    if (holders.size() < 3 || raw_patches.size() < 4) begin
      fail("the latency case holds too few three-beat or RAW patches");
      return;
    end
    for (int trial = 0; trial < 6; trial++) begin
      bit idle;
      int fill;
      fill = trial < 4 ? 2 : trial == 4 ? 1 : 3;
      bs_mode = BS_ALWAYS;
      for (int h = 0; h < 3; h++)
        push_patch_part(holders[h], unused_tag(clean, 5 * trial + h), 0, 0);
      wait_sent(2000);
      wait_engines_idle(3000, idle);
      bs_mode = BS_MANUAL;
      bs_ready_manual = 1'b0;
      bs_ready_from = 64'h7FFF_FFFF_FFFF;
      push_patch_part(raw_patches[fill], unused_tag(clean, 5 * trial + 3), 0, 1000);
      wait_sent(2000);
      wait_engines_idle(2000, idle);
      push_patch_part(raw_patches[0], unused_tag(clean, 5 * trial + 4), 0, 0);
      wait_sent(2000);
      wait_cycles(300);
      bs_mode = BS_ALWAYS;
      for (int h = 0; h < 3; h++)
        push_patch_part(holders[h], unused_tag(clean, 5 * trial + h), 1, 1000);
      wait_drain(20000);
    end
    check_latency_bound("stalls, output full behind a measured beat");
    $display("stalls: %0d cycles with a beat waiting, %0d cycles with a word waiting", beats_waited, words_waited);
    if (beats_waited == 0 || words_waited == 0)
      fail("no beat waited in the skid register or no word waited for bs_ready");
  endtask

  task automatic run_single();
    int id;
    run_case("single", 1'b1, 1'b0, 0, BS_ALWAYS, 100, id);
    if (id >= 0) begin
      $display("single: syn_next checked at %0d first beats", next_checks);
      if (next_checks != case_patch_count[id])
        fail($sformatf("syn_next checked at %0d first beats, the case has %0d patches", next_checks, case_patch_count[id]));
    end
  endtask

  task automatic run_workload();
    int id;
    longint cycles;
    longint bin_sum;
    real figure;
    load_case("workload", id);
    if (id < 0)
      return;
    configure(id, 8);
    reg_write(REG_MON_CLEAR, 32'h1);
    model_dropped = 0;
    expect_case(id);
    src_obey_room = 1'b1;
    src_reorder = 1'b1;
    bs_mode = BS_ALWAYS;
    push_case(id);
    wait_drain(300000);
    check_case_status(id);
    read_window(cycles, bin_sum);
    for (int p = case_patch_base[id]; p < case_patch_base[id] + case_patch_count[id]; p++)
      $display("workload: last word of tag %0d at cycle %0d", patch_tag[p], last_word_at[patch_tag[p]]);
    $display("workload: window of %0d cycles with %0d bins; %0d bins in %0d cycles from the first beat to the last word",
             cycles, bin_sum, case_meta[id][12], last_word_cyc - first_accept_cyc + 1);
    if (cycles < 1000) begin
      $display("FIGURE bins_per_cycle 0");
      fail($sformatf("WINDOW_CYCLES %0d is below 1000", cycles));
    end else begin
      figure = real'(bin_sum) / real'(cycles);
      $display("FIGURE bins_per_cycle %0.2f", figure);
      if (figure < 3.9)
        fail($sformatf("throughput %0.3f bins per cycle is below 3.9", figure));
    end
  endtask

  task automatic run_uneven();
    int id;
    longint cycles;
    longint bin_sum;
    logic [31:0] data;
    int recorded;
    load_case("uneven", id);
    if (id < 0)
      return;
    configure(id, 8);
    reg_write(REG_MON_CLEAR, 32'h1);
    model_dropped = 0;
    expect_case(id);
    src_obey_room = 1'b1;
    src_reorder = 1'b1;
    bs_mode = BS_ALWAYS;
    push_case(id);
    wait_drain(300000);
    check_case_status(id);
    read_window(cycles, bin_sum);
    if (cycles > 0)
      $display("uneven: %0.2f bins per cycle in a window of %0d cycles; %0d bins in %0d cycles from the first beat to the last word",
               real'(bin_sum) / real'(cycles), cycles, case_meta[id][12], last_word_cyc - first_accept_cyc + 1);
    else
      $display("uneven: empty window; %0d bins in %0d cycles from the first beat to the last word",
               case_meta[id][12], last_word_cyc - first_accept_cyc + 1);
    recorded = 0;
    for (int e = 0; e < ENGINES; e++) begin
      read_engine(e, 8, data);
      $display("uneven: engine %0d latency last %0d max %0d", e, data[7:0], data[15:8]);
      if (data[15:8] != 0)
        recorded++;
      if (data[15:8] != 0 && (data[7:0] != 7 || data[15:8] != 7))
        fail($sformatf("engine %0d latency last %0d max %0d, expected 7 with bs_ready held at 1", e, data[7:0], data[15:8]));
    end
    if (recorded == 0)
      fail("no engine recorded a latency");
    if (cycles < 1000 || real'(bin_sum) < 3.9 * real'(cycles))
      fail($sformatf("uneven: %0d bins in a window of %0d cycles, below 3.9 bins per cycle", bin_sum, cycles));
  endtask

  // Latency: each beat into idle engines, then a beat right after each reset
  task automatic run_latency();
    int id;
    int probe;
    int probe_engine;
    int worst;
    bit idle;
    logic [31:0] data;
    longint fall_edge;
    longint rise_edge;

    load_case("latency", id);
    if (id < 0)
      return;
    configure(id, 8);
    exp_on_accept = 1'b1;
    bs_mode = BS_ALWAYS;
    for (int b = case_beat_base[id]; b < case_beat_base[id] + case_beat_count[id]; b++) begin
      int p;
      wait_engines_idle(3000, idle);
      if (!idle)
        note($sformatf("engines not idle before beat %0d", b - case_beat_base[id]));
      p = beat_patch[b];
      if (p >= 0 && patch_first_beat[p] != b)
        p = -1;
      src_q.push_back(make_item(beat_mem[b], p));
      wait_sent(3000);
    end
    wait_drain(100000);
    check_case_status(id);

    worst = 0;
    for (int e = 0; e < ENGINES; e++) begin
      read_engine(e, 8, data);
      $display("latency: engine %0d last %0d max %0d", e, data[7:0], data[15:8]);
      if (data[15:8] == 0)
        fail($sformatf("engine %0d recorded no latency", e));
      else if (data[7:0] != 7 || data[15:8] != 7)
        fail($sformatf("engine %0d latency last %0d max %0d, expected 7 for elements into an idle engine", e, data[7:0], data[15:8]));
      if (int'(data[15:8]) > worst)
        worst = data[15:8];
    end

    probe = find_patch(id, 1, 1, -1);
    if (probe < 0)
      probe = find_patch(id, 1, 1000, -1);

    // rst_n alone, then a beat in the first cycle that may accept it
    core_reset(12, fall_edge, rise_edge);
    wait_until_cycle(fall_edge + 4);
    src_resume_at = rise_edge + 3;
    push_patch_part(probe, patch_tag[probe], 0, 1000);
    wait_until_cycle(rise_edge + 4);
    if (last_accept_cyc != rise_edge + 3)
      fail($sformatf("beat offered in the first cycle after the core reset (edge %0d) was not accepted then (last accepted at %0d)",
                     rise_edge + 3, last_accept_cyc));
    wait_drain(20000);
    read_engine(0, 8, data);
    $display("latency: after rst_n, engine 0 last %0d max %0d", data[7:0], data[15:8]);
    if (data[7:0] != 7 || data[15:8] != 7)
      fail($sformatf("latency after rst_n: engine 0 recorded last %0d max %0d, expected 7", data[7:0], data[15:8]));
    if (int'(data[15:8]) > worst)
      worst = data[15:8];

    // cfg_rst_n alone, geometry and enable written again, then a beat at once
    cfg_reset(6, fall_edge, rise_edge);
    wait_until_cfg_cycle(rise_edge + 3);
    configure(id, 0);
    push_patch_part(probe, patch_tag[probe], 0, 1000);
    wait_drain(20000);
    probe_engine = last_bound;
    read_engine(probe_engine, 8, data);
    $display("latency: after cfg_rst_n, engine %0d last %0d max %0d", probe_engine, data[7:0], data[15:8]);
    if (data[7:0] != 7 || data[15:8] != 7)
      fail($sformatf("latency after cfg_rst_n: engine %0d recorded last %0d max %0d, expected 7", probe_engine, data[7:0], data[15:8]));
    if (int'(data[15:8]) > worst)
      worst = data[15:8];

    if (worst != 7)
      fail($sformatf("LATENCY.max is %0d, the specification gives 7 cycles for such an element", worst));
    $display("FIGURE latency_max_cycles %0d", worst);
    if (worst > 10)
      fail($sformatf("latency %0d exceeds the bound of 10", worst));
  endtask

  // Errors of the case, then each event alone, the enable at 0 and W1C
  task automatic run_errors();
    int id;
    int clean;
    int bound_patch;
    int dropped_patch;
    int event_patch;
    int tag;
    int dropped_before;
    logic [31:0] data;
    logic [31:0] seen;
    logic [271:0] beat;

    run_case("errors", 1'b0, 1'b0, 0, BS_ALWAYS, 100, id);
    if (id < 0)
      return;

    // MON_CLEAR clears the counters and leaves the error bits
    reg_write(REG_MON_CLEAR, 32'h1);
    model_dropped = 0;
    check_reg(REG_ERROR, case_meta[id][10], "ERROR after MON_CLEAR");
    check_reg(REG_DROPPED, 32'h0, "DROPPED after MON_CLEAR");
    check_reg(REG_WINDOW_CYCLES, 32'h0, "WINDOW_CYCLES after MON_CLEAR");
    for (int e = 0; e < ENGINES; e++) begin
      check_reg(REG_ENGINE + 12'(16 * e), 32'h0, $sformatf("BINS of engine %0d after MON_CLEAR", e));
      check_reg(REG_ENGINE + 12'(16 * e + 4), 32'h0, $sformatf("WINDOW_BINS of engine %0d after MON_CLEAR", e));
      check_reg(REG_ENGINE + 12'(16 * e + 8), 32'h0, $sformatf("LATENCY of engine %0d after MON_CLEAR", e));
    end

    // W1C one bit at a time
    reg_read(REG_ERROR, seen);
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      if (seen[bit_index]) begin
        reg_write(REG_ERROR, 32'(1) << bit_index);
        seen[bit_index] = 1'b0;
        check_reg(REG_ERROR, seen, $sformatf("ERROR after clearing bit %0d", bit_index));
      end
    end
    check_error_clear();

    // The rest uses clean patches of the latency case
    full_reset();
    load_case("latency", clean);
    if (clean < 0)
      return;
    configure(clean, 8);
    exp_on_accept = 1'b1;
    bs_mode = BS_ALWAYS;

    // Enable at 0: a bound patch finishes, a new one is dropped whole
    bound_patch = find_patch(clean, 3, 1000, -1);
    dropped_patch = find_patch(clean, 2, 1000, bound_patch >= 0 ? patch_tag[bound_patch] : -1);
    if (bound_patch < 0 || dropped_patch < 0) begin
      fail("the latency case holds too few multi-beat patches");
    end else begin
      push_patch_part(bound_patch, patch_tag[bound_patch], 0, 0);
      wait_sent(2000);
      reg_write(REG_CTRL, 32'h0);
      enable_model = 1'b0;
      dropped_before = model_dropped;
      push_patch_part(dropped_patch, patch_tag[dropped_patch], 0, 1000);
      wait_sent(5000);
      wait_cycles(100);
      push_patch_part(bound_patch, patch_tag[bound_patch], 1, 1000);
      wait_drain(50000);
      check_reg(REG_ERROR, 32'(1) << ERR_DISABLED, "ERROR after a patch sent with the enable at 0");
      check_reg(REG_DROPPED, 32'(model_dropped), "DROPPED after a patch sent with the enable at 0");
      if (model_dropped - dropped_before != patch_beat_total[dropped_patch])
        fail("bench model did not drop the disabled patch whole");
      check_error_clear();
      reg_write(REG_CTRL, 32'h1);
      wait_cycles(8);
      enable_model = 1'b1;
    end

    // UNBOUND alone: one beat that is not a first beat, with a free tag
    tag = unused_tag(clean, 0);
    beat = beat_mem[case_beat_base[clean]];
    beat[271:264] = 8'(tag);
    beat[261] = 1'b0;
    beat[260] = 1'b0;
    src_q.push_back(make_item(beat, -1));
    wait_sent(2000);
    wait_cycles(40);
    check_reg(REG_ERROR, 32'(1) << ERR_UNBOUND, "ERROR after one unbound beat");
    check_reg(REG_DROPPED, 32'(model_dropped), "DROPPED after one unbound beat");
    check_error_clear();

    // TAG_REUSE alone: a first beat on the tag of an open patch
    if (bound_patch >= 0) begin
      push_patch_part(bound_patch, patch_tag[bound_patch], 0, 0);
      beat = beat_mem[patch_first_beat[dropped_patch]];
      beat[271:264] = 8'(patch_tag[bound_patch]);
      beat[261] = 1'b1;
      beat[260] = 1'b1;
      src_q.push_back(make_item(beat, -1));
      push_patch_part(bound_patch, patch_tag[bound_patch], 1, 1000);
      wait_drain(50000);
      check_reg(REG_ERROR, 32'(1) << ERR_TAG_REUSE, "ERROR after one first beat on a busy tag");
      check_error_clear();
    end

    // A closed patch keeps its tag busy until its bs_last word has left
    event_patch = find_patch(clean, 1, 1, -1);
    if (event_patch >= 0) begin
      bs_mode = BS_MANUAL;
      bs_ready_manual = 1'b0;
      bs_ready_from = 64'h7FFF_FFFF_FFFF;
      push_patch_part(event_patch, patch_tag[event_patch], 0, 0);
      wait_sent(2000);
      wait_cycles(30);
      push_patch_part(event_patch, patch_tag[event_patch], 0, 0);
      wait_sent(2000);
      wait_cycles(10);
      bs_mode = BS_ALWAYS;
      wait_drain(20000);
      check_reg(REG_ERROR, 32'(1) << ERR_TAG_REUSE, "ERROR after a first beat on the tag of a closed patch whose last word waits");
      check_error_clear();
    end

    // The tag of a disabled patch is free again once its last beat is taken
    tag = unused_tag(clean, 2);
    reg_write(REG_CTRL, 32'h0);
    enable_model = 1'b0;
    push_patch_part(dropped_patch, tag, 0, 1000);
    wait_sent(5000);
    reg_write(REG_CTRL, 32'h1);
    enable_model = 1'b1;
    push_patch_part(find_patch(clean, 1, 1, -1), tag, 0, 0);
    wait_drain(20000);
    check_reg(REG_ERROR, 32'(1) << ERR_DISABLED, "ERROR after a disabled patch and a new patch on its tag");
    check_error_clear();

    // DISABLED alone: a single-beat patch with the enable at 0
    event_patch = find_patch(clean, 1, 1, -1);
    if (event_patch < 0)
      event_patch = dropped_patch;
    reg_write(REG_CTRL, 32'h0);
    enable_model = 1'b0;
    push_patch_part(event_patch, unused_tag(clean, 1), 0, 1000);
    wait_sent(2000);
    wait_cycles(40);
    check_reg(REG_ERROR, 32'(1) << ERR_DISABLED, "ERROR after one patch with the enable at 0");
    check_error_clear();
    reg_write(REG_CTRL, 32'h1);
    wait_cycles(8);
    enable_model = 1'b1;

    // BAD_KIND alone: an empty slot of a known patch turned into kind 9
    event_patch = -1;
    for (int p = case_patch_base[clean]; p < case_patch_base[clean] + case_patch_count[clean] && event_patch < 0; p++) begin
      if (patch_word_total[p] > 0 && slot_kind(beat_mem[patch_first_beat[p]], 7) == 0)
        event_patch = p;
    end
    if (event_patch < 0) begin
      fail("the latency case holds no patch whose first beat has an empty last slot");
    end else begin
      push_patch_part(event_patch, patch_tag[event_patch], 0, 1000);
      begin
        item_t item;
        int index;
        index = src_q.size() - patch_beat_total[event_patch];
        item = src_q[index];
        item.beat[255:224] = 32'h9000_0000;
        src_q[index] = item;
      end
      wait_drain(20000);
      check_reg(REG_ERROR, 32'(1) << ERR_BAD_KIND, "ERROR after one element of kind 9");
      check_error_clear();
    end

    // OUTSIDE alone: the only element of a single-CU patch moved to x = 2047.
    // A CU ahead of every other CU of its patch reads both neighbors as 0, so
    // it takes context 16 inside or outside and the words stay the same.
    event_patch = -1;
    for (int p = case_patch_base[clean]; p < case_patch_base[clean] + case_patch_count[clean] && event_patch < 0; p++) begin
      logic [255:0] data_bits;
      data_bits = beat_mem[patch_first_beat[p]][255:0];
      if (patch_beat_total[p] == 1 && patch_word_total[p] > 0 && data_bits[31:28] == 4'd2 && data_bits[255:32] == '0)
        event_patch = p;
    end
    if (event_patch < 0) begin
      fail("the latency case holds no patch of a single CU element");
    end else begin
      push_patch_part(event_patch, patch_tag[event_patch], 0, 0);
      begin
        item_t item;
        item = src_q[src_q.size() - 1];
        item.beat[24:14] = 11'd2047;
        src_q[src_q.size() - 1] = item;
      end
      wait_drain(20000);
      check_reg(REG_ERROR, 32'(1) << ERR_OUTSIDE, "ERROR after one element outside the patch");
      check_error_clear();
    end
  endtask

  // Core reset alone in mid-traffic, a beat and a word offered in each phase
  task automatic run_reset_core();
    int id;
    int clean;
    int phase;
    int open_tags [$];
    longint fall_edge;
    longint rise_edge;
    logic [31:0] data;
    int old_beats;

    load_case("workload", id);
    load_case("single", clean);
    if (id < 0 || clean < 0)
      return;
    configure(id, 8);
    exp_on_accept = 1'b1;
    bs_mode = BS_ALWAYS;
    push_case(id);

    for (int episode = 0; episode < 4; episode++) begin
      phase = episode - 1;
      wait_cycles(rand_range(150, 300));

      // Words wait for bs_ready while beats go on, then the link is quieted
      src_obey_room = 1'b1;
      bs_mode = BS_MANUAL;
      bs_ready_manual = 1'b0;
      wait_cycles(150);
      src_resume_at = 64'h7FFF_FFFF_FFFF;
      wait_sent_current(3000);
      wait_cycles(10);
      check_reg(REG_DROPPED, 32'(model_dropped), $sformatf("DROPPED before reset %0d", episode));
      reg_read(REG_ERROR, data);
      if (data[ERR_UNBOUND] !== model_error[ERR_UNBOUND])
        fail($sformatf("ERROR.UNBOUND %b before reset %0d, expected %b", data[ERR_UNBOUND], episode, model_error[ERR_UNBOUND]));

      // The beat at the phase is offered whatever the room
      src_obey_room = 1'b0;
      core_reset(30, fall_edge, rise_edge);
      $display("reset_core: reset %0d, rst_n first sampled low at edge %0d, high at edge %0d, beat and word offered from edge %0d",
               episode, fall_edge, rise_edge, fall_edge + phase);
      src_resume_at = fall_edge + phase;
      bs_ready_from = fall_edge + phase;
      probe_edge = fall_edge + phase;
      probe_word_edge = phase < 2 ? fall_edge + phase : fall_edge + 1;
      wait_until_cycle(fall_edge + phase);
      @(negedge clk);
      if (!probe_bs_valid)
        note($sformatf("reset %0d: no word was waiting at edge %0d", episode, probe_word_edge));
      if (!probe_syn_valid)
        fail($sformatf("reset %0d: no beat offered at the phase", episode));
      probe_edge = rise_edge + 3;
      wait_until_cycle(rise_edge + 4);
      if (probe_syn_valid && !probe_syn_ready)
        fail($sformatf("reset %0d: beat offered in the first cycle after the release (edge %0d) not accepted then",
                       episode, rise_edge + 3));
      bs_ready_from = 64'h7FFF_FFFF_FFFF;
      bs_mode = BS_ALWAYS;

      // A few old beats to drop, then the case again under new tags
      while (src_q.size() > 6)
        void'(src_q.pop_back());
      push_case_moved(id, 40 * (episode + 1));
    end

    // Last reset: old beats of cut patches, status read in reset, then a clean case
    src_obey_room = 1'b1;
    wait_cycles(rand_range(150, 300));
    src_resume_at = 64'h7FFF_FFFF_FFFF;
    wait_sent_current(3000);
    for (int t = 0; t < 256; t++)
      if (tag_engine[t] >= 0)
        open_tags.push_back(t);
    old_beats = 0;
    for (int i = 0; i < src_q.size() && old_beats < 4; i++) begin
      for (int k = 0; k < open_tags.size(); k++) begin
        if (int'(src_q[i].beat[271:264]) == open_tags[k] && !src_q[i].beat[261]) begin
          src_q[old_beats] = src_q[i];
          old_beats++;
          break;
        end
      end
    end
    if (old_beats == 0) begin
      logic [271:0] beat;
      beat = beat_mem[case_beat_base[id]];
      beat[271:264] = 8'(unused_tag(id, 0));
      beat[261] = 1'b0;
      beat[260] = 1'b0;
      src_q[0] = make_item(beat, -1);
      old_beats = 1;
      note("no patch was open at the last reset; an unbound beat stands in");
    end
    while (src_q.size() > old_beats)
      void'(src_q.pop_back());
    for (int i = 0; i < old_beats; i++) begin
      item_t item;
      item = src_q[i];
      item.patch = -1;
      src_q[i] = item;
    end
    $display("reset_core: %0d old beats kept for after the reset", old_beats);

    core_reset(400, fall_edge, rise_edge);
    $display("reset_core: last reset, rst_n first sampled low at edge %0d, high at edge %0d", fall_edge, rise_edge);
    push_case(clean);
    src_resume_at = rise_edge + 3;
    wait_until_cycle(fall_edge + 8);
    check_reg(REG_ERROR, 32'h0, "ERROR in core reset");
    check_reg(REG_DROPPED, 32'h0, "DROPPED in core reset");
    check_reg(REG_WINDOW_CYCLES, 32'h0, "WINDOW_CYCLES in core reset");
    for (int e = 0; e < ENGINES; e++) begin
      check_reg(REG_ENGINE + 12'(16 * e), 32'h0, $sformatf("BINS of engine %0d in core reset", e));
      check_reg(REG_ENGINE + 12'(16 * e + 4), 32'h0, $sformatf("WINDOW_BINS of engine %0d in core reset", e));
      check_reg(REG_ENGINE + 12'(16 * e + 8), 32'h0, $sformatf("LATENCY of engine %0d in core reset", e));
      check_reg(REG_ENGINE + 12'(16 * e + 12), 32'h200, $sformatf("STATE of engine %0d in core reset", e));
    end
    reg_write(REG_ERROR, 32'h1F);
    reg_write(REG_MON_CLEAR, 32'h1);
    reg_write(REG_WIDTH, case_meta[clean][3]);
    reg_write(REG_HEIGHT, case_meta[clean][4]);
    reg_write(REG_CTU, case_meta[clean][5]);
    reg_write(REG_COMMIT, 32'h1);
    if (cyc >= rise_edge)
      fail("status reads in core reset took longer than the reset");
    probe_edge = rise_edge + 3;
    wait_until_cycle(rise_edge + 4);
    if (!probe_syn_valid || !probe_syn_ready)
      fail($sformatf("old beat in the first cycle after the release (edge %0d): syn_valid %b syn_ready %b, accepted at %0d",
                     rise_edge + 3, probe_syn_valid, probe_syn_ready, last_accept_cyc));
    wait_drain(200000);
    check_reg(REG_ERROR, case_meta[clean][10] | 32'(1 << ERR_UNBOUND), "ERROR after the clean case");
    check_reg(REG_DROPPED, case_meta[clean][11] + 32'(old_beats), "DROPPED after the clean case");
    for (int e = 0; e < ENGINES; e++) begin
      read_engine(e, 0, data);
      if (data !== case_meta[clean][6 + e])
        fail($sformatf("BINS of engine %0d after the clean case: expected %0d, read %0d", e, case_meta[clean][6 + e], data));
    end
    $display("reset_core: %0d resets, %0d words of cut patches ignored", core_resets_seen, cut_words);

    // Test mode, entered with both resets held: each internal reset follows its port at once
    begin
      longint cfg_fall;
      longint cfg_rise;
      core_reset(2000, fall_edge, rise_edge);
      cfg_reset(1000, cfg_fall, cfg_rise);
      wait_until_cycle(fall_edge + 8);
      wait_until_cfg_cycle(cfg_fall + 8);
      test_mode = 1'b1;
      wait_cycles(4);
      for (int i = 0; i < 8; i++) begin
        if (syn_ready !== 1'b0 || syn_room !== 4'b0 || bs_valid !== 1'b0 || {axi_awready, axi_wready, axi_arready} !== 3'b0)
          fail($sformatf("test mode, both resets low: syn_ready %b syn_room %b bs_valid %b awready %b wready %b arready %b, all must be 0",
                         syn_ready, syn_room, bs_valid, axi_awready, axi_wready, axi_arready));
        @(negedge clk);
      end

      // cfg_rst_n high alone: the CSR answers and the core still reads as in reset
      cfg_rise_at = cfg_cyc + 2;
      wait_until_cfg_cycle(cfg_cyc + 4);
      check_reg(REG_ID, {16'hAEC3, 8'h01, 8'(ENGINES)}, "ID in test mode with rst_n low");
      check_reg(REG_DROPPED, 32'h0, "DROPPED in test mode with rst_n low");
      check_reg(REG_ENGINE, 32'h0, "BINS of engine 0 in test mode with rst_n low");
      check_reg(REG_ENGINE + 12'hC, 32'h200, "STATE of engine 0 in test mode with rst_n low");
      if (syn_ready !== 1'b0 || bs_valid !== 1'b0)
        fail($sformatf("test mode, rst_n low: syn_ready %b bs_valid %b, both must be 0", syn_ready, bs_valid));

      // rst_n high: the clean case codes as in functional mode
      rst_rise_at = cyc + 2;
      wait_cycles(4);
      configure(clean, 8);
      model_dropped = 0;
      model_error = '0;
      exp_on_accept = 1'b0;
      expect_case(clean);
      src_resume_at = 0;
      src_obey_room = 1'b1;
      push_case(clean);
      wait_drain(50000);
      check_case_status(clean);
      $display("reset_core: clean case coded in test mode");
    end
  endtask

  task automatic wait_sent_current(int limit);
    int guard;
    guard = 0;
    while (offering && guard < limit) begin
      @(negedge clk);
      guard++;
    end
    if (offering)
      fail("beat on the link not accepted");
  endtask

  // Configuration reset alone in mid-traffic, an access offered in each phase
  task automatic run_reset_cfg();
    int id;
    int phase;
    int drop_tag;
    int dropped_before;
    longint taken_edge;
    longint answer_edge;
    logic [31:0] answer_data;
    longint fall_edge;
    longint rise_edge;
    logic [31:0] value;
    logic [31:0] data;
    logic [271:0] beat;
    bit is_read;

    load_case("random", id);
    if (id < 0)
      return;
    configure(id, 8);
    exp_on_accept = 1'b1;
    src_gap_percent = 10;
    bs_mode = BS_RANDOM;
    bs_ready_percent = 80;

    // An unbound beat first: the core status must survive the configuration reset
    beat = beat_mem[case_beat_base[id]];
    beat[271:264] = 8'(unused_tag(id, 0));
    beat[261] = 1'b0;
    beat[260] = 1'b0;
    src_q.push_back(make_item(beat, -1));
    push_case(id);

    for (int episode = 0; episode < 8; episode++) begin
      phase = episode / 2 - 1;
      is_read = episode % 2 == 1;
      value = 32'(100 + episode);
      wait_cycles(rand_range(100, 250));
      src_hold_first = 1'b1;
      while (offering && cur_item.beat[261])
        @(negedge clk);
      axi_idle_wait();

      cfg_reset(12, fall_edge, rise_edge);
      aw_edge = -1;
      w_edge = -1;
      ar_edge = -1;
      b_edge = -1;
      r_edge = -1;
      if (is_read) begin
        ar_addr_req = REG_ID;
        ar_at = fall_edge + phase;
        ar_req = 1'b1;
        r_wait = 1'b1;
      end else begin
        aw_addr_req = REG_WIDTH;
        w_data_req = value;
        w_strb_req = 4'hF;
        aw_at = fall_edge + phase;
        w_at = fall_edge + phase;
        aw_req = 1'b1;
        w_req = 1'b1;
        b_wait = 1'b1;
      end
      wait_until_cfg_cycle(rise_edge + 4);

      // Taken before the reset, or exactly in the first cycle after it
      if (is_read) begin
        if (ar_edge > fall_edge + 1 && ar_edge != rise_edge + 3)
          fail($sformatf("cfg reset %0d: read taken at edge %0d, expected %0d", episode, ar_edge, rise_edge + 3));
        if (ar_edge < 0)
          fail($sformatf("cfg reset %0d: read offered in the first cycle after the release not taken", episode));
      end else begin
        if ((aw_edge > fall_edge + 1 && aw_edge != rise_edge + 3) || (w_edge > fall_edge + 1 && w_edge != rise_edge + 3))
          fail($sformatf("cfg reset %0d: write address taken at edge %0d, data at %0d, expected %0d", episode, aw_edge, w_edge, rise_edge + 3));
        if (aw_edge < 0 && w_edge < 0 && !b_wait)
          note($sformatf("cfg reset %0d: write taken in part before the reset and lost", episode));
      end
      axi_wait_done(is_read ? "read across the reset" : "write across the reset", is_read ? REG_ID : REG_WIDTH);
      taken_edge = is_read ? ar_edge : aw_edge;
      answer_edge = is_read ? r_edge : b_edge;
      answer_data = r_data;
      check_reg(REG_CTRL, 32'h0, $sformatf("CTRL after cfg reset %0d", episode));
      check_reg(REG_ACTIVE, 32'h0140_0800, $sformatf("ACTIVE after cfg reset %0d", episode));
      check_reg(REG_HEIGHT, 32'h400, $sformatf("HEIGHT after cfg reset %0d", episode));
      check_reg(REG_CTU, 32'h1, $sformatf("CTU after cfg reset %0d", episode));
      if (is_read || taken_edge != rise_edge + 3)
        check_reg(REG_WIDTH, 32'h800, $sformatf("WIDTH after cfg reset %0d", episode));
      if (is_read && taken_edge == rise_edge + 3 && answer_data !== 32'hAEC3_0104)
        fail($sformatf("cfg reset %0d: ID read after the release gave 0x%08h", episode, answer_data));
      if (!is_read && taken_edge == rise_edge + 3)
        check_reg(REG_WIDTH, value, $sformatf("WIDTH written in the first cycle after cfg reset %0d", episode));

      $display("reset_cfg: reset %0d, cfg_rst_n low from edge %0d to %0d, %s offered from edge %0d, taken at %0d, answered at %0d",
               episode, fall_edge, rise_edge, is_read ? "read" : "write", fall_edge + phase, taken_edge, answer_edge);

      // A new patch is dropped until the enable is written again
      drop_tag = unused_tag(id, 1 + episode);
      dropped_before = model_dropped;
      for (int ordinal = 0; ordinal < 2; ordinal++) begin
        item_t item;
        beat = beat_mem[case_beat_base[id] + ordinal];
        beat[271:264] = 8'(drop_tag);
        beat[261] = ordinal == 0;
        beat[260] = ordinal == 1;
        item = make_item(beat, -1);
        item.ignore_hold = 1'b1;
        src_q.insert(ordinal, item);
      end
      for (int guard = 0; guard < 5000 && model_dropped - dropped_before < 2; guard++)
        @(negedge clk);
      if (model_dropped - dropped_before < 2)
        fail($sformatf("cfg reset %0d: the patch sent with the enable at 0 was not taken", episode));
      configure(id, 8);
      src_hold_first = 1'b0;
    end

    wait_drain(300000);
    reg_read(REG_ERROR, data);
    if (data !== (32'(model_error) | case_meta[id][10]))
      fail($sformatf("ERROR after the run: expected 0x%02h, read 0x%02h", 32'(model_error) | case_meta[id][10], data));
    check_reg(REG_DROPPED, 32'(model_dropped) + case_meta[id][11], "DROPPED after the run");
    $display("reset_cfg: %0d accesses lost in reset, %0d beats dropped", accesses_lost, model_dropped);

    // A first beat accepted near the edge at which the configuration reset acts takes the enable
    // and the geometry from the same side of that edge. The probe is a single CU at x = 1000, so
    // the committed width of 64 puts it outside (OUTSIDE) and the reset width of 2048 inside, and
    // being first in its patch it codes the same words either way.
    begin
      int clean;
      int probe;
      int probe_tag;
      longint clk_base;
      longint cfg_base;
      longint act_edge;
      logic [31:0] error_bits;
      item_t item;

      load_case("latency", clean);
      if (clean < 0)
        return;
      probe = -1;
      for (int p = case_patch_base[clean]; p < case_patch_base[clean] + case_patch_count[clean] && probe < 0; p++) begin
        logic [255:0] data_bits;
        data_bits = beat_mem[patch_first_beat[p]][255:0];
        if (patch_beat_total[p] == 1 && patch_word_total[p] > 0 && data_bits[31:28] == 4'd2 && data_bits[255:32] == '0)
          probe = p;
      end
      if (probe < 0) begin
        fail("the latency case holds no patch of a single CU element");
        return;
      end
      exp_on_accept = 1'b0;
      src_gap_percent = 0;
      src_hold_first = 1'b0;
      bs_mode = BS_ALWAYS;
      for (int offset = 0; offset < 10; offset++) begin
        configure(clean, 8);
        check_error_clear();
        probe_tag = unused_tag(clean, 20 + offset);
        cfg_reset(8, fall_edge, rise_edge);
        cfg_base = cfg_cyc;
        clk_base = cfg_clk ? cyc : cyc - 1;
        act_edge = clk_base + 2 * (fall_edge + 3 - cfg_base);
        item = make_item(beat_mem[patch_first_beat[probe]], -1);
        item.beat[271:264] = 8'(probe_tag);
        item.beat[24:14] = 11'd1000;
        src_q.push_back(item);
        expect_patch(probe, 8'(probe_tag));
        src_resume_at = act_edge - 5 + offset;
        wait_until_cfg_cycle(rise_edge + 4);
        wait_cycles(60);
        reg_read(REG_ERROR, error_bits);
        $display("reset_cfg: probe accepted at clk edge %0d, the reset acts at clk edge %0d, ERROR 0x%02h",
                 last_accept_cyc, act_edge, error_bits);
        if (last_accept_cyc != act_edge - 5 + offset)
          fail($sformatf("probe %0d offered from clk edge %0d was accepted at %0d", offset, act_edge - 5 + offset, last_accept_cyc));
        if (error_bits[ERR_DISABLED]) begin
          if (exp_q[probe_tag].size() != patch_word_total[probe])
            fail($sformatf("probe %0d dropped for DISABLED but it sent words", offset));
          exp_pending -= exp_q[probe_tag].size();
          exp_q[probe_tag].delete();
        end
        if (error_bits[ERR_DISABLED] == error_bits[ERR_OUTSIDE])
          fail($sformatf("probe accepted at clk edge %0d (reset acts at %0d): ERROR 0x%02h, expected DISABLED or, with the committed width, OUTSIDE",
                         last_accept_cyc, act_edge, error_bits));
        src_resume_at = 0;

        // The bench cannot tell which side of the edge the probe fell on until now
        last_bound = (int'(syn_next) + ENGINES - 1) % ENGINES;
      end
      wait_drain(2000);
    end
  endtask

  // Register map
  task automatic run_csr();
    int id;
    logic [31:0] data;
    logic [31:0] active;
    logic [1:0] bresp;
    logic [1:0] rresp;
    logic [11:0] unlisted [8];

    check_reg(REG_ID, {16'hAEC3, 8'h01, 8'(ENGINES)}, "ID");
    check_reg(REG_CTRL, 32'h0, "CTRL at reset");
    check_reg(REG_WIDTH, 32'd2048, "WIDTH at reset");
    check_reg(REG_HEIGHT, 32'd1024, "HEIGHT at reset");
    check_reg(REG_CTU, 32'h1, "CTU at reset");
    check_reg(REG_COMMIT, 32'h0, "COMMIT read");
    check_reg(REG_ERROR, 32'h0, "ERROR at reset");
    check_reg(REG_DROPPED, 32'h0, "DROPPED at reset");
    check_reg(REG_WINDOW_CYCLES, 32'h0, "WINDOW_CYCLES at reset");
    check_reg(REG_ACTIVE, 32'h0140_0800, "ACTIVE at reset");
    reg_read(REG_ACTIVE, active);
    check_reg(REG_MON_CLEAR, 32'h0, "MON_CLEAR read");
    for (int e = 0; e < ENGINES; e++) begin
      check_reg(REG_ENGINE + 12'(16 * e), 32'h0, $sformatf("BINS of engine %0d at reset", e));
      check_reg(REG_ENGINE + 12'(16 * e + 4), 32'h0, $sformatf("WINDOW_BINS of engine %0d at reset", e));
      check_reg(REG_ENGINE + 12'(16 * e + 8), 32'h0, $sformatf("LATENCY of engine %0d at reset", e));
      check_reg(REG_ENGINE + 12'(16 * e + 12), 32'h200, $sformatf("STATE of engine %0d at reset", e));
    end

    // Unlisted addresses
    unlisted = '{12'h01C, 12'h030, 12'h0FC, 12'h140, 12'h14C, 12'h200, 12'h7F0, 12'hFFC};
    foreach (unlisted[i]) begin
      axi_read(unlisted[i], data, rresp);
      if (rresp !== 2'b10 || data !== 32'h0)
        fail($sformatf("read of unlisted 0x%03h: response %b data 0x%08h, expected SLVERR and 0", unlisted[i], rresp, data));
      axi_write(unlisted[i], 32'hFFFF_FFFF, 4'hF, bresp);
      if (bresp !== 2'b10)
        fail($sformatf("write to unlisted 0x%03h: response %b, expected SLVERR", unlisted[i], bresp));
    end

    // Read/write fields and reserved bits
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    check_reg(REG_CTRL, 32'h1, "CTRL after writing all ones");
    reg_write(REG_CTRL, 32'h0);
    check_reg(REG_CTRL, 32'h0, "CTRL after writing 0");
    reg_write(REG_WIDTH, 32'hFFFF_F100);
    check_reg(REG_WIDTH, 32'h100, "WIDTH reserved bits");
    reg_write(REG_HEIGHT, 32'hFFFF_F955);
    check_reg(REG_HEIGHT, 32'h155, "HEIGHT reserved bits");
    reg_write(REG_CTU, 32'hFFFF_FFFE);
    check_reg(REG_CTU, 32'h0, "CTU after writing 0 with reserved bits set");
    reg_write(REG_CTU, 32'hFFFF_FFFF);
    check_reg(REG_CTU, 32'h1, "CTU after writing all ones");

    // Byte strobes
    axi_write(REG_WIDTH, 32'h0000_00AB, 4'b0001, bresp);
    check_reg(REG_WIDTH, 32'h1AB, "WIDTH after a write of byte 0");
    axi_write(REG_WIDTH, 32'h0000_0300, 4'b0010, bresp);
    check_reg(REG_WIDTH, 32'h3AB, "WIDTH after a write of byte 1");
    axi_write(REG_WIDTH, 32'hFFFF_0000, 4'b1100, bresp);
    check_reg(REG_WIDTH, 32'h3AB, "WIDTH after a write of bytes 2 and 3");
    axi_write(REG_WIDTH, 32'h0000_0000, 4'b0000, bresp);
    check_reg(REG_WIDTH, 32'h3AB, "WIDTH after a write with no strobe");
    axi_write(REG_HEIGHT, 32'h0000_0211, 4'b0010, bresp);
    check_reg(REG_HEIGHT, 32'h255, "HEIGHT after a write of byte 1");
    axi_write(REG_CTRL, 32'h0000_0101, 4'b0010, bresp);
    check_reg(REG_CTRL, 32'h0, "CTRL after a write of byte 1 only");

    // Read-only registers keep their value and answer OKAY
    for (int i = 0; i < 5; i++) begin
      logic [11:0] address;
      address = i == 0 ? REG_ID : i == 1 ? REG_ACTIVE : i == 2 ? REG_DROPPED : i == 3 ? REG_WINDOW_CYCLES : REG_ENGINE + 12'hC;
      reg_read(address, data);
      axi_write(address, ~data, 4'hF, bresp);
      if (bresp !== 2'b00)
        fail($sformatf("write to read-only 0x%03h: response %b, expected OKAY", address, bresp));
      check_reg(address, data, $sformatf("read-only 0x%03h after a write", address));
    end

    // Address bits 1:0 are ignored
    check_reg(12'h001, {16'hAEC3, 8'h01, 8'(ENGINES)}, "ID at address 0x001");
    check_reg(12'h00B, 32'h3AB, "WIDTH at address 0x00B");
    reg_write(12'h00E, 32'h0BC);
    check_reg(REG_HEIGHT, 32'h0BC, "HEIGHT after a write to address 0x00E");

    // Commit copies the staged geometry at once
    reg_write(REG_WIDTH, 32'h064);
    reg_write(REG_HEIGHT, 32'h032);
    reg_write(REG_CTU, 32'h0);
    check_reg(REG_ACTIVE, active, "ACTIVE before the commit");
    reg_write(REG_COMMIT, 32'h0);
    check_reg(REG_ACTIVE, active, "ACTIVE after writing 0 to COMMIT");
    reg_write(REG_COMMIT, 32'h1);
    check_reg(REG_ACTIVE, {7'h0, 1'b0, 1'b0, 11'h032, 12'h064}, "ACTIVE after the commit");
    check_reg(REG_COMMIT, 32'h0, "COMMIT after a commit");
    reg_write(REG_WIDTH, 32'h0);
    reg_write(REG_COMMIT, 32'h1);
    reg_read(REG_ACTIVE, data);
    if (data[11:0] !== 12'h0 && data[11:0] !== 12'h1)
      fail($sformatf("ACTIVE after committing width 0: 0x%08h", data));
    $display("csr: width 0 committed reads back as %0d in ACTIVE", data[11:0]);

    // A write and a read offered in one cycle: the write goes first
    axi_access(1'b1, REG_WIDTH, 32'h2AA, 4'hF, 0, 0, 1'b1, REG_WIDTH, 0, bresp, data, rresp);
    if (bresp !== 2'b00 || rresp !== 2'b00 || data !== 32'h2AA)
      fail($sformatf("write and read of WIDTH in one cycle: read 0x%08h (responses %b %b), expected the written 0x2AA", data, bresp, rresp));
    if (ar_edge < aw_edge || ar_edge < w_edge)
      fail($sformatf("read address taken at edge %0d before the write (address %0d, data %0d)", ar_edge, aw_edge, w_edge));
    else if (ar_edge == aw_edge || ar_edge == w_edge)
      note($sformatf("read address taken at edge %0d, the same edge as the write (address %0d, data %0d)", ar_edge, aw_edge, w_edge));
    axi_access(1'b1, REG_HEIGHT, 32'h123, 4'hF, 0, 0, 1'b1, REG_WIDTH, 0, bresp, data, rresp);
    if (data !== 32'h2AA)
      fail($sformatf("read of WIDTH with a write of HEIGHT in one cycle: 0x%08h", data));
    check_reg(REG_HEIGHT, 32'h123, "HEIGHT written beside a read");
    axi_access(1'b1, REG_WIDTH, 32'h1CC, 4'hF, 3, 3, 1'b1, REG_HEIGHT, 0, bresp, data, rresp);
    if (ar_edge >= aw_edge && ar_edge < b_edge)
      fail($sformatf("write address taken at edge %0d while a read taken at %0d was in progress", aw_edge, ar_edge));

    // Address before data and data before address, responses held back
    axi_ready_delay_max = 3;
    axi_access(1'b1, REG_WIDTH, 32'h155, 4'hF, 0, 5, 1'b0, '0, 0, bresp, data, rresp);
    if (bresp !== 2'b00)
      fail("write with the address first: response not OKAY");
    check_reg(REG_WIDTH, 32'h155, "WIDTH after a write with the address first");
    axi_access(1'b1, REG_WIDTH, 32'h0AA, 4'hF, 5, 0, 1'b0, '0, 0, bresp, data, rresp);
    if (bresp !== 2'b00)
      fail("write with the data first: response not OKAY");
    check_reg(REG_WIDTH, 32'h0AA, "WIDTH after a write with the data first");
    for (int i = 0; i < 8; i++) begin
      reg_write(REG_HEIGHT, 32'(i + 7));
      check_reg(REG_HEIGHT, 32'(i + 7), "HEIGHT with delayed responses");
    end
    axi_ready_delay_max = 0;
    reg_write(REG_MON_CLEAR, 32'h1);

    // The next write address offered early, while a write waits for its data or for bready
    for (int variant = 0; variant < 2; variant++) begin
      logic [31:0] first_data;
      logic [31:0] second_data;
      longint first_b;
      int guard;
      first_data = variant == 0 ? 32'h1E1 : 32'h2D2;
      second_data = variant == 0 ? 32'h0F5 : 32'h17A;
      axi_idle_wait();
      aw_edge = -1;
      w_edge = -1;
      b_edge = -1;
      b_hold = variant == 1;
      aw_addr_req = REG_WIDTH;
      aw_at = cfg_cyc + 2;
      aw_req = 1'b1;
      w_data_req = first_data;
      w_strb_req = 4'hF;
      w_at = cfg_cyc + (variant == 0 ? 12 : 2);
      w_req = 1'b1;
      b_wait = 1'b1;
      guard = 0;
      while ((aw_edge < 0 || (variant == 1 && axi_bvalid !== 1'b1)) && guard < 200) begin
        @(negedge clk);
        guard++;
      end
      aw_addr_req = REG_HEIGHT;
      aw_at = cfg_cyc + 1;
      aw_req = 1'b1;
      wait_cycles(16);
      b_hold = 1'b0;
      axi_wait_done("write with the next address offered early", REG_WIDTH);
      first_b = b_edge;
      w_edge = -1;
      w_data_req = second_data;
      w_at = cfg_cyc + 2;
      w_req = 1'b1;
      b_wait = 1'b1;
      axi_wait_done("write whose address was offered early", REG_HEIGHT);
      if (aw_edge < first_b)
        fail($sformatf("early address %0d: taken at edge %0d, before the response of the write in progress at edge %0d", variant, aw_edge, first_b));
      check_reg(REG_WIDTH, first_data, $sformatf("WIDTH written while the next address waited (%0d)", variant));
      check_reg(REG_HEIGHT, second_data, $sformatf("HEIGHT written with its address offered early (%0d)", variant));
    end

    // Staged geometry without a commit has no effect on a coded patch
    load_case("single", id);
    if (id < 0)
      return;
    configure(id, 8);
    reg_write(REG_WIDTH, 32'h1);
    reg_write(REG_HEIGHT, 32'h1);
    reg_write(REG_CTU, {31'h0, ~case_meta[id][5][0]});
    wait_cycles(8);
    expect_case(id);
    src_obey_room = 1'b1;
    push_case(id);
    wait_drain(200000);
    check_case_status(id);
  endtask
