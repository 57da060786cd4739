// Unit bench of the engine back end (S4 to S9) behind a bin player, checked word by word against the model
module aec_engine_back_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [7:0]   now = 8'd0;
  logic         out_valid;
  logic         out_ready;
  logic [127:0] out_data;
  logic [4:0]   out_bytes;
  logic         out_last;
  logic [7:0]   out_tag;
  logic         beat_taken;
  logic         idle;
  logic         ev_bin;
  logic         ev_patch_end;
  logic         ev_bad_kind;
  logic         ev_outside;
  logic [31:0]  mon_bins;
  logic [31:0]  mon_window_bins;
  logic [7:0]   mon_lat_last;
  logic [7:0]   mon_lat_max;
  logic         wake;

  always #5 clk = ~clk;

  aec_engine dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .now             (now),
    .beat_valid      (wake),
    .beat_data       ('0),
    .beat_first      (1'b0),
    .beat_last       (1'b0),
    .beat_tag        ('0),
    .beat_width      ('0),
    .beat_height     ('0),
    .beat_ctu        (1'b0),
    .beat_stamp      ('0),
    .beat_measure    (1'b0),
    .beat_taken      (beat_taken),
    .idle            (idle),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_data        (out_data),
    .out_bytes       (out_bytes),
    .out_last        (out_last),
    .out_tag         (out_tag),
    .mon_clear       (1'b0),
    .window_open     (1'b1),
    .ev_bin          (ev_bin),
    .ev_patch_end    (ev_patch_end),
    .ev_bad_kind     (ev_bad_kind),
    .ev_outside      (ev_outside),
    .mon_bins        (mon_bins),
    .mon_window_bins (mon_window_bins),
    .mon_lat_last    (mon_lat_last),
    .mon_lat_max     (mon_lat_max)
  );

  assign wake = dut.u_front.due;

  logic [147:0] expected [1 << 16];
  int           bin_count;
  int           word_count;
  int           cut_count;
  int           received;
  int           errors;
  int           ready_percent;
  int           cycles;
  int           gated_cycles;
  int           hold_cycles;
  int           patch_ends;
  int           measured;

  initial begin
    string path;
    int    handle;
    if (!$value$plusargs("cases=%s", path)) begin
      $fatal(1, "no +cases");
    end
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 100;
    end
    $readmemh({path, "/words.hex"}, expected);
    handle = $fopen({path, "/counts.txt"}, "r");
    cut_count = 0;
    void'($fscanf(handle, "%d %d %d", bin_count, word_count, cut_count));
    $fclose(handle);
  end

  always @(posedge clk) begin
    now <= now + 8'd1;
    cycles <= cycles + 1;
    out_ready <= $urandom_range(99) < ready_percent;
    if (!dut.engine_enable) begin
      gated_cycles <= gated_cycles + 1;
    end
    if (dut.hold) begin
      hold_cycles <= hold_cycles + 1;
    end
    if (rst_n && ev_patch_end) begin
      patch_ends <= patch_ends + 1;
    end
    if (rst_n && dut.lat_event) begin
      measured <= measured + 1;
      if (dut.latency != 8'd7) begin
        $display("ERROR latency %0d", dut.latency);
        errors <= errors + 1;
      end
    end
    if (rst_n && out_valid && out_ready) begin
      logic [147:0] got;
      got = {out_tag, 3'd0, out_last, 3'd0, out_bytes, out_data};
      if (received >= word_count || got !== expected[received]) begin
        if (errors < 10) begin
          $display("ERROR word %0d: got %037h expected %037h", received, got, expected[received]);
        end
        errors <= errors + 1;
      end
      received <= received + 1;
    end
  end

  initial begin
    cycles = 0;
    gated_cycles = 0;
    hold_cycles = 0;
    patch_ends = 0;
    measured = 0;
    received = 0;
    errors = 0;
    // Reset changes at the falling edge, as after a synchronizer flop. A change
    // at the rising edge would race the clock gates that reset opens.
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // reset in mid-patch, once the cut patch's bits are in the packer
    if (cut_count > 0) begin
      while (dut.u_front.next < cut_count && cycles < 40 * bin_count + 20000) begin
        @(posedge clk);
      end
      repeat (12) @(posedge clk);
      $display("reset after %0d bins, packer level %0d", cut_count, dut.u_packer.bit_level);
      @(negedge clk);
      rst_n = 1'b0;
      repeat (3) @(negedge clk);
      rst_n = 1'b1;
    end
    while (received < word_count && cycles < 40 * bin_count + 20000) begin
      @(posedge clk);
    end
    repeat (50) @(posedge clk);
    if (received != word_count) begin
      $display("ERROR %0d of %0d words", received, word_count);
      errors++;
    end
    if (mon_bins != 32'(bin_count - cut_count)) begin
      $display("ERROR BINS %0d, expected %0d", mon_bins, bin_count - cut_count);
      errors++;
    end
    if (measured > 0 && (mon_lat_max != 8'd7 || mon_lat_last != 8'd7)) begin
      $display("ERROR LATENCY last %0d max %0d", mon_lat_last, mon_lat_max);
      errors++;
    end
    if (!idle || out_valid) begin
      $display("ERROR engine not idle at the end");
      errors++;
    end
    $display("bins %0d words %0d patches %0d cycles %0d hold %0d gated %0d measured %0d",
             bin_count, received, patch_ends, cycles, hold_cycles, gated_cycles, measured);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
