// Merge unit bench: order within each engine, fairness and bs_ready stalls

module merge_tb;

  localparam int N = 4;
  localparam int LIMIT_CYCLES = 10000;

  logic clk = 1'b0;
  logic reset_n = 1'b0;
  logic [N-1:0] out_valid;
  logic [N-1:0] out_ready;
  logic [N-1:0][127:0] out_data;
  logic [N-1:0][4:0] out_bytes;
  logic [N-1:0] out_last;
  logic [N-1:0][7:0] out_tag;
  logic bs_valid;
  logic bs_ready = 1'b0;
  logic [127:0] bs_data;
  logic [7:0] bs_patch;
  logic bs_last;
  logic [4:0] bs_bytes;
  logic tag_done_valid;
  logic [7:0] tag_done_tag;

  aec_merge #(.NUM_ENGINES(N)) dut (
    .clk(clk), .reset_n(reset_n), .handshake_enable(1'b1), .scan_en(1'b0),
    .out_valid(out_valid), .out_ready(out_ready), .out_data(out_data), .out_bytes(out_bytes),
    .out_last(out_last), .out_tag(out_tag),
    .bs_valid(bs_valid), .bs_ready(bs_ready), .bs_data(bs_data), .bs_patch(bs_patch),
    .bs_last(bs_last), .bs_bytes(bs_bytes), .tag_done_valid(tag_done_valid), .tag_done_tag(tag_done_tag)
  );

  always #5 clk = ~clk;

  int errors = 0;
  int produced [N];
  int fifo_count [N];
  int consumed [N];
  int sent [N];
  int ready_percent = 100;
  int produce_percent = 100;
  int since_last [N];
  int worst_wait = 0;
  int done_count = 0;

  // Engine FIFOs: word k of engine e carries {e, k}; every eighth word ends a patch.
  // Their state changes by non-blocking assignment, as a register's would, so that
  // the merge's gated registers sample the words of the cycle before the edge.
  always_comb begin
    for (int e = 0; e < N; e++) begin
      out_valid[e] = fifo_count[e] > 0;
      out_data[e] = {96'd0, 16'(e), 16'(consumed[e])};
      out_bytes[e] = 5'd16;
      out_last[e] = consumed[e] % 8 == 7;
      out_tag[e] = 8'(e);
    end
  end

  always @(posedge clk) begin
    if (reset_n) begin
      if (tag_done_valid) done_count++;
      for (int e = 0; e < N; e++) begin
        automatic int count = fifo_count[e];
        if (out_valid[e] && out_ready[e]) begin
          count--;
          consumed[e] <= consumed[e] + 1;
          since_last[e] = 0;
        end else if (out_valid[e]) begin
          since_last[e]++;
          if (since_last[e] > worst_wait) worst_wait = since_last[e];
        end
        if (count < 4 && produced[e] < 400 && $urandom_range(99) < produce_percent) begin
          count++;
          produced[e]++;
        end
        fifo_count[e] <= count;
      end
      if (bs_valid && bs_ready) begin
        automatic int e = int'(bs_data[31:16]);
        if (e >= N || int'(bs_data[15:0]) != sent[e] || bs_patch != 8'(e) || bs_last != (sent[e] % 8 == 7)) begin
          $display("ERROR: word %h with patch %0d and last %b, expected engine word %0d", bs_data[31:0], bs_patch,
                   bs_last, e < N ? sent[e] : -1);
          errors++;
        end
        if (e < N) sent[e]++;
      end
    end
  end

  always @(negedge clk) begin
    bs_ready <= $urandom_range(99) < ready_percent;
  end

  initial begin
    for (int e = 0; e < N; e++) begin
      produced[e] = 0;
      fifo_count[e] = 0;
      consumed[e] = 0;
      sent[e] = 0;
      since_last[e] = 0;
    end
    repeat (3) @(negedge clk);
    reset_n = 1'b1;

    // All engines full, no stalls: one word a cycle, shared evenly
    repeat (200) @(negedge clk);
    for (int e = 1; e < N; e++) begin
      if (sent[e] - sent[0] > 1 || sent[0] - sent[e] > 1) begin
        $display("ERROR: unfair shares %0d %0d %0d %0d", sent[0], sent[1], sent[2], sent[3]);
        errors++;
      end
    end
    if (sent[0] + sent[1] + sent[2] + sent[3] < 190) begin
      $display("ERROR: only %0d words in 200 cycles", sent[0] + sent[1] + sent[2] + sent[3]);
      errors++;
    end
    if (worst_wait > N) begin
      $display("ERROR: a ready word waited %0d cycles", worst_wait);
      errors++;
    end

    // Random stalls on both sides
    ready_percent = 60;
    produce_percent = 30;
    repeat (3000) @(negedge clk);
    ready_percent = 100;
    repeat (100) @(negedge clk);
    for (int e = 0; e < N; e++) begin
      if (sent[e] != produced[e]) begin
        $display("ERROR: engine %0d produced %0d words, %0d sent", e, produced[e], sent[e]);
        errors++;
      end
    end
    if (done_count != (sent[0] + sent[1] + sent[2] + sent[3]) / 8) begin
      $display("ERROR: %0d tag releases", done_count);
      errors++;
    end
    $display("merge: words %0d %0d %0d %0d", sent[0], sent[1], sent[2], sent[3]);
    if (errors != 0) begin
      $fatal(1, "FAIL merge: %0d errors", errors);
    end
    $display("PASS merge: 0 errors");
    $finish;
  end

  // Cycle limit
  initial begin
    repeat (LIMIT_CYCLES) @(posedge clk);
    $fatal(1, "FAIL merge: no verdict after %0d cycles, %0d errors so far", LIMIT_CYCLES, errors);
  end

endmodule
