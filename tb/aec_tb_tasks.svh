// Common tasks of the aec testbench

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until_cycle(longint edge_index);
    while (cyc < edge_index)
      @(negedge clk);
  endtask

  task automatic finish_run();
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", fail_count, test_name);
    end
    $finish;
  endtask

  // Cases

  task automatic load_case(string name, output int id);
    string folder;
    int handle;
    int word_cursor;
    int open_patch [256];
    logic [31:0] meta_words [16];

    id = -1;
    folder = {case_root, "/", name};
    handle = $fopen({folder, "/meta.hex"}, "r");
    if (handle == 0) begin
      fail($sformatf("case %s is missing (no %s/meta.hex)", name, folder));
      return;
    end
    $fclose(handle);
    if (cases_loaded >= MAX_CASES) begin
      fail("too many cases loaded");
      return;
    end

    for (int i = 0; i < 16; i++)
      meta_words[i] = '0;
    $readmemh({folder, "/meta.hex"}, meta_words);
    id = cases_loaded;
    cases_loaded++;
    for (int i = 0; i < 16; i++)
      case_meta[id][i] = meta_words[i];
    case_names[id] = name;
    case_beat_base[id] = beats_used;
    case_beat_count[id] = int'(meta_words[0]);
    case_word_base[id] = words_used;
    case_word_count[id] = int'(meta_words[1]);
    case_patch_base[id] = patches_used;
    if (beats_used + case_beat_count[id] > MAX_BEATS || words_used + case_word_count[id] > MAX_WORDS) begin
      fail($sformatf("case %s does not fit the bench's storage", name));
      id = -1;
      return;
    end
    if (case_beat_count[id] > 0)
      $readmemh({folder, "/beats.hex"}, beat_mem, beats_used, beats_used + case_beat_count[id] - 1);
    if (case_word_count[id] > 0)
      $readmemh({folder, "/words.hex"}, word_mem, words_used, words_used + case_word_count[id] - 1);
    beats_used += case_beat_count[id];
    words_used += case_word_count[id];

    // Patches in the order of their first beats
    for (int t = 0; t < 256; t++)
      open_patch[t] = -1;
    for (int b = case_beat_base[id]; b < case_beat_base[id] + case_beat_count[id]; b++) begin
      int tag;
      logic first;
      logic last;
      tag = beat_mem[b][271:264];
      first = beat_mem[b][261];
      last = beat_mem[b][260];
      if ($isunknown(beat_mem[b]))
        fail($sformatf("case %s: beat line %0d is unreadable", name, b - case_beat_base[id] + 1));
      if (first && open_patch[tag] < 0) begin
        int p;
        p = patches_used;
        patches_used++;
        patch_tag[p] = tag;
        patch_first_beat[p] = b;
        patch_beat_total[p] = 1;
        patch_word_base[p] = 0;
        patch_word_total[p] = 0;
        beat_patch[b] = p;
        if (!last)
          open_patch[tag] = p;
      end else if (!first && open_patch[tag] >= 0) begin
        beat_patch[b] = open_patch[tag];
        patch_beat_total[open_patch[tag]]++;
        if (last)
          open_patch[tag] = -1;
      end else begin
        beat_patch[b] = -1;
      end
    end
    case_patch_count[id] = patches_used - case_patch_base[id];

    // Word groups, in the same order, matched by tag
    word_cursor = case_word_base[id];
    for (int p = case_patch_base[id]; p < patches_used; p++) begin
      if (word_cursor < words_used && int'(word_mem[word_cursor][151:144]) == patch_tag[p]) begin
        patch_word_base[p] = word_cursor;
        while (word_cursor < words_used && !word_mem[word_cursor][141])
          word_cursor++;
        word_cursor++;
        patch_word_total[p] = word_cursor - patch_word_base[p];
      end
    end
    if (word_cursor != words_used)
      note($sformatf("case %s: %0d words not matched to patches", name, words_used - word_cursor));
    if (case_patch_count[id] != int'(meta_words[2]))
      note($sformatf("case %s: %0d patches found, meta gives %0d", name, case_patch_count[id], meta_words[2]));
    $display("case %s: %0d beats, %0d words, %0d patches, geometry %0d x %0d, ctu %0d, bins %0d %0d %0d %0d",
             name, case_beat_count[id], case_word_count[id], case_patch_count[id], meta_words[3], meta_words[4],
             meta_words[5], meta_words[6], meta_words[7], meta_words[8], meta_words[9]);
  endtask

  function automatic item_t make_item(logic [271:0] beat, int patch);
    item_t item;
    item.beat = beat;
    item.patch = patch;
    item.ignore_hold = 1'b0;
    return item;
  endfunction

  // Every beat of a case, in file order; a first beat carries its patch
  function automatic void push_case(int id);
    for (int b = case_beat_base[id]; b < case_beat_base[id] + case_beat_count[id]; b++) begin
      int p;
      p = beat_patch[b];
      if (p >= 0 && patch_first_beat[p] != b)
        p = -1;
      src_q.push_back(make_item(beat_mem[b], p));
    end
  endfunction

  // Every beat of a case with its tags moved by offset
  function automatic void push_case_moved(int id, int offset);
    for (int b = case_beat_base[id]; b < case_beat_base[id] + case_beat_count[id]; b++) begin
      int p;
      logic [271:0] beat;
      p = beat_patch[b];
      if (p >= 0 && patch_first_beat[p] != b)
        p = -1;
      beat = beat_mem[b];
      beat[271:264] = beat[271:264] + 8'(offset);
      src_q.push_back(make_item(beat, p));
    end
  endfunction

  function automatic void push_patch(int p, int tag);
    for (int b = patch_first_beat[p]; b < beats_used; b++) begin
      if (beat_patch[b] == p) begin
        logic [271:0] beat;
        beat = beat_mem[b];
        beat[271:264] = 8'(tag);
        src_q.push_back(make_item(beat, b == patch_first_beat[p] ? p : -1));
      end
    end
  endfunction

  function automatic void expect_case(int id);
    for (int w = case_word_base[id]; w < case_word_base[id] + case_word_count[id]; w++) begin
      exp_q[word_mem[w][151:144]].push_back(word_mem[w]);
      exp_pending++;
    end
  endfunction

  // AXI4-Lite accesses through the manager in the cfg_clk monitor

  task automatic axi_idle_wait();
    int guard;
    guard = 0;
    while ((b_wait || r_wait || aw_req || w_req || ar_req || axi_awvalid || axi_wvalid || axi_arvalid) && guard < 2000) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= 2000)
      fail("AXI manager did not become idle");
  endtask

  task automatic axi_wait_done(string what, logic [11:0] addr);
    int guard;
    guard = 0;
    while ((b_wait || r_wait) && guard < 4000) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= 4000) begin
      fail($sformatf("%s at 0x%03h: no response (awvalid %b wvalid %b arvalid %b)", what, addr, axi_awvalid, axi_wvalid, axi_arvalid));
      b_wait = 1'b0;
      r_wait = 1'b0;
      aw_req = 1'b0;
      w_req = 1'b0;
      ar_req = 1'b0;
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_arvalid = 1'b0;
    end
  endtask

  // Write and read, each part offered after its own delay in cfg_clk cycles
  task automatic axi_access(bit do_write, logic [11:0] waddr, logic [31:0] wdata, logic [3:0] wstrb, int aw_delay, int w_delay,
                            bit do_read, logic [11:0] raddr, int ar_delay,
                            output logic [1:0] bresp, output logic [31:0] rdata, output logic [1:0] rresp);
    axi_idle_wait();
    aw_edge = -1;
    w_edge = -1;
    ar_edge = -1;
    b_edge = -1;
    r_edge = -1;
    if (do_write) begin
      aw_addr_req = waddr;
      w_data_req = wdata;
      w_strb_req = wstrb;
      aw_at = cfg_cyc + 2 + aw_delay;
      w_at = cfg_cyc + 2 + w_delay;
      aw_req = 1'b1;
      w_req = 1'b1;
      b_wait = 1'b1;
    end
    if (do_read) begin
      ar_addr_req = raddr;
      ar_at = cfg_cyc + 2 + ar_delay;
      ar_req = 1'b1;
      r_wait = 1'b1;
    end
    axi_wait_done(do_write ? "write" : "read", do_write ? waddr : raddr);
    bresp = b_resp;
    rdata = r_data;
    rresp = r_resp;
  endtask

  task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, output logic [1:0] resp);
    logic [31:0] rdata;
    logic [1:0] rresp;
    axi_access(1'b1, addr, data, strb, 0, 0, 1'b0, '0, 0, resp, rdata, rresp);
  endtask

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    logic [1:0] bresp;
    axi_access(1'b0, '0, '0, '0, 0, 0, 1'b1, addr, 0, bresp, data, resp);
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, 4'hF, resp);
    if (resp !== 2'b00)
      fail($sformatf("write 0x%08h to 0x%03h: response %b, expected OKAY", data, addr, resp));
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== 2'b00)
      fail($sformatf("read of 0x%03h: response %b, expected OKAY", addr, resp));
  endtask

  task automatic check_reg(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s (0x%03h): expected 0x%08h, read 0x%08h", what, addr, expected, data));
  endtask

  // Geometry, commit and enable, as a case asks
  task automatic configure(int id, int settle);
    reg_write(REG_WIDTH, case_meta[id][3]);
    reg_write(REG_HEIGHT, case_meta[id][4]);
    reg_write(REG_CTU, case_meta[id][5]);
    reg_write(REG_COMMIT, 32'h1);
    reg_write(REG_CTRL, 32'h1);
    wait_cycles(settle);
    enable_model = 1'b1;
  endtask

  // Resets, scheduled by edge; returns the first low and the first high edge
  task automatic core_reset(int low_edges, output longint fall_edge, output longint rise_edge);
    fall_edge = cyc + 4;
    rise_edge = fall_edge + low_edges;
    rst_fall_at = fall_edge;
    rst_rise_at = rise_edge;
  endtask

  task automatic cfg_reset(int low_edges, output longint fall_edge, output longint rise_edge);
    fall_edge = cfg_cyc + 4;
    rise_edge = fall_edge + low_edges;
    cfg_fall_at = fall_edge;
    cfg_rise_at = rise_edge;
  endtask

  task automatic wait_until_cfg_cycle(longint edge_index);
    while (cfg_cyc < edge_index)
      @(negedge clk);
  endtask

  task automatic full_reset();
    longint fall_edge;
    longint rise_edge;
    longint cfg_fall;
    longint cfg_rise;
    core_reset(10, fall_edge, rise_edge);
    cfg_reset(5, cfg_fall, cfg_rise);
    wait_until_cycle(rise_edge + 4);
    wait_until_cfg_cycle(cfg_rise + 3);
    model_dropped = 0;
    model_error = '0;
  endtask

  // Wait until every item is sent and every expected word seen
  task automatic wait_drain(longint limit);
    longint start;
    start = cyc;
    while ((src_q.size() != 0 || offering || exp_pending != 0) && cyc - start < limit)
      @(negedge clk);
    if (cyc - start >= limit) begin
      int shown;
      fail($sformatf("drain timed out after %0d cycles: %0d items unsent, %0d words missing", limit, src_q.size() + (offering ? 1 : 0), exp_pending));
      shown = 0;
      for (int t = 0; t < 256 && shown < 4; t++) begin
        if (exp_q[t].size() != 0) begin
          fail($sformatf("missing %0d words of tag %0d, next expected %s", exp_q[t].size(), t, word_text(exp_q[t][0])));
          shown++;
        end
      end
    end
    wait_cycles(64);
  endtask

  task automatic wait_sent(longint limit);
    longint start;
    start = cyc;
    while ((src_q.size() != 0 || offering) && cyc - start < limit)
      @(negedge clk);
    if (cyc - start >= limit)
      fail($sformatf("source stalled: %0d items unsent after %0d cycles", src_q.size() + (offering ? 1 : 0), limit));
  endtask

  task automatic read_engine(int e, int offset, output logic [31:0] data);
    reg_read(REG_ENGINE + 12'(16 * e + offset), data);
  endtask

  // ERROR, DROPPED and bins per engine against the case's meta
  task automatic check_case_status(int id);
    logic [31:0] data;
    check_reg(REG_ERROR, case_meta[id][10], {"ERROR after case ", case_names[id]});
    check_reg(REG_DROPPED, case_meta[id][11], {"DROPPED after case ", case_names[id]});
    if (model_dropped != int'(case_meta[id][11]))
      note($sformatf("bench binding model dropped %0d beats, meta gives %0d", model_dropped, case_meta[id][11]));
    for (int e = 0; e < ENGINES; e++) begin
      read_engine(e, 0, data);
      if (data !== case_meta[id][6 + e])
        fail($sformatf("BINS of engine %0d after case %s: expected %0d, read %0d", e, case_names[id], case_meta[id][6 + e], data));
      read_engine(e, 12, data);
      if (data[8] !== 1'b0 || data[9] !== 1'b1)
        fail($sformatf("STATE of engine %0d after case %s: 0x%08h, expected unbound and idle", e, case_names[id], data));
    end
  endtask

  task automatic wait_engines_idle(int limit, output bit idle);
    logic [31:0] data;
    longint start;
    start = cyc;
    idle = 1'b0;
    while (!idle && cyc - start < limit) begin
      idle = 1'b1;
      for (int e = 0; e < ENGINES; e++) begin
        read_engine(e, 12, data);
        if (data[9] !== 1'b1)
          idle = 1'b0;
      end
    end
  endtask

  // Window figures from the monitors
  task automatic read_window(output longint cycles, output longint bin_sum);
    logic [31:0] data;
    reg_read(REG_WINDOW_CYCLES, data);
    cycles = data;
    bin_sum = 0;
    for (int e = 0; e < ENGINES; e++) begin
      read_engine(e, 4, data);
      $display("window: engine %0d coded %0d bins in %0d cycles", e, data, cycles);
      bin_sum += data;
    end
  endtask
