// Port runs that the top-level testbench does not make, one per +test=NAME

`timescale 1ns/1ps

module aec_ports_tb;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic syn_valid = 1'b0;
  wire syn_ready;
  logic [255:0] syn_data = '0;
  logic [7:0] syn_patch = '0;
  logic syn_first = 1'b0;
  logic syn_last = 1'b0;
  wire [3:0] syn_room;
  wire [1:0] syn_next;

  wire bs_valid;
  logic bs_ready = 1'b1;
  wire [127:0] bs_data;
  wire [7:0] bs_patch;
  wire bs_last;
  wire [4:0] bs_bytes;

  logic axi_awvalid = 1'b0;
  wire axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  wire axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  wire axi_bvalid;
  logic axi_bready = 1'b0;
  wire [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  wire axi_arready;
  logic [11:0] axi_araddr = '0;
  wire axi_rvalid;
  logic axi_rready = 1'b0;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  aec dut (.*);

  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] HEIGHT = 12'h00C;
  localparam logic [11:0] COMMIT = 12'h014;
  localparam logic [11:0] ERROR = 12'h020;
  localparam logic [11:0] DROPPED = 12'h024;
  localparam int OUTSIDE = 2;
  localparam int TAG_REUSE = 3;

  int errors = 0;
  string test_name = "";

  // clk at 800 MHz, cfg_clk at half of it with coinciding rising edges
  initial begin
    forever begin
      #0.625;
      clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #0.625;
      clk = 1'b0;
    end
  end

  // Bitstream bytes and finished patches by tag
  byte unsigned stream [256][$];
  int patches_done [256];
  bit recording = 1'b0;

  initial begin
    for (int t = 0; t < 256; t++)
      patches_done[t] = 0;
  end

  // A word offered at a falling edge is taken at the next rising edge. Words
  // before the first reset has acted are not judged.
  always @(negedge clk) begin
    if (recording && bs_valid && bs_ready) begin
      int count;
      count = bs_last ? int'(bs_bytes) : 16;
      for (int i = 0; i < count; i++)
        stream[bs_patch].push_back(bs_data[8*i +: 8]);
      if (bs_last)
        patches_done[bs_patch]++;
    end
  end

  function automatic void fail(string message);
    errors++;
    $display("FAIL %s: %s", test_name, message);
  endfunction

  // AXI4-Lite accesses, driven and sampled at falling edges of cfg_clk
  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    bit address_done;
    bit data_done;
    @(negedge cfg_clk);
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    address_done = 1'b0;
    data_done = 1'b0;
    while (!(address_done && data_done)) begin
      bit address_fire;
      bit data_fire;
      address_fire = axi_awvalid && axi_awready;
      data_fire = axi_wvalid && axi_wready;
      @(negedge cfg_clk);
      if (address_fire) begin
        axi_awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (data_fire) begin
        axi_wvalid = 1'b0;
        data_done = 1'b1;
      end
    end
    axi_bready = 1'b1;
    while (!axi_bvalid)
      @(negedge cfg_clk);
    if (axi_bresp != 2'b00)
      fail($sformatf("write of 0x%03x answered %b", address, axi_bresp));
    @(negedge cfg_clk);
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    @(negedge cfg_clk);
    axi_arvalid = 1'b1;
    axi_araddr = address;
    while (!axi_arready)
      @(negedge cfg_clk);
    @(negedge cfg_clk);
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    while (!axi_rvalid)
      @(negedge cfg_clk);
    data = axi_rdata;
    if (axi_rresp != 2'b00)
      fail($sformatf("read of 0x%03x answered %b", address, axi_rresp));
    @(negedge cfg_clk);
    axi_rready = 1'b0;
  endtask

  // A beat offered at a falling edge of clk is taken at the next rising edge
  // when syn_ready is 1. The task returns at the falling edge after that, with
  // syn_valid still 1, so that beats can follow back to back.
  task automatic offer_beat(logic [7:0] tag, logic first, logic last, logic [255:0] data);
    syn_valid = 1'b1;
    syn_patch = tag;
    syn_first = first;
    syn_last = last;
    syn_data = data;
    while (!syn_ready)
      @(negedge clk);
    @(negedge clk);
  endtask

  task automatic send_beat(logic [7:0] tag, logic first, logic last, logic [255:0] data);
    @(negedge clk);
    offer_beat(tag, first, last, data);
    syn_valid = 1'b0;
  endtask

  task automatic wait_done(logic [7:0] tag, int count);
    int cycles;
    cycles = 0;
    while (patches_done[tag] < count && cycles < 20000) begin
      @(negedge clk);
      cycles++;
    end
    if (patches_done[tag] < count)
      fail($sformatf("patch %0d has no last word", tag));
  endtask

  task automatic start(bit enable);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (12) @(negedge clk);
    recording = 1'b1;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (8) @(negedge clk);
    if (enable)
      axi_write(CTRL, 32'd1);
  endtask

  // Element slots
  function automatic logic [31:0] cu_slot(int x, int y);
    return {4'd2, 3'd0, 11'(x), 10'(y), 3'd0, 1'b0};
  endfunction

  function automatic logic [31:0] coef_slot(int class_index, int level);
    return {4'd6, 7'd0, 5'(class_index), 16'(level)};
  endfunction

  function automatic logic [31:0] split_slot(int size, int value);
    return {4'd1, 3'd0, 11'd0, 10'd0, 3'(size), 1'(value)};
  endfunction

  // Geometry: for each engine in turn, a single CU at row y of a patch of the
  // given height sets OUTSIDE exactly when y >= height. The heights reach
  // every bit of the height field with a CU on each side of the limit.
  task automatic run_outside();
    int heights [$];
    int rows [$];
    logic [31:0] value;
    int tag;

    heights = '{1, 2};
    rows = '{1, 2};
    for (int b = 0; b <= 10; b++) begin
      heights.push_back(1 << b);
      rows.push_back((1 << b) - 1);
    end

    start(1'b1);
    tag = 1;
    for (int i = 0; i < heights.size(); i++) begin
      axi_write(HEIGHT, 32'(heights[i]));
      axi_write(COMMIT, 32'd1);
      for (int e = 0; e < 4; e++) begin
        bit expected;
        expected = rows[i] >= heights[i];
        @(negedge clk);
        if (syn_next != 2'(e))
          fail($sformatf("next engine %0d, expected %0d", syn_next, e));
        offer_beat(8'(tag), 1'b1, 1'b1, {224'd0, cu_slot(0, rows[i])});
        syn_valid = 1'b0;
        wait_done(8'(tag), 1);
        axi_read(ERROR, value);
        if (value[OUTSIDE] != expected)
          fail($sformatf("engine %0d, height %0d, row %0d: OUTSIDE %0d, expected %0d", e, heights[i], rows[i],
                         value[OUTSIDE], expected));
        axi_write(ERROR, 32'h1F);
        tag++;
      end
    end
  endtask

  // Latency from an all-ones start: each engine's first patch has two beats
  // sent back to back, so the second waits in the queue. Only the first beat
  // is measured, which gives 7 cycles, within the bound of 10.
  task automatic run_queued_measure();
    logic [255:0] long_beat;
    logic [31:0] value;

    for (int i = 0; i < 8; i++)
      long_beat[32*i +: 32] = {4'd3, 25'd0, 3'd7};

    start(1'b1);
    for (int e = 0; e < 4; e++) begin
      @(negedge clk);
      offer_beat(8'(20 + e), 1'b1, 1'b0, long_beat);
      offer_beat(8'(20 + e), 1'b0, 1'b1, long_beat);
      syn_valid = 1'b0;
    end
    for (int e = 0; e < 4; e++)
      wait_done(8'(20 + e), 1);
    for (int e = 0; e < 4; e++) begin
      axi_read(12'h108 + 12'(16 * e), value);
      if (value[7:0] > 8'd10 || value[15:8] > 8'd10)
        fail($sformatf("engine %0d: LATENCY last %0d, max %0d, bound 10", e, value[7:0], value[15:8]));
    end
  endtask

  // Busy tags: for every tag, a first beat while the tag is open is dropped
  // as TAG_REUSE even when another patch binds in between, and once the
  // tag's last word has left it can open a patch again.
  task automatic run_tag_reuse();
    logic [31:0] value;
    logic [31:0] dropped;
    logic [255:0] beat;

    beat = {224'd0, cu_slot(0, 0)};
    start(1'b1);
    dropped = 0;
    for (int t = 0; t < 256; t++) begin
      logic [7:0] tag;
      logic [7:0] other;
      tag = 8'(t);
      other = tag ^ 8'h80;
      send_beat(tag, 1'b1, 1'b0, beat);
      send_beat(other, 1'b1, 1'b0, beat);
      send_beat(tag, 1'b1, 1'b1, beat);
      dropped++;
      send_beat(tag, 1'b0, 1'b1, beat);
      send_beat(other, 1'b0, 1'b1, beat);
      wait_done(tag, patches_done[tag] + 1);
      wait_done(other, patches_done[other] + 1);
      axi_read(DROPPED, value);
      if (value != dropped)
        fail($sformatf("tag %0d: DROPPED %0d, expected %0d", t, value, dropped));
      send_beat(tag, 1'b1, 1'b1, beat);
      wait_done(tag, patches_done[tag] + 1);
      axi_read(DROPPED, value);
      if (value != dropped)
        fail($sformatf("tag %0d: reuse after its last word was dropped", t));
    end
    axi_read(ERROR, value);
    if (value[4:0] != 5'(1 << TAG_REUSE))
      fail($sformatf("ERROR 0x%02x, expected TAG_REUSE alone", value[4:0]));
    for (int t = 0; t < 256; t++) begin
      if (patches_done[t] != 3)
        fail($sformatf("tag %0d: %0d patches out, expected 3", t, patches_done[t]));
    end
  endtask

  // Context words: one patch, sent to every engine, codes the contexts of
  // SPLIT without neighbors, PRED, MVD, CBF and every COEF class in one pass
  // and again in a second pass, long after they have left the recent words,
  // so the second pass reads the macro. Every engine must give the same bytes.
  task automatic run_context_reuse();
    logic [31:0] slots [$];
    logic [255:0] beats [$];

    for (int pass = 0; pass < 2; pass++) begin
      for (int s = 0; s <= 4; s++)
        slots.push_back(split_slot(s, 1));
      slots.push_back({4'd3, 25'd0, 3'd7});
      for (int comp = 0; comp < 2; comp++)
        slots.push_back({4'd4, 14'd0, 1'(comp), 13'd5});
      for (int comp = 0; comp < 3; comp++)
        slots.push_back({4'd5, 24'd0, 2'(comp), 1'd0, 1'b1});
      for (int c = 0; c < 32; c++)
        slots.push_back(coef_slot(c, (c % 2) ? 20 : -20));
    end
    while (slots.size() % 8 != 0)
      slots.push_back('0);
    for (int b = 0; b < slots.size() / 8; b++) begin
      logic [255:0] beat;
      for (int i = 0; i < 8; i++)
        beat[32*i +: 32] = slots[8*b + i];
      beats.push_back(beat);
    end

    start(1'b1);
    for (int e = 0; e < 4; e++) begin
      for (int b = 0; b < beats.size(); b++)
        send_beat(8'(40 + e), b == 0, b == beats.size() - 1, beats[b]);
    end
    for (int e = 0; e < 4; e++)
      wait_done(8'(40 + e), 1);
    if (stream[40].size() < 64)
      fail($sformatf("engine 0 gave only %0d bytes", stream[40].size()));
    for (int e = 1; e < 4; e++) begin
      if (stream[40 + e] != stream[40])
        fail($sformatf("engine %0d gave %0d bytes unlike engine 0's %0d", e, stream[40 + e].size(),
                       stream[40].size()));
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "outside";
    case (test_name)
      "outside": run_outside();
      "queued_measure": run_queued_measure();
      "tag_reuse": run_tag_reuse();
      "context_reuse": run_context_reuse();
      default: fail("unknown test");
    endcase
    if (errors == 0)
      $display("PASS %s", test_name);
    $finish;
  end

  initial begin
    #2000000;
    fail("watchdog");
    $finish;
  end

endmodule
