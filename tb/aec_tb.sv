// Self-checking top-level testbench of aec
`timescale 1ns/1ps

module aec_tb;

  localparam int ENGINES = 4;
  localparam int MAX_CASES = 8;
  localparam int MAX_BEATS = 65536;
  localparam int MAX_WORDS = 131072;
  localparam int MAX_PATCHES = 8192;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_WIDTH = 12'h008;
  localparam logic [11:0] REG_HEIGHT = 12'h00C;
  localparam logic [11:0] REG_CTU = 12'h010;
  localparam logic [11:0] REG_COMMIT = 12'h014;
  localparam logic [11:0] REG_ACTIVE = 12'h018;
  localparam logic [11:0] REG_ERROR = 12'h020;
  localparam logic [11:0] REG_DROPPED = 12'h024;
  localparam logic [11:0] REG_MON_CLEAR = 12'h028;
  localparam logic [11:0] REG_WINDOW_CYCLES = 12'h02C;
  localparam logic [11:0] REG_ENGINE = 12'h100;

  // Error bits
  localparam int ERR_UNBOUND = 0;
  localparam int ERR_BAD_KIND = 1;
  localparam int ERR_OUTSIDE = 2;
  localparam int ERR_TAG_REUSE = 3;
  localparam int ERR_DISABLED = 4;

  // Ports
  logic clk;
  logic cfg_clk;
  logic rst_n;
  logic cfg_rst_n;

  logic syn_valid;
  wire syn_ready;
  logic [255:0] syn_data;
  logic [7:0] syn_patch;
  logic syn_first;
  logic syn_last;
  wire [3:0] syn_room;
  wire [1:0] syn_next;

  wire bs_valid;
  logic bs_ready;
  wire [127:0] bs_data;
  wire [7:0] bs_patch;
  wire bs_last;
  wire [4:0] bs_bytes;

  logic axi_awvalid;
  wire axi_awready;
  logic [11:0] axi_awaddr;
  logic axi_wvalid;
  wire axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  wire axi_bvalid;
  logic axi_bready;
  wire [1:0] axi_bresp;
  logic axi_arvalid;
  wire axi_arready;
  logic [11:0] axi_araddr;
  wire axi_rvalid;
  logic axi_rready;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;

  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  aec dut (.*);

  // Run settings
  string test_name;
  string case_root;
  int unsigned seed;
  longint watchdog_cycles;
  real period_ns;
  int fail_count;

  function automatic void fail(string message);
    fail_count++;
    if (fail_count <= 40)
      $display("ERROR [%s] cycle %0d: %s", test_name, cyc, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE [%s] cycle %0d: %s", test_name, cyc, message);
  endfunction

  // xorshift, so that both simulators draw the same sequence
  int unsigned rand_state;

  function automatic int unsigned rand32();
    rand_state ^= rand_state << 13;
    rand_state ^= rand_state >> 17;
    rand_state ^= rand_state << 5;
    return rand_state;
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rand32() % 100) < percent;
  endfunction

  // Clocks from one time base, every cfg_clk edge on a clk rising edge
  longint cyc;
  longint cfg_cyc;
  int half_ps;

  initial begin
    clk = 1'b0;
    cfg_clk = 1'b0;
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_ps = int'(period_ns * 500.0);
    forever begin
      #(half_ps * 1ps);
      clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(half_ps * 1ps);
      clk = 1'b0;
    end
  end

  // Case storage, several cases side by side
  logic [271:0] beat_mem [MAX_BEATS];
  logic [151:0] word_mem [MAX_WORDS];
  logic [31:0] case_meta [MAX_CASES][16];
  int case_beat_base [MAX_CASES];
  int case_beat_count [MAX_CASES];
  int case_word_base [MAX_CASES];
  int case_word_count [MAX_CASES];
  int case_patch_base [MAX_CASES];
  int case_patch_count [MAX_CASES];
  string case_names [MAX_CASES];
  int cases_loaded;
  int beats_used;
  int words_used;
  int patches_used;

  int beat_patch [MAX_BEATS];
  int patch_tag [MAX_PATCHES];
  int patch_first_beat [MAX_PATCHES];
  int patch_beat_total [MAX_PATCHES];
  int patch_word_base [MAX_PATCHES];
  int patch_word_total [MAX_PATCHES];

  // Items offered on the syntax link
  typedef struct packed {
    logic [271:0] beat;
    logic signed [31:0] patch;
    logic ignore_hold;
  } item_t;

  item_t src_q[$];
  item_t cur_item;
  bit offering;
  bit beat_taken;
  bit offered_with_room;

  // Source controls
  bit src_obey_room;
  bit src_reorder;
  bit src_hold_first;
  bit src_random_pick;
  int src_withdraw_percent;
  int src_gap_percent;
  int cur_index;
  longint beats_waited;
  longint words_waited;
  longint beats_withdrawn;
  longint src_resume_at;

  // Bitstream ready controls
  localparam int BS_ALWAYS = 0;
  localparam int BS_RANDOM = 1;
  localparam int BS_PHASES = 2;
  localparam int BS_MANUAL = 3;
  int bs_mode;
  int bs_ready_percent;
  bit bs_ready_manual;
  longint bs_ready_from;
  int bs_segment_kind;
  int bs_segment_left;
  int bs_pulse_gap;
  int bs_pulse_count;

  // Scheduled reset edges, in edges of each port's own clock
  longint rst_fall_at;
  longint rst_rise_at;
  longint cfg_fall_at;
  longint cfg_rise_at;
  bit checks_on;

  // Binding model
  int tag_engine [256];
  bit tag_dropping [256];
  bit tag_busy [256];
  bit engine_bound [ENGINES];
  int engine_tag [ENGINES];
  int last_bound;
  bit enable_model;
  int model_dropped;
  logic [4:0] model_error;
  int next_checks;

  // Expected words per tag
  logic [151:0] exp_q [256][$];
  int exp_pending;
  bit exp_on_accept;
  int word_index [256];
  longint last_accept_cyc;
  longint first_accept_cyc;
  longint last_word_cyc;
  longint last_word_at [256];
  int cut_words;

  // Core domain reset window
  logic [3:0] rst_hist;
  bit core_window;
  bit core_window_prev;
  int core_resets_seen;

  // Port values at one chosen edge
  longint probe_edge;
  longint probe_word_edge;
  bit probe_syn_valid;
  bit probe_syn_ready;
  bit probe_bs_valid;

  // Bitstream hold check
  bit bs_pending;
  logic [143:0] bs_held;

  function automatic void model_reset();
    for (int t = 0; t < 256; t++) begin
      tag_engine[t] = -1;
      tag_dropping[t] = 1'b0;
      tag_busy[t] = 1'b0;
    end
    for (int e = 0; e < ENGINES; e++) begin
      engine_bound[e] = 1'b0;
      engine_tag[e] = -1;
    end
    last_bound = ENGINES - 1;
  endfunction

  function automatic void expect_clear();
    for (int t = 0; t < 256; t++) begin
      cut_words += exp_q[t].size();
      exp_q[t].delete();
      word_index[t] = 0;
    end
    exp_pending = 0;
  endfunction

  // Words of patch p, under the tag that it was sent with
  function automatic void expect_patch(int p, logic [7:0] tag);
    if (p < 0 || patch_word_total[p] == 0)
      return;
    for (int i = 0; i < patch_word_total[p]; i++) begin
      logic [151:0] word;
      word = word_mem[patch_word_base[p] + i];
      word[151:144] = tag;
      exp_q[tag].push_back(word);
    end
    exp_pending += patch_word_total[p];
  endfunction

  function automatic int next_free_engine();
    for (int step = 1; step <= ENGINES; step++) begin
      int e;
      e = (last_bound + step) % ENGINES;
      if (!engine_bound[e])
        return e;
    end
    return -1;
  endfunction

  // A beat accepted at the port, as the binding rules of the intake treat it
  function automatic void model_accept(logic [7:0] tag, logic first, logic last, logic [1:0] next_seen, int patch);
    int e;
    if (first) begin
      if (tag_busy[tag] || tag_dropping[tag]) begin
        model_dropped++;
        model_error[ERR_TAG_REUSE] = 1'b1;
      end else if (!enable_model) begin
        model_dropped++;
        model_error[ERR_DISABLED] = 1'b1;
        tag_dropping[tag] = !last;
      end else begin
        e = next_free_engine();
        if (e < 0) begin
          fail($sformatf("bench sent a first beat (tag %0d) with no engine free", tag));
          return;
        end
        next_checks++;
        if (next_seen !== 2'(e))
          fail($sformatf("first beat of tag %0d: syn_next %0d at acceptance, expected engine %0d", tag, next_seen, e));
        last_bound = e;
        tag_busy[tag] = 1'b1;
        if (!last) begin
          engine_bound[e] = 1'b1;
          engine_tag[e] = tag;
          tag_engine[tag] = e;
        end
        if (exp_on_accept)
          expect_patch(patch, tag);
      end
    end else begin
      if (tag_engine[tag] >= 0) begin
        if (last) begin
          engine_bound[tag_engine[tag]] = 1'b0;
          engine_tag[tag_engine[tag]] = -1;
          tag_engine[tag] = -1;
        end
      end else if (tag_dropping[tag]) begin
        model_dropped++;
        if (last)
          tag_dropping[tag] = 1'b0;
      end else begin
        model_dropped++;
        model_error[ERR_UNBOUND] = 1'b1;
      end
    end
  endfunction

  function automatic string word_text(logic [151:0] word);
    return $sformatf("tag %0d last %0d bytes %0d data %032h", word[151:144], word[141], word[140:136], word[127:0]);
  endfunction

  function automatic logic [127:0] byte_mask(logic [4:0] bytes);
    logic [127:0] mask;
    mask = '0;
    for (int i = 0; i < 16; i++)
      if (i < int'(bytes))
        mask[8*i +: 8] = 8'hFF;
    return mask;
  endfunction

  function automatic void check_word(logic [151:0] seen);
    logic [151:0] expected;
    int tag;
    tag = seen[151:144];
    last_word_cyc = cyc;
    if (exp_q[tag].size() == 0) begin
      fail($sformatf("extra word: %s", word_text(seen)));
      return;
    end
    expected = exp_q[tag].pop_front();
    exp_pending--;
    if (seen !== expected) begin
      if (seen[151:128] === expected[151:128] && (seen[127:0] & byte_mask(seen[140:136])) === (expected[127:0] & byte_mask(seen[140:136])))
        fail($sformatf("word %0d of tag %0d: unused bytes not 0: expected %s, seen %s", word_index[tag], tag, word_text(expected), word_text(seen)));
      else
        fail($sformatf("word %0d of tag %0d: expected %s, seen %s", word_index[tag], tag, word_text(expected), word_text(seen)));
    end
    word_index[tag] = expected[141] ? 0 : word_index[tag] + 1;
  endfunction

  // Core domain monitor, sampling every port at the rising edge of clk
  always @(posedge clk) begin
    cyc = cyc + 1;
    rst_hist = {rst_hist[2:0], rst_n};
    core_window_prev = core_window;
    // In test mode the internal reset follows the port without the synchronizer
    core_window = test_mode === 1'b1 ? !rst_hist[0] && !rst_hist[1] : !rst_hist[2] || !rst_hist[3];

    if (cyc >= watchdog_cycles) begin
      $display("ERROR [%s] cycle %0d: watchdog expired", test_name, cyc);
      $display("BENCH FAIL");
      $finish;
    end

    // Bindings and words in flight are lost at entry into reset
    if (core_window && !core_window_prev) begin
      model_reset();
      model_dropped = 0;
      model_error = '0;
      if (checks_on) begin
        core_resets_seen++;
        expect_clear();
      end
    end

    if (checks_on && core_window) begin
      if (syn_ready !== 1'b0 || syn_room !== 4'b0 || bs_valid !== 1'b0)
        fail($sformatf("in core reset: syn_ready %b syn_room %b bs_valid %b, all must be 0", syn_ready, syn_room, bs_valid));
    end

    if (checks_on && $isunknown({syn_ready, syn_room, syn_next, bs_valid}))
      fail($sformatf("unknown control output: syn_ready %b syn_room %b syn_next %b bs_valid %b", syn_ready, syn_room, syn_next, bs_valid));

    if (cyc == probe_edge) begin
      probe_syn_valid = syn_valid === 1'b1;
      probe_syn_ready = syn_ready === 1'b1;
    end
    if (cyc == probe_word_edge)
      probe_bs_valid = bs_valid === 1'b1;

    // Syntax link
    if (syn_valid === 1'b1 && syn_ready === 1'b1) begin
      last_accept_cyc = cyc;
      if (first_accept_cyc < 0)
        first_accept_cyc = cyc;
      beat_taken = 1'b1;
      model_accept(syn_patch, syn_first, syn_last, syn_next, offering ? int'(cur_item.patch) : -1);
    end else if (syn_valid === 1'b1 && offered_with_room) begin
      fail($sformatf("beat of tag %0d offered while syn_room showed room for its engine, not accepted", syn_patch));
      offered_with_room = 1'b0;
    end

    // Bitstream link
    if (checks_on && bs_valid === 1'b1 && $isunknown({bs_last, bs_bytes, bs_patch}))
      fail($sformatf("unknown bitstream control: patch %h last %b bytes %h", bs_patch, bs_last, bs_bytes));
    if (checks_on && bs_pending && !core_window) begin
      if (bs_valid !== 1'b1 || {bs_patch, bs_last, bs_bytes, bs_data} !== bs_held)
        fail("bitstream word withdrawn or changed while bs_ready was 0");
    end
    if (syn_valid === 1'b1 && syn_ready !== 1'b1)
      beats_waited++;
    if (bs_valid === 1'b1 && bs_ready !== 1'b1)
      words_waited++;
    if (checks_on && bs_valid === 1'b1 && bs_ready === 1'b1) begin
      if (bs_bytes == 5'd0 || bs_bytes > 5'd16 || (!bs_last && bs_bytes != 5'd16))
        fail($sformatf("bs_bytes %0d with bs_last %0d", bs_bytes, bs_last));
      check_word({bs_patch, 2'b00, bs_last, bs_bytes, 8'h00, bs_data});
      if (bs_last === 1'b1) begin
        tag_busy[bs_patch] = 1'b0;
        last_word_at[bs_patch] = cyc;
      end
    end
    bs_pending = bs_valid === 1'b1 && bs_ready !== 1'b1;
    bs_held = {bs_patch, bs_last, bs_bytes, bs_data};
  end

  // Source and resets, driven at the falling edge of clk for the next cycle
  function automatic int item_engine(item_t item);
    logic [7:0] tag;
    tag = item.beat[271:264];
    if (item.beat[261]) begin
      if (!enable_model)
        return -1;
      return int'(syn_next);
    end
    return tag_engine[tag];
  endfunction

  function automatic bit item_has_room(item_t item);
    int e;
    e = item_engine(item);
    if (e < 0)
      return 1'b1;
    return syn_room[e] === 1'b1;
  endfunction

  // Pick the item to offer, in order or the oldest one allowed when reordering.
  // Binding depends only on the order of first beats against all earlier first
  // and last beats, so last beats may pass each other but never a first beat.
  function automatic int pick_item();
    bit tag_seen [256];
    bit event_seen;
    bit first_seen;
    int limit;
    int eligible [$];
    if (src_q.size() == 0)
      return -1;
    if (!src_reorder) begin
      if (src_hold_first && src_q[0].beat[261] && !src_q[0].ignore_hold)
        return -1;
      if (src_obey_room && !item_has_room(src_q[0]))
        return -1;
      return 0;
    end
    for (int t = 0; t < 256; t++)
      tag_seen[t] = 1'b0;
    event_seen = 1'b0;
    first_seen = 1'b0;
    limit = src_q.size() < 64 ? src_q.size() : 64;
    for (int i = 0; i < limit; i++) begin
      logic [7:0] tag;
      bit is_first;
      bit is_last;
      bit allowed;
      tag = src_q[i].beat[271:264];
      is_first = src_q[i].beat[261];
      is_last = src_q[i].beat[260];
      allowed = !tag_seen[tag] && !(is_first && event_seen) && !(is_last && first_seen);
      if (allowed && src_hold_first && src_q[i].beat[261] && !src_q[i].ignore_hold)
        allowed = 1'b0;
      if (allowed && src_obey_room && !item_has_room(src_q[i]))
        allowed = 1'b0;
      if (allowed && !src_random_pick)
        return i;
      if (allowed)
        eligible.push_back(i);
      tag_seen[tag] = 1'b1;
      if (is_first || is_last)
        event_seen = 1'b1;
      if (is_first)
        first_seen = 1'b1;
    end
    if (eligible.size() != 0)
      return eligible[rand32() % eligible.size()];
    return -1;
  endfunction

  always @(negedge clk) begin
    rst_n = !(cyc + 1 >= rst_fall_at && cyc + 1 < rst_rise_at);
    if (cfg_clk)
      cfg_rst_n = !(cfg_cyc + 1 >= cfg_fall_at && cfg_cyc + 1 < cfg_rise_at);

    if (beat_taken) begin
      beat_taken = 1'b0;
      offering = 1'b0;
      offered_with_room = 1'b0;
    end else if (offering && !offered_with_room && chance(src_withdraw_percent)) begin
      src_q.insert(cur_index, cur_item);
      offering = 1'b0;
      beats_withdrawn++;
    end
    if (!offering && cyc + 1 >= src_resume_at && !chance(src_gap_percent)) begin
      int pick;
      pick = pick_item();
      if (pick >= 0) begin
        cur_item = src_q[pick];
        cur_index = pick;
        src_q.delete(pick);
        offering = 1'b1;
        offered_with_room = src_obey_room && item_engine(cur_item) >= 0;
      end
    end
    if (offering) begin
      syn_valid = 1'b1;
      syn_patch = cur_item.beat[271:264];
      syn_first = cur_item.beat[261];
      syn_last = cur_item.beat[260];
      syn_data = cur_item.beat[255:0];
    end else begin
      syn_valid = 1'b0;
      syn_patch = 'x;
      syn_first = 1'bx;
      syn_last = 1'bx;
      syn_data = 'x;
    end

    case (bs_mode)
      BS_ALWAYS: bs_ready = 1'b1;
      BS_RANDOM: bs_ready = chance(bs_ready_percent);
      BS_MANUAL: bs_ready = bs_ready_manual || cyc + 1 >= bs_ready_from;
      default: begin
        if (bs_segment_left <= 0) begin
          bs_segment_kind = rand_range(0, 6);
          case (bs_segment_kind)
            0: bs_segment_left = rand_range(1, 40);
            1: bs_segment_left = rand_range(50, 400);
            2: bs_segment_left = rand_range(10, 60);
            3: bs_segment_left = rand_range(2, 30);
            4: bs_segment_left = rand_range(10, 80);
            5: bs_segment_left = 1;
            default: bs_segment_left = rand_range(2, 12);
          endcase
          bs_pulse_count = 0;
          bs_pulse_gap = rand_range(1, 4);
        end
        bs_segment_left--;
        case (bs_segment_kind)
          0: bs_ready = 1'b1;
          1: bs_ready = 1'b0;
          2: begin
            bs_ready = bs_pulse_count == 0;
            bs_pulse_count = bs_pulse_count >= bs_pulse_gap ? 0 : bs_pulse_count + 1;
          end
          3: bs_ready = !bs_ready;
          4: bs_ready = chance(50);
          5: bs_ready = 1'b0;
          default: bs_ready = 1'b1;
        endcase
      end
    endcase
  end

  // Configuration domain monitor and AXI4-Lite manager
  logic [3:0] cfg_hist;
  bit cfg_window;
  bit cfg_window_prev;
  int axi_ready_delay_max;
  int b_delay;
  int r_delay;
  bit b_hold;

  bit aw_req;
  bit w_req;
  bit ar_req;
  longint aw_at;
  longint w_at;
  longint ar_at;
  logic [11:0] aw_addr_req;
  logic [31:0] w_data_req;
  logic [3:0] w_strb_req;
  logic [11:0] ar_addr_req;
  longint aw_edge;
  longint w_edge;
  longint ar_edge;
  longint b_edge;
  longint r_edge;
  bit b_wait;
  bit r_wait;
  logic [1:0] b_resp;
  logic [1:0] r_resp;
  logic [31:0] r_data;
  int accesses_lost;

  bit b_pending;
  logic [1:0] b_held;
  bit r_pending;
  logic [33:0] r_held;

  always @(posedge cfg_clk) begin
    cfg_cyc = cfg_cyc + 1;
    cfg_hist = {cfg_hist[2:0], cfg_rst_n};
    cfg_window_prev = cfg_window;
    cfg_window = test_mode === 1'b1 ? !cfg_hist[0] && !cfg_hist[1] : !cfg_hist[2] || !cfg_hist[3];

    if (checks_on && cfg_window) begin
      if ({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b0)
        fail($sformatf("in configuration reset: awready %b wready %b arready %b bvalid %b rvalid %b, all must be 0",
                       axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
    end
    if (checks_on && $isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}))
      fail($sformatf("unknown AXI control output: awready %b wready %b arready %b bvalid %b rvalid %b",
                     axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
    if (checks_on && axi_bvalid === 1'b1 && $isunknown(axi_bresp))
      fail("unknown bresp");
    if (checks_on && axi_rvalid === 1'b1 && $isunknown(axi_rresp))
      fail("unknown rresp");
    if (checks_on && b_pending && !cfg_window && (axi_bvalid !== 1'b1 || axi_bresp !== b_held))
      fail("write response withdrawn or changed while bready was 0");
    if (checks_on && r_pending && !cfg_window && (axi_rvalid !== 1'b1 || {axi_rresp, axi_rdata} !== r_held))
      fail("read response withdrawn or changed while rready was 0");
    b_pending = axi_bvalid === 1'b1 && axi_bready !== 1'b1;
    b_held = axi_bresp;
    r_pending = axi_rvalid === 1'b1 && axi_rready !== 1'b1;
    r_held = {axi_rresp, axi_rdata};

    // Responses of this edge, checked against the handshakes of earlier edges
    if (checks_on && axi_bvalid === 1'b1 && axi_bready) begin
      if (!b_wait)
        fail("write response with no write outstanding");
      else if (aw_edge < 0 || w_edge < 0 || aw_edge >= cfg_cyc || w_edge >= cfg_cyc)
        fail("write response before its address and data were both taken");
      b_wait = 1'b0;
      b_edge = cfg_cyc;
      b_resp = axi_bresp;
    end
    if (checks_on && axi_rvalid === 1'b1 && axi_rready) begin
      if (!r_wait)
        fail("read response with no read outstanding");
      else if (ar_edge < 0 || ar_edge >= cfg_cyc)
        fail("read response before its address was taken");
      r_wait = 1'b0;
      r_edge = cfg_cyc;
      r_resp = axi_rresp;
      r_data = axi_rdata;
    end

    // Address and data handshakes of this edge
    if (axi_awvalid && axi_awready === 1'b1) begin
      aw_edge = cfg_cyc;
      axi_awvalid <= 1'b0;
      axi_awaddr <= 'x;
    end
    if (axi_wvalid && axi_wready === 1'b1) begin
      w_edge = cfg_cyc;
      axi_wvalid <= 1'b0;
      axi_wdata <= 'x;
      axi_wstrb <= 'x;
    end
    if (axi_arvalid && axi_arready === 1'b1) begin
      ar_edge = cfg_cyc;
      axi_arvalid <= 1'b0;
      axi_araddr <= 'x;
    end

    // At entry into reset a partly taken access is lost and an untaken one waits
    if (cfg_window && !cfg_window_prev && checks_on) begin
      enable_model = 1'b0;
      if (b_wait && (aw_edge >= 0 || w_edge >= 0)) begin
        b_wait = 1'b0;
        aw_req = 1'b0;
        w_req = 1'b0;
        axi_awvalid <= 1'b0;
        axi_wvalid <= 1'b0;
        accesses_lost++;
      end
      if (r_wait && ar_edge >= 0) begin
        r_wait = 1'b0;
        accesses_lost++;
      end
    end

    // Requests for the next cycle
    if (aw_req && cfg_cyc + 1 >= aw_at) begin
      aw_req = 1'b0;
      axi_awvalid <= 1'b1;
      axi_awaddr <= aw_addr_req;
    end
    if (w_req && cfg_cyc + 1 >= w_at) begin
      w_req = 1'b0;
      axi_wvalid <= 1'b1;
      axi_wdata <= w_data_req;
      axi_wstrb <= w_strb_req;
    end
    if (ar_req && cfg_cyc + 1 >= ar_at) begin
      ar_req = 1'b0;
      axi_arvalid <= 1'b1;
      axi_araddr <= ar_addr_req;
    end

    // Response ready, with an optional random delay
    if (b_hold) begin
      axi_bready <= 1'b0;
    end else if (axi_bvalid === 1'b1 && !axi_bready) begin
      if (b_delay <= 0) begin
        axi_bready <= 1'b1;
      end
      b_delay--;
    end else if (axi_bready && axi_bvalid === 1'b1) begin
      b_delay = axi_ready_delay_max > 0 ? rand_range(0, axi_ready_delay_max) : 0;
      axi_bready <= b_delay == 0;
    end
    if (axi_rvalid === 1'b1 && !axi_rready) begin
      if (r_delay <= 0) begin
        axi_rready <= 1'b1;
      end
      r_delay--;
    end else if (axi_rready && axi_rvalid === 1'b1) begin
      r_delay = axi_ready_delay_max > 0 ? rand_range(0, axi_ready_delay_max) : 0;
      axi_rready <= r_delay == 0;
    end
  end

  `include "tb/aec_tb_tasks.svh"
  `include "tb/aec_tb_runs.svh"

  // Start-up and run selection
  initial begin
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    syn_valid = 1'b0;
    syn_patch = 'x;
    syn_first = 1'bx;
    syn_last = 1'bx;
    syn_data = 'x;
    bs_ready = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr = 'x;
    axi_wvalid = 1'b0;
    axi_wdata = 'x;
    axi_wstrb = 'x;
    axi_bready = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr = 'x;
    axi_rready = 1'b1;

    cyc = 0;
    cfg_cyc = 0;
    fail_count = 0;
    cases_loaded = 0;
    beats_used = 0;
    words_used = 0;
    patches_used = 0;
    offering = 1'b0;
    beat_taken = 1'b0;
    offered_with_room = 1'b0;
    src_obey_room = 1'b0;
    src_reorder = 1'b0;
    src_hold_first = 1'b0;
    src_random_pick = 1'b0;
    src_withdraw_percent = 0;
    src_gap_percent = 0;
    cur_index = 0;
    beats_waited = 0;
    words_waited = 0;
    beats_withdrawn = 0;
    src_resume_at = 0;
    bs_mode = BS_ALWAYS;
    bs_ready_percent = 100;
    bs_ready_manual = 1'b0;
    bs_ready_from = 64'h7FFF_FFFF_FFFF;
    probe_edge = -1;
    probe_word_edge = -1;
    probe_syn_valid = 1'b0;
    probe_syn_ready = 1'b0;
    probe_bs_valid = 1'b0;
    bs_segment_kind = 0;
    bs_segment_left = 0;
    bs_pulse_gap = 1;
    bs_pulse_count = 0;
    rst_fall_at = 0;
    rst_rise_at = 8;
    cfg_fall_at = 0;
    cfg_rise_at = 4;
    checks_on = 1'b0;
    enable_model = 1'b0;
    model_dropped = 0;
    model_error = '0;
    next_checks = 0;
    exp_pending = 0;
    exp_on_accept = 1'b0;
    last_accept_cyc = -1;
    first_accept_cyc = -1;
    last_word_cyc = -1;
    cut_words = 0;
    rst_hist = '0;
    core_window = 1'b1;
    core_window_prev = 1'b1;
    core_resets_seen = 0;
    bs_pending = 1'b0;
    bs_held = '0;
    cfg_hist = '0;
    cfg_window = 1'b1;
    cfg_window_prev = 1'b1;
    axi_ready_delay_max = 0;
    b_delay = 0;
    r_delay = 0;
    b_hold = 1'b0;
    aw_req = 1'b0;
    w_req = 1'b0;
    ar_req = 1'b0;
    aw_edge = -1;
    w_edge = -1;
    ar_edge = -1;
    b_edge = -1;
    r_edge = -1;
    b_wait = 1'b0;
    r_wait = 1'b0;
    b_pending = 1'b0;
    r_pending = 1'b0;
    accesses_lost = 0;
    model_reset();
    for (int t = 0; t < 256; t++)
      word_index[t] = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    if (!$value$plusargs("watchdog=%d", watchdog_cycles))
      watchdog_cycles = 400000;
    rand_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
    if (rand_state == 0)
      rand_state = 1;

    // Both resets from time zero; checks begin once the synchronizers have acted
    wait_cycles(6);
    checks_on = 1'b1;
    wait_cycles(8);

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "random": run_random();
      "boundary": run_plain("boundary");
      "words": run_words();
      "errors": run_errors();
      "single": run_single();
      "stalls": run_stalls();
      "reset_core": run_reset_core();
      "reset_cfg": run_reset_cfg();
      "csr": run_csr();
      "uneven": run_uneven();
      "queue": run_plain("queue");
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

endmodule
