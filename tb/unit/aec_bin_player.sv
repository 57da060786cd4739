// Stand-in for aec_front in the engine back-end bench: plays bins from a file and honours hold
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

  // bin record: [0] value, [2:1] kind, [10:3] ctx, [12:11] nbr, [13] element
  // first, [14] patch start, [15] patch end, [23:16] tag, [25:24] patch
  // number, [26] measure, [34:27] idle cycles before the bin
  logic [35:0] records [1 << 20];
  int          count;
  int          cut;
  logic        cut_done;
  int          next;
  int          wait_cycles;
  logic [7:0]  wait_start;
  logic        due;
  int          hold_cycles;

  initial begin
    string path;
    int    words;
    count = 0;
    cut = 0;
    next = 0;
    if ($value$plusargs("cases=%s", path)) begin
      int handle;
      $readmemh({path, "/bins.hex"}, records);
      handle = $fopen({path, "/counts.txt"}, "r");
      void'($fscanf(handle, "%d %d %d", count, words, cut));
      $fclose(handle);
    end
  end

  assign beat_taken = 1'b0;
  assign ev_bad_kind = 1'b0;
  assign ev_outside = 1'b0;
  // While it waits the player is idle, so the engine clock may stop; the
  // bench then raises beat_valid when the bin is due, as a beat would.
  // The first cut records form a patch that a reset in mid-patch cuts off.
  // The player stops after them, and the bench resets the engine.
  assign due = next < count && (next != cut || cut_done) && 8'(now - wait_start) >= 8'(wait_cycles);
  assign front_idle = !due;

  wire unused = ^{beat_valid, beat_data, beat_first, beat_last, beat_tag, beat_width,
                  beat_height, beat_ctu, beat_stamp, beat_measure};

  // A bin presented in the cycle that hold rises is still taken, so the next
  // one is loaded only while hold is low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (cut != 0 && next >= cut) begin
        cut_done <= 1'b1;
        next <= cut;
        wait_cycles <= int'(records[cut][34:27]);
      end else begin
        cut_done <= cut == 0;
        next <= 0;
        wait_cycles <= int'(records[0][34:27]);
      end
      wait_start <= now;
      bin_valid <= 1'b0;
      hold_cycles <= 0;
    end else begin
      bin_valid <= 1'b0;
      if (hold) begin
        hold_cycles <= hold_cycles + 1;
      end
      if (next < count && !hold) begin
        if (due) begin
          bin_valid <= 1'b1;
          bin_value <= records[next][0];
          bin_kind <= records[next][2:1];
          bin_ctx <= records[next][10:3];
          bin_nbr <= records[next][12:11];
          bin_elem_first <= records[next][13];
          bin_patch_start <= records[next][14];
          bin_patch_end <= records[next][15];
          bin_tag <= records[next][23:16];
          bin_pnum <= records[next][25:24];
          bin_measure <= records[next][26];
          // acceptance four cycles before S4, as for an element of an idle engine
          bin_stamp <= now - 8'd3;
          next <= next + 1;
          wait_cycles <= int'(records[next + 1][34:27]);
          wait_start <= now + 8'd1;
        end
      end
    end
  end

endmodule
