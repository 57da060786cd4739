// Unit testbench of the engine front end
`timescale 1ns / 1ps

module aec_front_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] now = 8'd0;

  always #0.625 clk = ~clk;

  always_ff @(posedge clk) begin
    now <= now + 8'd1;
  end

  // cases
  localparam int MAX_BEATS = 20000;
  localparam int MAX_BINS = 400000;
  localparam int MAX_PATCHES = 4000;

  logic [255:0] beat_data_list [MAX_BEATS];
  logic         beat_last_list [MAX_BEATS];
  logic [7:0]   beat_tag_list [MAX_BEATS];
  logic [11:0]  beat_width_list [MAX_BEATS];
  logic [10:0]  beat_height_list [MAX_BEATS];
  logic         beat_ctu_list [MAX_BEATS];
  int           beat_patch_list [MAX_BEATS];
  int           beat_count;

  int  bin_patch_list [MAX_BINS];
  bit  bin_value_list [MAX_BINS];
  int  bin_kind_list [MAX_BINS];
  int  bin_ctx_list [MAX_BINS];
  bit  bin_first_list [MAX_BINS];
  int  bin_count;

  int  patch_bad [MAX_PATCHES];
  int  patch_outside [MAX_PATCHES];
  int  patch_elements [MAX_PATCHES];
  int  patch_count;

  string cases;
  int    hold_rate;
  bit    idle_mode;
  bit    dense_mode;
  int    seed;

  task automatic read_cases();
    int file;
    int code;
    int patch;
    int last;
    int tag;
    int width;
    int height;
    int ctu;
    int value;
    int kind;
    int context_id;
    int first;
    int bin_total;
    logic [255:0] data;

    file = $fopen({cases, ".beats"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s.beats", cases);
    end
    beat_count = 0;
    while (!$feof(file)) begin
      code = $fscanf(file, "%d %d %h %h %h %d %h\n", patch, last, tag, width, height, ctu, data);
      if (code == 7) begin
        beat_patch_list[beat_count] = patch;
        beat_last_list[beat_count] = last[0];
        beat_tag_list[beat_count] = tag[7:0];
        beat_width_list[beat_count] = width[11:0];
        beat_height_list[beat_count] = height[10:0];
        beat_ctu_list[beat_count] = ctu[0];
        beat_data_list[beat_count] = data;
        beat_count++;
      end
    end
    $fclose(file);

    file = $fopen({cases, ".bins"}, "r");
    bin_count = 0;
    while (!$feof(file)) begin
      code = $fscanf(file, "%d %d %d %d %d\n", patch, value, kind, context_id, first);
      if (code == 5) begin
        bin_patch_list[bin_count] = patch;
        bin_value_list[bin_count] = value[0];
        bin_kind_list[bin_count] = kind;
        bin_ctx_list[bin_count] = context_id;
        bin_first_list[bin_count] = first[0];
        bin_count++;
      end
    end
    $fclose(file);

    file = $fopen({cases, ".patches"}, "r");
    patch_count = 0;
    while (!$feof(file)) begin
      code = $fscanf(file, "%d %d %d %d %d\n", patch, bin_total, value, kind, first);
      if (code == 5) begin
        patch_bad[patch] = value;
        patch_outside[patch] = kind;
        patch_elements[patch] = first;
        patch_count++;
      end
    end
    $fclose(file);
  endtask

  // device under test
  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_first;
  logic         beat_last;
  logic [7:0]   beat_tag;
  logic [11:0]  beat_width;
  logic [10:0]  beat_height;
  logic         beat_ctu;
  logic [7:0]   beat_stamp;
  logic         beat_measure;
  logic         beat_taken;
  logic         front_idle;
  logic         hold;
  logic         bin_valid;
  logic         bin_value;
  logic [1:0]   bin_kind;
  logic [7:0]   bin_ctx;
  logic [1:0]   bin_nbr;
  logic         bin_elem_first;
  logic         bin_patch_start;
  logic         bin_patch_end;
  logic [7:0]   bin_tag;
  logic [1:0]   bin_pnum;
  logic         bin_measure;
  logic [7:0]   bin_stamp;
  logic         ev_bad_kind;
  logic         ev_outside;

  aec_front dut (.*);

  // intake: accept (S0), steer (S1), present (S2), against two credits
  int   credits;
  int   next_beat;
  bit   stage1_valid;
  int   stage1_index;
  logic [7:0] stage1_stamp;
  bit   stage1_measure;
  bit   offer;
  int   offer_index;

  always_comb begin
    offer = rst_n && next_beat < beat_count && credits > 0;
    if (idle_mode) begin
      offer = offer && front_idle && !stage1_valid && !beat_valid && !hold;
    end
    offer_index = next_beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 2;
      next_beat <= 0;
      stage1_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      credits <= credits - int'(offer) + int'(beat_taken);
      if (offer) begin
        next_beat <= next_beat + 1;
      end
      stage1_valid <= offer;
      stage1_index <= offer_index;
      stage1_stamp <= now;
      stage1_measure <= front_idle && !stage1_valid && !beat_valid;
      beat_valid <= stage1_valid;
      beat_data <= beat_data_list[stage1_index];
      beat_first <= stage1_index == 0 || beat_last_list[stage1_index - 1];
      beat_last <= beat_last_list[stage1_index];
      beat_tag <= beat_tag_list[stage1_index];
      beat_width <= beat_width_list[stage1_index];
      beat_height <= beat_height_list[stage1_index];
      beat_ctu <= beat_ctu_list[stage1_index];
      beat_stamp <= stage1_stamp;
      beat_measure <= stage1_measure;
    end
  end

  // back end: random hold, registered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= ($urandom_range(99) < hold_rate);
    end
  end

  // checks
  int  errors = 0;
  int  bin_index = 0;
  int  patch_index = 0;
  int  patch_bins_seen = 0;
  int  bad_seen = 0;
  int  outside_seen = 0;
  int  measured_seen = 0;
  int  measured_total = 0;
  int  taken_total = 0;
  int  first_bin_cycle = -1;
  int  last_bin_cycle = 0;
  int  cycle = 0;
  bit  hold_before = 1'b0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d bin %0d patch %0d: %s", cycle, bin_index, patch_index, message);
    end
  endtask

  int trace_from = -1;
  int trace_to = -1;

  always_ff @(posedge clk) begin
    if (cycle >= trace_from && cycle <= trace_to) begin
      $display("%0d: bv %0d q %0d ev %0d slot %h take %0d | e3 %0d ph %0d kind %0d need %0d ready %0d free %0d | hw %0d nw %0d fresh %0d wr %0d | out %0d",
               cycle, beat_valid, dut.u_unpack.count, dut.elem_valid, dut.elem_slot, dut.elem_take,
               dut.u_binarizer.valid, dut.u_binarizer.phase, dut.u_binarizer.kind, dut.head_needs, dut.word_ready, dut.head_free,
               dut.u_neighbor.head_has_word, dut.u_neighbor.next_has_word, dut.u_neighbor.fresh, dut.u_neighbor.write_enable, bin_valid);
    end
  end

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    hold_before <= hold;
    if (rst_n) begin
      taken_total <= taken_total + int'(beat_taken);
      if (ev_bad_kind) begin
        bad_seen <= bad_seen + 1;
      end
      if (ev_outside) begin
        outside_seen <= outside_seen + 1;
      end
      // the element register holds work and no bin leaves: a gap
      if (dense_mode && dut.u_binarizer.valid && !hold && !dut.u_binarizer.bin_out) begin
        fail("gap: the binarizer held an element and gave no bin");
      end
      if (dense_mode && !dut.u_binarizer.valid && dut.u_unpack.count != 2'd0) begin
        fail("gap: a beat waited in the queue with the binarizer empty");
      end
      if (bin_valid) begin
        if (hold_before) begin
          fail("bin presented while hold was already 1");
        end
        if (first_bin_cycle < 0) begin
          first_bin_cycle <= cycle;
        end
        last_bin_cycle <= cycle;
        if (bin_index >= bin_count) begin
          fail("more bins than expected");
        end else begin
          if (bin_patch_list[bin_index] != patch_index) begin
            fail("patch order");
          end
          if (bin_value != bin_value_list[bin_index]) begin
            fail($sformatf("value %0d expected %0d", bin_value, bin_value_list[bin_index]));
          end
          if (int'(bin_kind) != bin_kind_list[bin_index]) begin
            fail($sformatf("kind %0d expected %0d", bin_kind, bin_kind_list[bin_index]));
          end
          if (bin_kind == 2'd0 && int'(bin_ctx) + int'(bin_nbr) != bin_ctx_list[bin_index]) begin
            fail($sformatf("context %0d+%0d expected %0d", bin_ctx, bin_nbr, bin_ctx_list[bin_index]));
          end
          if (bin_kind != 2'd0 && bin_nbr != 2'd0) begin
            fail("neighbor offset on a bin that is not regular");
          end
          if (bin_elem_first != bin_first_list[bin_index]) begin
            fail("element first mark");
          end
          if (bin_patch_start != (patch_bins_seen == 0)) begin
            fail("patch start mark");
          end
          if (bin_pnum != 2'(patch_index)) begin
            fail("patch number");
          end
          if (bin_tag != beat_tag_list[first_beat_of(patch_index)]) begin
            fail("tag");
          end
          if (bin_measure && !bin_elem_first) begin
            fail("measure on a bin that is not an element's first");
          end
          if (bin_measure) begin
            measured_seen <= measured_seen + 1;
            if (8'(now - bin_stamp) != 8'd4) begin
              fail($sformatf("latency %0d, expected 7", 8'(now - bin_stamp) + 3));
            end
          end
          if (bin_patch_end != (bin_index + 1 == bin_count || bin_patch_list[bin_index + 1] != patch_index)) begin
            fail("patch end mark");
          end
        end
        bin_index <= bin_index + 1;
        if (bin_patch_end) begin
          patch_index <= patch_index + 1;
          patch_bins_seen <= 0;
        end else begin
          patch_bins_seen <= patch_bins_seen + 1;
        end
      end
    end
  end

  function automatic int first_beat_of(int patch);
    for (int i = 0; i < beat_count; i++) begin
      if (beat_patch_list[i] == patch) begin
        return i;
      end
    end
    return 0;
  endfunction

  // run
  initial begin
    int limit;
    int bad_total;
    int outside_total;

    // +cases=PATH from front_cases.py, +hold=PERCENT, +idle offers a beat
    // only to an idle front so that every element is measured, +dense
    // fails on any gap
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "build/engine_front/cases";
    end
    if (!$value$plusargs("hold=%d", hold_rate)) begin
      hold_rate = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    idle_mode = $test$plusargs("idle");
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    dense_mode = $test$plusargs("dense");
    void'($urandom(seed));
    read_cases();

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    limit = 100 + 20 * (bin_count + beat_count) * (1 + hold_rate / 10);
    while (bin_index < bin_count && cycle < limit) begin
      @(posedge clk);
    end
    repeat (10) @(posedge clk);

    bad_total = 0;
    outside_total = 0;
    measured_total = 0;
    for (int p = 0; p < patch_count; p++) begin
      bad_total += patch_bad[p];
      outside_total += patch_outside[p];
      measured_total += patch_elements[p];
    end
    if (bin_index != bin_count) begin
      fail($sformatf("%0d bins seen, %0d expected", bin_index, bin_count));
    end
    if (bad_seen != bad_total) begin
      fail($sformatf("%0d BAD_KIND events, %0d expected", bad_seen, bad_total));
    end
    if (outside_seen != outside_total) begin
      fail($sformatf("%0d OUTSIDE events, %0d expected", outside_seen, outside_total));
    end
    if (taken_total != beat_count) begin
      fail($sformatf("%0d credits returned, %0d beats", taken_total, beat_count));
    end
    if (!front_idle) begin
      fail("front not idle at the end");
    end
    if (idle_mode && hold_rate == 0 && measured_seen != measured_total) begin
      fail($sformatf("%0d elements measured, %0d expected", measured_seen, measured_total));
    end
    $display("%s: %0d beats, %0d patches, %0d bins in %0d cycles, %0d measured, %0d errors",
             errors == 0 ? "PASS" : "FAIL", beat_count, patch_count, bin_index,
             last_bin_cycle - first_bin_cycle + 1, measured_seen, errors);
    $finish;
  end

endmodule
