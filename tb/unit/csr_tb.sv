// CSR and monitor unit bench: registers, strobes, clamps, commit, W1C and AXI ordering

module csr_tb;

  localparam int N = 4;
  localparam int LIMIT_CYCLES = 5000;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic cfg_reset_n = 1'b0;
  logic core_reset_n = 1'b0;

  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [11:0] axi_araddr = '0;
  logic axi_rvalid;
  logic axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  logic cfg_enable;
  logic [11:0] cfg_width;
  logic [10:0] cfg_height;
  logic cfg_ctu;
  logic [4:0] error;
  logic [31:0] dropped;
  logic [31:0] window_cycles;
  logic window_open;
  logic [4:0] error_clear;
  logic mon_clear;

  logic [N-1:0] ev_bin = '0;
  logic [N-1:0] ev_patch_end = '0;
  logic [N-1:0] ev_bad_kind = '0;
  logic [N-1:0] ev_outside = '0;
  logic drop_event = 1'b0;
  logic unbound_event = 1'b0;
  logic tag_reuse_event = 1'b0;
  logic disabled_event = 1'b0;
  logic [N-1:0][31:0] engine_bins;
  logic [N-1:0][31:0] engine_window_bins;
  logic [N-1:0][7:0] engine_latency_last;
  logic [N-1:0][7:0] engine_latency_max;
  logic [N-1:0][7:0] engine_tag;
  logic [N-1:0] engine_bound;
  logic [N-1:0] engine_idle;

  aec_csr #(.NUM_ENGINES(N)) dut (
    .cfg_clk(cfg_clk), .cfg_reset_n(cfg_reset_n), .cfg_handshake_enable(cfg_reset_n),
    .clk(clk), .core_reset_n(core_reset_n), .scan_en(1'b0),
    .axi_awvalid(axi_awvalid), .axi_awready(axi_awready), .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid), .axi_wready(axi_wready), .axi_wdata(axi_wdata), .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid), .axi_bready(axi_bready), .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid), .axi_arready(axi_arready), .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid), .axi_rready(axi_rready), .axi_rdata(axi_rdata), .axi_rresp(axi_rresp),
    .cfg_enable(cfg_enable), .cfg_width(cfg_width), .cfg_height(cfg_height), .cfg_ctu(cfg_ctu),
    .error(error), .dropped(dropped), .window_cycles(window_cycles),
    .engine_bins(engine_bins), .engine_window_bins(engine_window_bins),
    .engine_latency_last(engine_latency_last), .engine_latency_max(engine_latency_max),
    .engine_tag(engine_tag), .engine_bound(engine_bound), .engine_idle(engine_idle),
    .error_clear(error_clear), .mon_clear(mon_clear)
  );

  aec_monitor #(.NUM_ENGINES(N)) monitor (
    .clk(clk), .reset_n(core_reset_n),
    .ev_bin(ev_bin), .ev_patch_end(ev_patch_end), .ev_bad_kind(ev_bad_kind), .ev_outside(ev_outside),
    .drop_event(drop_event), .unbound_event(unbound_event), .tag_reuse_event(tag_reuse_event),
    .disabled_event(disabled_event), .error_clear(error_clear), .mon_clear(mon_clear),
    .error(error), .dropped(dropped), .window_cycles(window_cycles), .window_open(window_open)
  );

  // Both clocks from one process, cfg_clk rising with every other clk edge
  always begin
    #5;
    clk = 1'b1;
    cfg_clk = ~cfg_clk;
    #5;
    clk = 1'b0;
  end

  int errors = 0;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      engine_bins[e] = 32'h1000 + e;
      engine_window_bins[e] = 32'h2000 + e;
      engine_latency_last[e] = 8'(7 + e);
      engine_latency_max[e] = 8'(9 + e);
      engine_tag[e] = 8'(40 + e);
      engine_bound[e] = e[0];
      engine_idle[e] = 1'b1;
    end
  end

  // clk pulses of the strobes
  int clear_pulses = 0;
  int clear_cycles = 0;
  always @(posedge clk) begin
    if (mon_clear) clear_pulses++;
    if (error_clear != 0) clear_cycles++;
  end

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       input logic [1:0] resp, input int data_delay = 0);
    @(negedge cfg_clk);
    axi_awvalid <= 1'b1;
    axi_awaddr <= address;
    if (data_delay == 0) begin
      axi_wvalid <= 1'b1;
      axi_wdata <= data;
      axi_wstrb <= strobe;
    end
    do @(posedge cfg_clk); while (!axi_awready);
    @(negedge cfg_clk);
    axi_awvalid <= 1'b0;
    if (data_delay != 0) begin
      repeat (data_delay) @(negedge cfg_clk);
      axi_wvalid <= 1'b1;
      axi_wdata <= data;
      axi_wstrb <= strobe;
      do @(posedge cfg_clk); while (!axi_wready);
      @(negedge cfg_clk);
    end
    axi_wvalid <= 1'b0;
    axi_bready <= 1'b1;
    do @(posedge cfg_clk); while (!axi_bvalid);
    if (axi_bresp != resp) begin
      $display("ERROR: write %h response %0d, expected %0d", address, axi_bresp, resp);
      errors++;
    end
    @(negedge cfg_clk);
    axi_bready <= 1'b0;
  endtask

  task automatic read(input logic [11:0] address, input logic [31:0] expected, input logic [1:0] resp);
    @(negedge cfg_clk);
    axi_arvalid <= 1'b1;
    axi_araddr <= address;
    do @(posedge cfg_clk); while (!axi_arready);
    @(negedge cfg_clk);
    axi_arvalid <= 1'b0;
    axi_rready <= 1'b1;
    do @(posedge cfg_clk); while (!axi_rvalid);
    if (axi_rdata !== expected || axi_rresp != resp) begin
      $display("ERROR: read %h gave %h resp %0d, expected %h resp %0d", address, axi_rdata, axi_rresp, expected, resp);
      errors++;
    end
    @(negedge cfg_clk);
    axi_rready <= 1'b0;
  endtask

  // One-cycle clk event
  task automatic pulse_event(input int which);
    @(negedge clk);
    case (which)
      0: unbound_event <= 1'b1;
      1: ev_bad_kind[2] <= 1'b1;
      2: ev_outside[3] <= 1'b1;
      3: tag_reuse_event <= 1'b1;
      default: disabled_event <= 1'b1;
    endcase
    @(negedge clk);
    unbound_event <= 1'b0;
    ev_bad_kind <= '0;
    ev_outside <= '0;
    tag_reuse_event <= 1'b0;
    disabled_event <= 1'b0;
  endtask

  initial begin
    repeat (8) @(negedge cfg_clk);
    cfg_reset_n = 1'b1;
    core_reset_n = 1'b1;
    repeat (2) @(negedge cfg_clk);

    // Reset values
    read(12'h000, 32'hAEC3_0104, 2'b00);
    read(12'h004, 32'h0, 2'b00);
    read(12'h008, 32'd2048, 2'b00);
    read(12'h00C, 32'd1024, 2'b00);
    read(12'h010, 32'd1, 2'b00);
    read(12'h014, 32'h0, 2'b00);
    read(12'h018, 32'h0140_0800, 2'b00);
    read(12'h020, 32'h0, 2'b00);
    read(12'h024, 32'h0, 2'b00);
    read(12'h028, 32'h0, 2'b00);
    read(12'h02C, 32'h0, 2'b00);

    // Engine registers and unlisted addresses
    for (int e = 0; e < N; e++) begin
      read(12'(12'h100 + 16 * e), 32'h1000 + e, 2'b00);
      read(12'(12'h104 + 16 * e), 32'h2000 + e, 2'b00);
      read(12'(12'h108 + 16 * e), {16'd0, 8'(9 + e), 8'(7 + e)}, 2'b00);
      read(12'(12'h10C + 16 * e), {22'd0, 1'b1, 1'(e % 2), e % 2 == 1 ? 8'(40 + e) : 8'd0}, 2'b00);
    end
    read(12'h140, 32'h0, 2'b10);
    read(12'h01C, 32'h0, 2'b10);
    read(12'hFFC, 32'h0, 2'b10);
    write(12'h030, 32'hFFFF_FFFF, 4'hF, 2'b10);
    write(12'h000, 32'h0, 4'hF, 2'b00);
    read(12'h000, 32'hAEC3_0104, 2'b00);

    // Staged geometry, strobes and clamps; ACTIVE changes only on COMMIT
    write(12'h004, 32'h1, 4'h1, 2'b00);
    read(12'h004, 32'h1, 2'b00);
    read(12'h006, 32'h1, 2'b00);
    if (!cfg_enable) begin
      $display("ERROR: enable output not set");
      errors++;
    end
    write(12'h008, 32'd0, 4'hF, 2'b00);
    read(12'h008, 32'd1, 2'b00);
    write(12'h008, 32'd4095, 4'hF, 2'b00);
    read(12'h008, 32'd2048, 2'b00);
    write(12'h008, 32'h0000_0123, 4'hF, 2'b00);
    write(12'h008, 32'h0000_0456, 4'h2, 2'b00);
    read(12'h008, 32'h0000_0423, 2'b00);
    write(12'h00C, 32'd2047, 4'hF, 2'b00);
    read(12'h00C, 32'd1024, 2'b00);
    write(12'h00C, 32'd0, 4'h1, 2'b00);
    read(12'h00C, 32'd1024, 2'b00);
    write(12'h00C, 32'd77, 4'h3, 2'b00);
    write(12'h010, 32'h0, 4'h1, 2'b00);
    read(12'h018, 32'h0140_0800, 2'b00);
    write(12'h014, 32'h0, 4'hF, 2'b00);
    read(12'h018, 32'h0140_0800, 2'b00);
    write(12'h014, 32'h1, 4'hF, 2'b00);
    read(12'h018, {7'd0, 1'b0, 1'b0, 11'd77, 12'h423}, 2'b00);
    if (cfg_width != 12'h423 || cfg_height != 11'd77 || cfg_ctu != 1'b0) begin
      $display("ERROR: active geometry outputs %h %0d %0d", cfg_width, cfg_height, cfg_ctu);
      errors++;
    end

    // Write with data before address
    write(12'h010, 32'h1, 4'h1, 2'b00, 3);
    read(12'h010, 32'h1, 2'b00);

    // Sticky errors, W1C, event in the cycle of the clear
    for (int i = 0; i < 5; i++) begin
      pulse_event(i);
    end
    read(12'h020, 32'h1F, 2'b00);
    write(12'h020, 32'h5, 4'hE, 2'b00);
    read(12'h020, 32'h1F, 2'b00);
    write(12'h020, 32'h5, 4'h1, 2'b00);
    read(12'h020, 32'h1A, 2'b00);
    if (clear_cycles != 1) begin
      $display("ERROR: W1C strobe lasted %0d clk cycles", clear_cycles);
      errors++;
    end
    fork
      write(12'h020, 32'h1A, 4'h1, 2'b00);
      begin
        wait (error_clear != 0);
        tag_reuse_event = 1'b1;
        @(posedge clk);
        #1;
        tag_reuse_event = 1'b0;
      end
    join
    read(12'h020, 32'h08, 2'b00);

    // DROPPED and MON_CLEAR
    repeat (3) begin
      @(negedge clk);
      drop_event <= 1'b1;
    end
    @(negedge clk);
    drop_event <= 1'b0;
    read(12'h024, 32'd3, 2'b00);
    write(12'h028, 32'h1, 4'h1, 2'b00);
    read(12'h024, 32'd0, 2'b00);
    if (clear_pulses != 1) begin
      $display("ERROR: MON_CLEAR gave %0d clk pulses", clear_pulses);
      errors++;
    end

    // Window: opens when the last engine codes its first bin, closes after a patch end
    @(negedge clk);
    ev_bin <= 4'b0011;
    @(negedge clk);
    ev_bin <= 4'b0100;
    repeat (3) @(negedge clk);
    if (window_open) begin
      $display("ERROR: window open before every engine coded");
      errors++;
    end
    ev_bin <= 4'b1000;
    #1;
    if (!window_open) begin
      $display("ERROR: window not open in the cycle of the last first bin");
      errors++;
    end
    repeat (9) @(negedge clk);
    ev_patch_end <= 4'b0010;
    @(negedge clk);
    ev_patch_end <= 4'b0000;
    ev_bin <= '0;
    repeat (4) @(negedge clk);
    read(12'h02C, 32'd10, 2'b00);

    // Read and write offered in one cycle: the write is taken first
    @(negedge cfg_clk);
    axi_awvalid <= 1'b1;
    axi_awaddr <= 12'h008;
    axi_wvalid <= 1'b1;
    axi_wdata <= 32'd999;
    axi_wstrb <= 4'hF;
    axi_arvalid <= 1'b1;
    axi_araddr <= 12'h008;
    axi_bready <= 1'b1;
    axi_rready <= 1'b1;
    @(posedge cfg_clk);
    @(negedge cfg_clk);
    axi_awvalid <= 1'b0;
    axi_wvalid <= 1'b0;
    axi_arvalid <= 1'b0;
    begin
      automatic int b_time = -1;
      automatic int r_time = -1;
      for (int t = 0; t < 10; t++) begin
        @(posedge cfg_clk);
        if (axi_bvalid && b_time < 0) b_time = t;
        if (axi_rvalid && r_time < 0) begin
          r_time = t;
          if (axi_rdata != 32'd999) begin
            $display("ERROR: read beside a write returned %0d", axi_rdata);
            errors++;
          end
        end
      end
      if (b_time < 0 || r_time <= b_time) begin
        $display("ERROR: write response at %0d, read data at %0d", b_time, r_time);
        errors++;
      end
    end
    @(negedge cfg_clk);
    axi_bready <= 1'b0;
    axi_rready <= 1'b0;

    // Configuration reset alone keeps core status
    pulse_event(0);
    @(negedge cfg_clk);
    cfg_reset_n = 1'b0;
    repeat (3) @(negedge cfg_clk);
    if (axi_awready || axi_arready || cfg_enable || cfg_width != 12'd2048) begin
      $display("ERROR: configuration reset values");
      errors++;
    end
    cfg_reset_n = 1'b1;
    read(12'h020, 32'h09, 2'b00);
    read(12'h004, 32'h0, 2'b00);

    // Core reset alone: status reads give reset values, writes complete
    @(negedge clk);
    core_reset_n = 1'b0;
    repeat (4) @(negedge clk);
    read(12'h020, 32'h0, 2'b00);
    write(12'h004, 32'h1, 4'h1, 2'b00);
    read(12'h004, 32'h1, 2'b00);
    core_reset_n = 1'b1;

    if (errors != 0) begin
      $fatal(1, "FAIL csr: %0d errors", errors);
    end
    $display("PASS csr: 0 errors");
    $finish;
  end

  // Cycle limit
  initial begin
    repeat (LIMIT_CYCLES) @(posedge clk);
    $fatal(1, "FAIL csr: no verdict after %0d clk cycles, %0d errors so far", LIMIT_CYCLES, errors);
  end

endmodule
