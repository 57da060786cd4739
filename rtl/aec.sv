// Hilltop-AEC top level

module aec #(
  parameter int NUM_ENGINES = 4
) (
  input  logic clk,
  input  logic cfg_clk,
  input  logic rst_n,
  input  logic cfg_rst_n,

  input  logic syn_valid,
  output logic syn_ready,
  input  logic [255:0] syn_data,
  input  logic [7:0] syn_patch,
  input  logic syn_first,
  input  logic syn_last,
  output logic [3:0] syn_room,
  output logic [1:0] syn_next,

  output logic bs_valid,
  input  logic bs_ready,
  output logic [127:0] bs_data,
  output logic [7:0] bs_patch,
  output logic bs_last,
  output logic [4:0] bs_bytes,

  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic axi_wvalid,
  output logic axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0] axi_wstrb,
  output logic axi_bvalid,
  input  logic axi_bready,
  output logic [1:0] axi_bresp,
  input  logic axi_arvalid,
  output logic axi_arready,
  input  logic [11:0] axi_araddr,
  output logic axi_rvalid,
  input  logic axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp,

  input  logic scan_en,
  input  logic test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Resets
  logic core_reset_n;
  logic core_warning_n;
  logic cfg_reset_n;
  logic cfg_warning_n;
  logic core_handshake_enable;
  logic cfg_handshake_enable;

  aec_reset_sync core_reset_sync (
    .clk(clk),
    .port_reset_n(rst_n),
    .test_mode(test_mode),
    .reset_n(core_reset_n),
    .warning_n(core_warning_n)
  );

  aec_reset_sync cfg_reset_sync (
    .clk(cfg_clk),
    .port_reset_n(cfg_rst_n),
    .test_mode(test_mode),
    .reset_n(cfg_reset_n),
    .warning_n(cfg_warning_n)
  );

  // Handshakes stay low from the warning until the reset is released
  assign core_handshake_enable = core_warning_n & core_reset_n;
  assign cfg_handshake_enable = cfg_warning_n & cfg_reset_n;

  // Configuration
  logic cfg_enable;
  logic [11:0] cfg_width;
  logic [10:0] cfg_height;
  logic cfg_ctu;

  // Intake to engines
  logic [7:0] now;
  logic [NUM_ENGINES-1:0] beat_valid;
  logic [NUM_ENGINES-1:0][255:0] beat_data;
  logic [NUM_ENGINES-1:0] beat_first;
  logic [NUM_ENGINES-1:0] beat_last;
  logic [NUM_ENGINES-1:0][7:0] beat_tag;
  logic [NUM_ENGINES-1:0][11:0] beat_width;
  logic [NUM_ENGINES-1:0][10:0] beat_height;
  logic [NUM_ENGINES-1:0] beat_ctu;
  logic [NUM_ENGINES-1:0][7:0] beat_stamp;
  logic [NUM_ENGINES-1:0] beat_measure;
  logic [NUM_ENGINES-1:0] beat_taken;
  logic [NUM_ENGINES-1:0] engine_idle;
  logic [NUM_ENGINES-1:0] engine_bound;
  logic [NUM_ENGINES-1:0][7:0] engine_tag;

  // Engines to merge
  logic [NUM_ENGINES-1:0] out_valid;
  logic [NUM_ENGINES-1:0] out_ready;
  logic [NUM_ENGINES-1:0][127:0] out_data;
  logic [NUM_ENGINES-1:0][4:0] out_bytes;
  logic [NUM_ENGINES-1:0] out_last;
  logic [NUM_ENGINES-1:0][7:0] out_tag;
  logic tag_done_valid;
  logic [7:0] tag_done_tag;

  // Events and monitors
  logic [NUM_ENGINES-1:0] ev_bin;
  logic [NUM_ENGINES-1:0] ev_patch_end;
  logic [NUM_ENGINES-1:0] ev_bad_kind;
  logic [NUM_ENGINES-1:0] ev_outside;
  logic [NUM_ENGINES-1:0][31:0] mon_bins;
  logic [NUM_ENGINES-1:0][31:0] mon_window_bins;
  logic [NUM_ENGINES-1:0][7:0] mon_lat_last;
  logic [NUM_ENGINES-1:0][7:0] mon_lat_max;
  logic drop_event;
  logic unbound_event;
  logic tag_reuse_event;
  logic disabled_event;
  logic [4:0] error;
  logic [4:0] error_clear;
  logic [31:0] dropped;
  logic [31:0] window_cycles;
  logic window_open;
  logic mon_clear;

  aec_intake #(
    .NUM_ENGINES(NUM_ENGINES)
  ) intake (
    .clk(clk),
    .reset_n(core_reset_n),
    .handshake_enable(core_handshake_enable),
    .scan_en(scan_en),
    .syn_valid(syn_valid),
    .syn_ready(syn_ready),
    .syn_data(syn_data),
    .syn_patch(syn_patch),
    .syn_first(syn_first),
    .syn_last(syn_last),
    .syn_room(syn_room),
    .syn_next(syn_next),
    .cfg_enable(cfg_enable),
    .cfg_width(cfg_width),
    .cfg_height(cfg_height),
    .cfg_ctu(cfg_ctu),
    .now(now),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_first(beat_first),
    .beat_last(beat_last),
    .beat_tag(beat_tag),
    .beat_width(beat_width),
    .beat_height(beat_height),
    .beat_ctu(beat_ctu),
    .beat_stamp(beat_stamp),
    .beat_measure(beat_measure),
    .beat_taken(beat_taken),
    .engine_idle(engine_idle),
    .tag_done_valid(tag_done_valid),
    .tag_done_tag(tag_done_tag),
    .engine_bound(engine_bound),
    .engine_tag(engine_tag),
    .drop_event(drop_event),
    .unbound_event(unbound_event),
    .tag_reuse_event(tag_reuse_event),
    .disabled_event(disabled_event)
  );

  // Coding engines
  for (genvar e = 0; e < NUM_ENGINES; e++) begin : engine
    aec_engine core (
      .clk(clk),
      .rst_n(core_reset_n),
      .scan_en(scan_en),
      .now(now),
      .beat_valid(beat_valid[e]),
      .beat_data(beat_data[e]),
      .beat_first(beat_first[e]),
      .beat_last(beat_last[e]),
      .beat_tag(beat_tag[e]),
      .beat_width(beat_width[e]),
      .beat_height(beat_height[e]),
      .beat_ctu(beat_ctu[e]),
      .beat_stamp(beat_stamp[e]),
      .beat_measure(beat_measure[e]),
      .beat_taken(beat_taken[e]),
      .idle(engine_idle[e]),
      .out_valid(out_valid[e]),
      .out_ready(out_ready[e]),
      .out_data(out_data[e]),
      .out_bytes(out_bytes[e]),
      .out_last(out_last[e]),
      .out_tag(out_tag[e]),
      .mon_clear(mon_clear),
      .window_open(window_open),
      .ev_bin(ev_bin[e]),
      .ev_patch_end(ev_patch_end[e]),
      .ev_bad_kind(ev_bad_kind[e]),
      .ev_outside(ev_outside[e]),
      .mon_bins(mon_bins[e]),
      .mon_window_bins(mon_window_bins[e]),
      .mon_lat_last(mon_lat_last[e]),
      .mon_lat_max(mon_lat_max[e])
    );
  end

  aec_merge #(
    .NUM_ENGINES(NUM_ENGINES)
  ) merge (
    .clk(clk),
    .reset_n(core_reset_n),
    .handshake_enable(core_handshake_enable),
    .scan_en(scan_en),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_bytes(out_bytes),
    .out_last(out_last),
    .out_tag(out_tag),
    .bs_valid(bs_valid),
    .bs_ready(bs_ready),
    .bs_data(bs_data),
    .bs_patch(bs_patch),
    .bs_last(bs_last),
    .bs_bytes(bs_bytes),
    .tag_done_valid(tag_done_valid),
    .tag_done_tag(tag_done_tag)
  );

  aec_monitor #(
    .NUM_ENGINES(NUM_ENGINES)
  ) monitor (
    .clk(clk),
    .reset_n(core_reset_n),
    .ev_bin(ev_bin),
    .ev_patch_end(ev_patch_end),
    .ev_bad_kind(ev_bad_kind),
    .ev_outside(ev_outside),
    .drop_event(drop_event),
    .unbound_event(unbound_event),
    .tag_reuse_event(tag_reuse_event),
    .disabled_event(disabled_event),
    .error_clear(error_clear),
    .mon_clear(mon_clear),
    .error(error),
    .dropped(dropped),
    .window_cycles(window_cycles),
    .window_open(window_open)
  );

  aec_csr #(
    .NUM_ENGINES(NUM_ENGINES)
  ) csr (
    .cfg_clk(cfg_clk),
    .cfg_reset_n(cfg_reset_n),
    .cfg_handshake_enable(cfg_handshake_enable),
    .clk(clk),
    .core_reset_n(core_reset_n),
    .scan_en(scan_en),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .cfg_enable(cfg_enable),
    .cfg_width(cfg_width),
    .cfg_height(cfg_height),
    .cfg_ctu(cfg_ctu),
    .error(error),
    .dropped(dropped),
    .window_cycles(window_cycles),
    .engine_bins(mon_bins),
    .engine_window_bins(mon_window_bins),
    .engine_latency_last(mon_lat_last),
    .engine_latency_max(mon_lat_max),
    .engine_tag(engine_tag),
    .engine_bound(engine_bound),
    .engine_idle(engine_idle),
    .error_clear(error_clear),
    .mon_clear(mon_clear)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
