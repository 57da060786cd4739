// Four-state check: no control output of aec is unknown once both resets have acted, and no clock
// gate's enable once they have ended (aec_gate_xcheck, bound into every aec_clock_gate)
`timescale 1ns/1ps

module aec_xcheck_tb;

  logic clk;
  logic cfg_clk;
  logic rst_n;
  logic cfg_rst_n;

  logic syn_valid;
  wire syn_ready;
  logic [255:0] syn_data;
  logic [7:0] syn_patch;
  logic syn_first;
  logic syn_last;
  wire [3:0] syn_room;
  wire [1:0] syn_next;

  wire bs_valid;
  logic bs_ready;
  wire [127:0] bs_data;
  wire [7:0] bs_patch;
  wire bs_last;
  wire [4:0] bs_bytes;

  logic axi_awvalid;
  wire axi_awready;
  logic [11:0] axi_awaddr;
  logic axi_wvalid;
  wire axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  wire axi_bvalid;
  logic axi_bready;
  wire [1:0] axi_bresp;
  logic axi_arvalid;
  wire axi_arready;
  logic [11:0] axi_araddr;
  wire axi_rvalid;
  logic axi_rready;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;

  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  aec dut (.*);

  int errors;
  int words;
  int beats;
  bit checking;
  longint cycle;

  // Clock gates found by the bound checker, and its unknown enables
  int gates = 0;
  int gate_errors = 0;
  bit gates_checking = 1'b0;

  // Clocks from one time base
  initial begin
    clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #0.625;
      clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #0.625;
      clk = 1'b0;
    end
  end

  // Control outputs, every clk edge
  always @(posedge clk) begin
    cycle++;
    if (checking) begin
      if ($isunknown({syn_ready, syn_room, syn_next, bs_valid, scan_out})) begin
        errors++;
        $display("cycle %0d: syn_ready %b syn_room %b syn_next %b bs_valid %b scan_out %b", cycle, syn_ready, syn_room, syn_next, bs_valid, scan_out);
      end
      if (bs_valid === 1'b1 && $isunknown({bs_last, bs_bytes, bs_patch})) begin
        errors++;
        $display("cycle %0d: bs_last %b bs_bytes %b bs_patch %b", cycle, bs_last, bs_bytes, bs_patch);
      end
      if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid})) begin
        errors++;
        $display("cycle %0d: awready %b wready %b arready %b bvalid %b rvalid %b", cycle, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid);
      end
      if ((axi_bvalid === 1'b1 && $isunknown(axi_bresp)) || (axi_rvalid === 1'b1 && $isunknown(axi_rresp))) begin
        errors++;
        $display("cycle %0d: bresp %b rresp %b", cycle, axi_bresp, axi_rresp);
      end
    end
    if (bs_valid === 1'b1 && bs_ready === 1'b1)
      words++;
    if (syn_valid === 1'b1 && syn_ready === 1'b1)
      beats++;
  end

  // Bitstream ready toggles, so words also wait
  always @(negedge clk)
    bs_ready = ($urandom % 4) != 0;

  // Data inputs carry X whenever their valid is low
  task automatic axi_write(logic [11:0] addr, logic [31:0] data);
    @(posedge cfg_clk);
    axi_awvalid <= 1'b1;
    axi_awaddr <= addr;
    axi_wvalid <= 1'b1;
    axi_wdata <= data;
    axi_wstrb <= 4'hF;
    fork
      begin
        do @(posedge cfg_clk); while (axi_awready !== 1'b1);
        axi_awvalid <= 1'b0;
        axi_awaddr <= 'x;
      end
      begin
        do @(posedge cfg_clk); while (axi_wready !== 1'b1);
        axi_wvalid <= 1'b0;
        axi_wdata <= 'x;
        axi_wstrb <= 'x;
      end
    join
    do @(posedge cfg_clk); while (axi_bvalid !== 1'b1);
  endtask

  task automatic axi_read(logic [11:0] addr);
    @(posedge cfg_clk);
    axi_arvalid <= 1'b1;
    axi_araddr <= addr;
    do @(posedge cfg_clk); while (axi_arready !== 1'b1);
    axi_arvalid <= 1'b0;
    axi_araddr <= 'x;
    do @(posedge cfg_clk); while (axi_rvalid !== 1'b1);
  endtask

  task automatic send_beat(logic [7:0] tag, logic first, logic last, logic [255:0] data);
    @(negedge clk);
    syn_valid = 1'b1;
    syn_patch = tag;
    syn_first = first;
    syn_last = last;
    syn_data = data;
    do @(posedge clk); while (syn_ready !== 1'b1);
    @(negedge clk);
    syn_valid = 1'b0;
    syn_patch = 'x;
    syn_first = 1'bx;
    syn_last = 1'bx;
    syn_data = 'x;
  endtask

  // Elements: PRED 3, CU at (0,0), CBF, COEF level 5, RAW of 4 bits, MVD -3, SPLIT at (2,1), TERM
  localparam logic [255:0] BEAT_MIXED = {
    32'h8000_0000,
    32'h1000_8013,
    32'h4000_1FFD,
    32'h7003_000A,
    32'h6003_0005,
    32'h5000_0005,
    32'h2000_0002,
    32'h3000_0003
  };
  localparam logic [255:0] BEAT_SHORT = {224'h0, 32'h3000_0002};

  initial begin
    errors = 0;
    words = 0;
    beats = 0;
    checking = 1'b0;
    cycle = 0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    syn_valid = 1'b0;
    syn_patch = 'x;
    syn_first = 1'bx;
    syn_last = 1'bx;
    syn_data = 'x;
    bs_ready = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr = 'x;
    axi_wvalid = 1'b0;
    axi_wdata = 'x;
    axi_wstrb = 'x;
    axi_bready = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr = 'x;
    axi_rready = 1'b1;

    // Both synchronizers have acted after three edges of their own clock
    repeat (8) @(negedge clk);
    checking = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    // Both internal resets end at the third rising edge of cfg_clk after the ports rise
    repeat (6) @(negedge clk);
    gates_checking = 1'b1;
    repeat (2) @(negedge clk);

    axi_write(12'h008, 32'd64);
    axi_write(12'h00C, 32'd32);
    axi_write(12'h010, 32'd0);
    axi_write(12'h014, 32'd1);
    axi_write(12'h004, 32'd1);
    axi_read(12'h000);

    // Traffic: single-beat and multi-beat patches, an unbound beat, a bad address
    for (int i = 0; i < 6; i++)
      send_beat(8'(10 + i), 1'b1, 1'b1, i % 2 ? BEAT_MIXED : BEAT_SHORT);
    send_beat(8'd30, 1'b1, 1'b0, BEAT_MIXED);
    send_beat(8'd31, 1'b1, 1'b0, BEAT_SHORT);
    send_beat(8'd30, 1'b0, 1'b0, BEAT_MIXED);
    send_beat(8'd31, 1'b0, 1'b1, BEAT_MIXED);
    send_beat(8'd30, 1'b0, 1'b1, BEAT_SHORT);
    send_beat(8'd99, 1'b0, 1'b1, BEAT_SHORT);
    axi_read(12'h01C);
    axi_read(12'h020);
    axi_read(12'h100);
    repeat (600) @(negedge clk);

    if (words == 0)
      errors++;
    $display("aec_xcheck_tb: %0d beats in, %0d words out, %0d cycles with an unknown control output", beats, words, errors);
    $display("aec_xcheck_tb: %0d clock gates, %0d gate cycles with an unknown enable", gates, gate_errors);
    if (errors == 0 && gates > 0 && gate_errors == 0) begin
      $display("PASS");
    end else if (errors != 0) begin
      $display("FAIL");
      $fatal(1, "unknown control output");
    end else begin
      $display("FAIL");
      $fatal(1, "unknown clock gate enable");
    end
    $finish;
  end

  initial begin
    #20000;
    $display("FAIL");
    $fatal(1, "aec_xcheck_tb did not finish");
  end

endmodule
