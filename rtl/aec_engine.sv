// One coding engine: front end (S2, S3), context store (S4, S5), context
// update (S6), range coder (S7) and packer (S8, S9), with its bin and latency
// monitors. The engine's clock stops in cycles in which it holds no work and
// receives none.
module aec_engine (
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
  output logic         idle,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [4:0]   out_bytes,
  output logic         out_last,
  output logic [7:0]   out_tag,
  input  logic         mon_clear,
  input  logic         window_open,
  output logic         ev_bin,
  output logic         ev_patch_end,
  output logic         ev_bad_kind,
  output logic         ev_outside,
  output logic [31:0]  mon_bins,
  output logic [31:0]  mon_window_bins,
  output logic [7:0]   mon_lat_last,
  output logic [7:0]   mon_lat_max
);

  logic engine_clk;
  logic engine_enable;

  // front to back
  logic       front_idle;
  logic       hold;
  logic       bin_valid;
  logic       bin_value;
  logic [1:0] bin_kind;
  logic [7:0] bin_ctx;
  logic [1:0] bin_nbr;
  logic       bin_elem_first;
  logic       bin_patch_start;
  logic       bin_patch_end;
  logic [7:0] bin_tag;
  logic [1:0] bin_pnum;
  logic       bin_measure;
  logic [7:0] bin_stamp;

  aec_front u_front (
    .clk             (engine_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .now             (now),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_first      (beat_first),
    .beat_last       (beat_last),
    .beat_tag        (beat_tag),
    .beat_width      (beat_width),
    .beat_height     (beat_height),
    .beat_ctu        (beat_ctu),
    .beat_stamp      (beat_stamp),
    .beat_measure    (beat_measure),
    .beat_taken      (beat_taken),
    .front_idle      (front_idle),
    .hold            (hold),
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

  // S4, S5
  logic        s5_valid;
  logic        s5_value;
  logic [1:0]  s5_kind;
  logic [7:0]  s5_ctx;
  logic        s5_elem_first;
  logic [7:0]  s5_tag;
  logic [1:0]  s5_pnum;
  logic        s5_measure;
  logic [7:0]  s5_stamp;
  logic [31:0] s5_context;
  logic [31:0] s5_partner;
  logic        s6_write;
  logic [6:0]  s6_address;
  logic [1:0]  s6_pnum;
  logic [63:0] s6_word;

  aec_ctx_store u_ctx_store (
    .clk             (engine_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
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
    .s5_valid        (s5_valid),
    .s5_value        (s5_value),
    .s5_kind         (s5_kind),
    .s5_ctx          (s5_ctx),
    .s5_elem_first   (s5_elem_first),
    .s5_tag          (s5_tag),
    .s5_pnum         (s5_pnum),
    .s5_measure      (s5_measure),
    .s5_stamp        (s5_stamp),
    .s5_context      (s5_context),
    .s5_partner      (s5_partner),
    .s6_write        (s6_write),
    .s6_address      (s6_address),
    .s6_pnum         (s6_pnum),
    .s6_word         (s6_word)
  );

  // S6
  logic        s6_valid;
  logic        s6_value;
  logic [1:0]  s6_kind;
  logic        s6_lps;
  logic [10:0] s6_offset;
  logic        s6_elem_first;
  logic [7:0]  s6_tag;
  logic        s6_measure;
  logic [7:0]  s6_stamp;

  aec_ctx_update u_ctx_update (
    .clk           (engine_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .s5_valid      (s5_valid),
    .s5_value      (s5_value),
    .s5_kind       (s5_kind),
    .s5_ctx        (s5_ctx),
    .s5_elem_first (s5_elem_first),
    .s5_tag        (s5_tag),
    .s5_pnum       (s5_pnum),
    .s5_measure    (s5_measure),
    .s5_stamp      (s5_stamp),
    .s5_context    (s5_context),
    .s5_partner    (s5_partner),
    .s6_write      (s6_write),
    .s6_address    (s6_address),
    .s6_pnum       (s6_pnum),
    .s6_word       (s6_word),
    .s6_valid      (s6_valid),
    .s6_value      (s6_value),
    .s6_kind       (s6_kind),
    .s6_lps        (s6_lps),
    .s6_offset     (s6_offset),
    .s6_elem_first (s6_elem_first),
    .s6_tag        (s6_tag),
    .s6_measure    (s6_measure),
    .s6_stamp      (s6_stamp)
  );

  // S7
  logic       s7_valid;
  logic       s7_patch_end;
  logic       s7_elem_first;
  logic       s7_measure;
  logic [7:0] s7_stamp;
  logic       low_pending;
  logic       emit_valid;
  logic [9:0] emit_bits;
  logic [3:0] emit_count;
  logic       emit_carry;
  logic       emit_end;
  logic [7:0] emit_tag;

  aec_range_coder u_range_coder (
    .clk           (engine_clk),
    .rst_n         (rst_n),
    .s6_valid      (s6_valid),
    .s6_value      (s6_value),
    .s6_kind       (s6_kind),
    .s6_lps        (s6_lps),
    .s6_offset     (s6_offset),
    .s6_elem_first (s6_elem_first),
    .s6_tag        (s6_tag),
    .s6_measure    (s6_measure),
    .s6_stamp      (s6_stamp),
    .s7_valid      (s7_valid),
    .s7_patch_end  (s7_patch_end),
    .s7_elem_first (s7_elem_first),
    .s7_measure    (s7_measure),
    .s7_stamp      (s7_stamp),
    .low_pending   (low_pending),
    .emit_valid    (emit_valid),
    .emit_bits     (emit_bits),
    .emit_count    (emit_count),
    .emit_carry    (emit_carry),
    .emit_end      (emit_end),
    .emit_tag      (emit_tag)
  );

  // S8, S9
  logic packer_busy;

  aec_packer u_packer (
    .clk       (engine_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (emit_valid),
    .in_bits   (emit_bits),
    .in_count  (emit_count),
    .in_carry  (emit_carry),
    .in_end    (emit_end),
    .in_tag    (emit_tag),
    .hold      (hold),
    .busy      (packer_busy),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_bytes (out_bytes),
    .out_last  (out_last),
    .out_tag   (out_tag)
  );

  // idle and the engine clock
  logic bins_in_flight;

  assign bins_in_flight = bin_valid || s5_valid || s6_valid || s7_valid;
  assign idle = front_idle && !bins_in_flight;

  // Reset and a monitor clear must reach the engine's flops, so both open the
  // gate as well as work in hand.
  // beat_taken is a flop on this clock: the clock runs until it falls, or an
  // empty beat that leaves the engine idle would repeat the credit each cycle.
  assign engine_enable = beat_valid || !idle || beat_taken || low_pending || packer_busy || mon_clear || !rst_n;

  aec_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (engine_enable),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // monitors
  logic       lat_event;
  logic [7:0] latency;

  assign ev_bin = s7_valid;
  assign ev_patch_end = s7_patch_end;
  assign lat_event = s7_valid && s7_elem_first && s7_measure;
  assign latency = now - s7_stamp;

  // A clear restarts each monitor from the event of its own cycle.
  logic window_bin;

  assign window_bin = ev_bin && window_open;

  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      mon_bins <= '0;
      mon_window_bins <= '0;
    end else if (mon_clear) begin
      mon_bins <= {31'd0, ev_bin};
      mon_window_bins <= {31'd0, window_bin};
    end else begin
      if (ev_bin) begin
        mon_bins <= mon_bins + 32'd1;
      end
      if (window_bin) begin
        mon_window_bins <= mon_window_bins + 32'd1;
      end
    end
  end

  // latency monitor; reset opens its gate as well, because it is synchronous
  logic latency_clk;

  aec_clock_gate u_latency_gate (
    .clk         (engine_clk),
    .enable      (mon_clear | lat_event | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (latency_clk)
  );

  always_ff @(posedge latency_clk) begin
    if (!rst_n) begin
      mon_lat_last <= '0;
      mon_lat_max <= '0;
    end else if (mon_clear) begin
      mon_lat_last <= lat_event ? latency : 8'd0;
      mon_lat_max <= lat_event ? latency : 8'd0;
    end else begin
      mon_lat_last <= latency;
      if (latency > mon_lat_max) begin
        mon_lat_max <= latency;
      end
    end
  end

endmodule
