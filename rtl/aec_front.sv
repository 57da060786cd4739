// Front end of one coding engine: beat queue and unpack (S2), binarizer and
// neighbor state (S3)
module aec_front (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   now,
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic [7:0]   beat_tag,
  input  logic [11:0]  beat_width,
  input  logic [10:0]  beat_height,
  input  logic         beat_ctu,
  input  logic [7:0]   beat_stamp,
  input  logic         beat_measure,
  output logic         beat_taken,
  output logic         front_idle,
  input  logic         hold,
  output logic         bin_valid,
  output logic         bin_value,
  output logic [1:0]   bin_kind,
  output logic [7:0]   bin_ctx,
  output logic [1:0]   bin_nbr,
  output logic         bin_elem_first,
  output logic         bin_patch_start,
  output logic         bin_patch_end,
  output logic [7:0]   bin_tag,
  output logic [1:0]   bin_pnum,
  output logic         bin_measure,
  output logic [7:0]   bin_stamp,
  output logic         ev_bad_kind,
  output logic         ev_outside
);

  // The stamp travels with the beat, and patches are delimited by the last
  // beat alone, so the cycle count and the first-beat flag are not used here.
  logic unused;

  assign unused = ^{now, beat_first};

  logic        queue_empty;
  logic        elem_valid;
  logic [31:0] elem_slot;
  logic        elem_inside;
  logic        elem_start;
  logic        elem_close;
  logic [7:0]  elem_tag;
  logic        elem_ctu;
  logic [7:0]  elem_stamp;
  logic        elem_measure;
  logic        elem_take;

  aec_unpack u_unpack (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .hold         (hold),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_last    (beat_last),
    .beat_tag     (beat_tag),
    .beat_width   (beat_width),
    .beat_height  (beat_height),
    .beat_ctu     (beat_ctu),
    .beat_stamp   (beat_stamp),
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
    .elem_take    (elem_take)
  );

  logic        word_ready;
  logic        write_blocked;
  logic        port_busy;
  logic        pending;
  logic [3:0]  above_state;
  logic [3:0]  left_state;
  logic        head_needs;
  logic        head_free;
  logic [10:0] head_x;
  logic [4:0]  head_y;
  logic        head_ctu;
  logic [2:0]  head_shift;
  logic        head_skip;
  logic        cu_write;
  logic        closing;
  logic        patch_clear;
  logic        busy;

  aec_binarizer u_binarizer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .hold            (hold),
    .elem_valid      (elem_valid),
    .elem_slot       (elem_slot),
    .elem_inside     (elem_inside),
    .elem_start      (elem_start),
    .elem_close      (elem_close),
    .elem_tag        (elem_tag),
    .elem_ctu        (elem_ctu),
    .elem_stamp      (elem_stamp),
    .elem_measure    (elem_measure),
    .elem_take       (elem_take),
    .word_ready      (word_ready),
    .write_blocked   (write_blocked),
    .port_busy       (port_busy),
    .above_state     (above_state),
    .left_state      (left_state),
    .head_needs      (head_needs),
    .head_free       (head_free),
    .head_x          (head_x),
    .head_y          (head_y),
    .head_ctu        (head_ctu),
    .head_shift      (head_shift),
    .head_skip       (head_skip),
    .cu_write        (cu_write),
    .closing         (closing),
    .patch_clear     (patch_clear),
    .busy            (busy),
    .bin_valid       (bin_valid),
    .bin_value       (bin_value),
    .bin_kind        (bin_kind),
    .bin_ctx         (bin_ctx),
    .bin_nbr         (bin_nbr),
    .bin_elem_first  (bin_elem_first),
    .bin_patch_start (bin_patch_start),
    .bin_patch_end   (bin_patch_end),
    .bin_tag         (bin_tag),
    .bin_pnum        (bin_pnum),
    .bin_measure     (bin_measure),
    .bin_stamp       (bin_stamp),
    .ev_bad_kind     (ev_bad_kind),
    .ev_outside      (ev_outside)
  );

  // Only SPLIT and CU elements read the above neighbor.
  logic next_wants;

  assign next_wants = elem_slot[31:28] == 4'd1 || elem_slot[31:28] == 4'd2;

  aec_neighbor u_neighbor (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .next_valid    (elem_valid),
    .next_wants    (next_wants),
    .next_word     (elem_slot[24:17]),
    .next_take     (elem_take),
    .head_needs    (head_needs),
    .head_free     (head_free),
    .head_x        (head_x),
    .head_y        (head_y),
    .head_ctu      (head_ctu),
    .head_shift    (head_shift),
    .head_skip     (head_skip),
    .cu_write      (cu_write),
    .closing       (closing),
    .patch_clear   (patch_clear),
    .word_ready    (word_ready),
    .write_blocked (write_blocked),
    .port_busy     (port_busy),
    .pending       (pending),
    .above_state   (above_state),
    .left_state    (left_state)
  );

  // pending line-buffer writes keep the front busy so that a beat taken
  // behind them is not measured for latency
  assign front_idle = queue_empty && !busy && !pending;

endmodule
