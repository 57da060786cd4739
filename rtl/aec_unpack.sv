// Beat queue and slot unpack of one engine.
// Beats wait in a two-entry queue. When the queue is empty an arriving beat is
// unpacked in the same cycle and is stored only if elements remain in it. The
// first remaining non-empty slot of the head beat is offered to the binarizer,
// so empty slots cost no cycle, and a last beat with no element left offers
// only the closing terminate bin (kind 0 with close set).
module aec_unpack (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         hold,

  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic         beat_last,
  input  logic [7:0]   beat_tag,
  input  logic [11:0]  beat_width,
  input  logic [10:0]  beat_height,
  input  logic         beat_ctu,
  input  logic [7:0]   beat_stamp,
  input  logic         beat_measure,
  output logic         beat_taken,
  output logic         queue_empty,

  output logic         elem_valid,
  output logic [31:0]  elem_slot,
  output logic         elem_inside,
  output logic         elem_start,
  output logic         elem_close,
  output logic [7:0]   elem_tag,
  output logic         elem_ctu,
  output logic [7:0]   elem_stamp,
  output logic         elem_measure,
  input  logic         elem_take
);

  // queue entries, entry 0 is the head
  logic [1:0]        count;
  logic [1:0][255:0] data;
  logic [7:0]        remain [2];
  logic              started [2];
  logic [1:0]        last;
  logic [1:0][7:0]   tag;
  logic [1:0][11:0]  width;
  logic [1:0][10:0]  height;
  logic [1:0]        ctu;
  logic [1:0][7:0]   stamp;
  logic              measure [2];

  // non-empty slots of the arriving beat
  logic [7:0] arrive_remain;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      arrive_remain[i] = |beat_data[32*i+28 +: 4];
    end
  end

  // head beat, bypassed from the input when the queue is empty
  logic         stored;
  logic         head_valid;
  logic [255:0] head_data;
  logic [7:0]   head_remain;
  logic         head_started;
  logic         head_last;
  logic [11:0]  head_width;
  logic [10:0]  head_height;
  logic         head_measure;

  assign stored = count != 2'd0;
  assign head_valid = stored || beat_valid;
  assign head_data = stored ? data[0] : beat_data;
  assign head_remain = stored ? remain[0] : arrive_remain;
  assign head_started = stored && started[0];
  assign head_last = stored ? last[0] : beat_last;
  assign head_width = stored ? width[0] : beat_width;
  assign head_height = stored ? height[0] : beat_height;
  assign head_measure = stored ? measure[0] : beat_measure;

  // first remaining slot
  logic [7:0] pick;
  logic [7:0] rest;

  assign pick = head_remain & (~head_remain + 8'd1);
  assign rest = head_remain & ~pick;

  always_comb begin
    elem_slot = '0;
    for (int i = 0; i < 8; i++) begin
      elem_slot = elem_slot | (head_data[32*i +: 32] & {32{pick[i]}});
    end
  end

  logic [10:0] slot_x;
  logic [9:0]  slot_y;

  assign slot_x = elem_slot[24:14];
  assign slot_y = elem_slot[13:4];

  assign elem_valid = head_valid && (head_remain != 8'd0 || head_last);
  assign elem_inside = ({1'b0, slot_x} < head_width) && ({1'b0, slot_y} < head_height);
  assign elem_start = !head_started;
  assign elem_close = head_last && rest == 8'd0;
  assign elem_tag = stored ? tag[0] : beat_tag;
  assign elem_ctu = stored ? ctu[0] : beat_ctu;
  assign elem_stamp = stored ? stamp[0] : beat_stamp;
  assign elem_measure = head_measure && !hold;

  // head leaves when its last element is taken; an empty beat that is not
  // the last of its patch leaves at once
  logic done;

  assign done = head_valid && ((head_remain == 8'd0 && !head_last) || (elem_take && rest == 8'd0));

  // queue update
  logic [7:0] head_remain_next;
  logic       head_started_next;

  assign head_remain_next = elem_take ? rest : head_remain;
  assign head_started_next = head_started || elem_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else begin
      case (count)
        2'd0: count <= (beat_valid && !done) ? 2'd1 : 2'd0;
        2'd1: count <= (beat_valid && !done) ? 2'd2 : (beat_valid || !done) ? 2'd1 : 2'd0;
        default: count <= (beat_valid || !done) ? 2'd2 : 2'd1;
      endcase
    end
  end

  // entry 0 takes the arriving beat, entry 1, or its own update
  logic load_arrival_0;
  logic load_shift_0;
  logic load_arrival_1;

  assign load_arrival_0 = beat_valid && ((count == 2'd0 && !done) || (count == 2'd1 && done));
  assign load_shift_0 = count == 2'd2 && done;
  assign load_arrival_1 = beat_valid && ((count == 2'd1 && !done) || (count == 2'd2 && done));

  logic entry_0_clk;
  logic entry_1_clk;

  aec_clock_gate u_entry_0_gate (
    .clk         (clk),
    .enable      (load_shift_0 || load_arrival_0),
    .test_enable (scan_en),
    .gated_clk   (entry_0_clk)
  );

  always_ff @(posedge entry_0_clk) begin
    if (load_shift_0) begin
      data[0] <= data[1];
      tag[0] <= tag[1];
      last[0] <= last[1];
      width[0] <= width[1];
      height[0] <= height[1];
      ctu[0] <= ctu[1];
      stamp[0] <= stamp[1];
    end else begin
      data[0] <= beat_data;
      tag[0] <= beat_tag;
      last[0] <= beat_last;
      width[0] <= beat_width;
      height[0] <= beat_height;
      ctu[0] <= beat_ctu;
      stamp[0] <= beat_stamp;
    end
  end

  aec_clock_gate u_entry_1_gate (
    .clk         (clk),
    .enable      (load_arrival_1),
    .test_enable (scan_en),
    .gated_clk   (entry_1_clk)
  );

  always_ff @(posedge entry_1_clk) begin
    data[1] <= beat_data;
    tag[1] <= beat_tag;
    last[1] <= beat_last;
    width[1] <= beat_width;
    height[1] <= beat_height;
    ctu[1] <= beat_ctu;
    stamp[1] <= beat_stamp;
  end

  // A beat stored while the head still holds elements starts unpacked; the
  // bypassed beat is stored with the slot taken in its arrival cycle removed.
  always_ff @(posedge clk) begin
    if (load_shift_0) begin
      remain[0] <= remain[1];
      started[0] <= 1'b0;
      measure[0] <= measure[1] && !hold;
    end else if (load_arrival_0 && count == 2'd0) begin
      remain[0] <= head_remain_next;
      started[0] <= head_started_next;
      measure[0] <= beat_measure && !hold;
    end else if (load_arrival_0) begin
      remain[0] <= arrive_remain;
      started[0] <= 1'b0;
      measure[0] <= beat_measure && !hold;
    end else begin
      remain[0] <= head_remain_next;
      started[0] <= head_started_next;
      measure[0] <= measure[0] && !hold;
    end
  end

  always_ff @(posedge clk) begin
    if (load_arrival_1) begin
      remain[1] <= arrive_remain;
      measure[1] <= beat_measure && !hold;
    end else begin
      measure[1] <= measure[1] && !hold;
    end
  end

  // credit back to the intake, one cycle after the entry is freed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_taken <= 1'b0;
    end else begin
      beat_taken <= done;
    end
  end

  assign queue_empty = count == 2'd0;

  // The intake measures a beat only while both credits of the engine are
  // home, so a measured beat always finds the queue empty. Entry 1 relies on
  // this and never stores a measurement.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(load_arrival_1 && beat_measure))
        else $error("measured beat loaded into the second queue entry");
    end
  end

endmodule
