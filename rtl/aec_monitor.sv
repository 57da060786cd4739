// Error status, drop count and the throughput window. The window opens in the
// cycle in which the last engine codes its first bin after a monitor clear and
// closes after the first cycle in which an open window sees a patch end. An
// event in the cycle of a clear counts after the clear.

module aec_monitor #(
  parameter int NUM_ENGINES = 4
) (
  input  logic clk,
  input  logic reset_n,

  input  logic [NUM_ENGINES-1:0] ev_bin,
  input  logic [NUM_ENGINES-1:0] ev_patch_end,
  input  logic [NUM_ENGINES-1:0] ev_bad_kind,
  input  logic [NUM_ENGINES-1:0] ev_outside,

  input  logic drop_event,
  input  logic unbound_event,
  input  logic tag_reuse_event,
  input  logic disabled_event,

  input  logic [4:0] error_clear,
  input  logic mon_clear,

  output logic [4:0] error,
  output logic [31:0] dropped,
  output logic [31:0] window_cycles,
  output logic window_open
);

  // Sticky errors
  logic [4:0] error_q;
  logic [4:0] error_event;

  assign error_event[0] = unbound_event;
  assign error_event[1] = |ev_bad_kind;
  assign error_event[2] = |ev_outside;
  assign error_event[3] = tag_reuse_event;
  assign error_event[4] = disabled_event;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_q <= '0;
    end else begin
      error_q <= (error_q & ~error_clear) | error_event;
    end
  end

  // Dropped beats
  logic [31:0] dropped_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dropped_q <= '0;
    end else if (mon_clear) begin
      dropped_q <= {31'd0, drop_event};
    end else begin
      dropped_q <= dropped_q + {31'd0, drop_event};
    end
  end

  // Throughput window
  logic [NUM_ENGINES-1:0] coded_q;
  logic started_q;
  logic closed_q;
  logic [31:0] window_cycles_q;
  logic [NUM_ENGINES-1:0] coded;
  logic started;
  logic open_now;

  assign coded = (mon_clear ? '0 : coded_q) | ev_bin;
  assign started = (started_q & ~mon_clear) | (&coded);
  assign open_now = started & ~(closed_q & ~mon_clear);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      coded_q <= '0;
      started_q <= 1'b0;
      closed_q <= 1'b0;
      window_cycles_q <= '0;
    end else begin
      coded_q <= coded;
      started_q <= started;
      closed_q <= (closed_q & ~mon_clear) | (open_now & |ev_patch_end);
      window_cycles_q <= (mon_clear ? 32'd0 : window_cycles_q) + {31'd0, open_now};
    end
  end

  assign error = error_q;
  assign dropped = dropped_q;
  assign window_cycles = window_cycles_q;
  assign window_open = open_now;

endmodule
