// Unpack unit bench: a measured beat behind a waiting beat (with +bad)

module unpack_measure_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         beat_valid = 1'b0;
  logic [255:0] beat_data = '0;
  logic         beat_measure = 1'b0;
  logic         beat_taken;
  logic         queue_empty;
  logic         elem_valid;
  logic [31:0]  elem_slot;
  logic         elem_inside;
  logic         elem_start;
  logic         elem_close;
  logic [7:0]   elem_tag;
  logic         elem_ctu;
  logic [7:0]   elem_stamp;
  logic         elem_measure;

  always #5 clk = ~clk;

  // The binarizer takes nothing, so the first beat stays in entry 0.
  aec_unpack dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .hold         (1'b0),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_last    (1'b0),
    .beat_tag     (8'h21),
    .beat_width   (12'd64),
    .beat_height  (11'd32),
    .beat_ctu     (1'b0),
    .beat_stamp   (8'd0),
    .beat_measure (beat_measure),
    .beat_taken   (beat_taken),
    .queue_empty  (queue_empty),
    .elem_valid   (elem_valid),
    .elem_slot    (elem_slot),
    .elem_inside  (elem_inside),
    .elem_start   (elem_start),
    .elem_close   (elem_close),
    .elem_tag     (elem_tag),
    .elem_ctu     (elem_ctu),
    .elem_stamp   (elem_stamp),
    .elem_measure (elem_measure),
    .elem_take    (1'b0)
  );

  initial begin
    bit bad;
    bad = $test$plusargs("bad");
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // measured beat into the empty queue
    beat_valid = 1'b1;
    beat_data = {8{32'h5000_0001}};
    beat_measure = 1'b1;
    @(negedge clk);

    // second beat while the first waits, measured only with +bad
    beat_measure = bad;
    @(negedge clk);
    beat_valid = 1'b0;
    beat_measure = 1'b0;
    repeat (4) @(negedge clk);

    if (queue_empty || !elem_valid) begin
      $display("FAIL: the queue lost its beats");
      $finish;
    end
    $display("PASS");
    $finish;
  end

endmodule
