// Reset timing at the top level: handshakes off from the warning, on again after release

module reset_tb;

  localparam int LIMIT_CYCLES = 10000;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic syn_valid = 1'b0;
  logic syn_ready;
  logic [3:0] syn_room;
  logic [1:0] syn_next;
  logic bs_valid;
  logic [127:0] bs_data;
  logic [7:0] bs_patch;
  logic bs_last;
  logic [4:0] bs_bytes;
  logic axi_awready;
  logic axi_wready;
  logic axi_bvalid;
  logic [1:0] axi_bresp;
  logic axi_arready;
  logic axi_rvalid;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic [15:0] scan_out;

  aec dut (
    .clk(clk), .cfg_clk(cfg_clk), .rst_n(rst_n), .cfg_rst_n(cfg_rst_n),
    .syn_valid(syn_valid), .syn_ready(syn_ready), .syn_data('0), .syn_patch(8'd5),
    .syn_first(1'b1), .syn_last(1'b1), .syn_room(syn_room), .syn_next(syn_next),
    .bs_valid(bs_valid), .bs_ready(1'b1), .bs_data(bs_data), .bs_patch(bs_patch),
    .bs_last(bs_last), .bs_bytes(bs_bytes),
    .axi_awvalid(1'b0), .axi_awready(axi_awready), .axi_awaddr('0), .axi_wvalid(1'b0),
    .axi_wready(axi_wready), .axi_wdata('0), .axi_wstrb('0), .axi_bvalid(axi_bvalid),
    .axi_bready(1'b1), .axi_bresp(axi_bresp), .axi_arvalid(1'b0), .axi_arready(axi_arready),
    .axi_araddr('0), .axi_rvalid(axi_rvalid), .axi_rready(1'b1), .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp), .scan_en(1'b0), .test_mode(1'b0), .scan_in('0), .scan_out(scan_out)
  );

  always begin
    #5;
    clk = 1'b1;
    cfg_clk = ~cfg_clk;
    #5;
    clk = 1'b0;
  end

  int errors = 0;

  task automatic expect_core(input logic open, input string where);
    if (syn_ready !== open || syn_room !== {4{open}}) begin
      $display("ERROR %s: syn_ready %b syn_room %b", where, syn_ready, syn_room);
      errors++;
    end
  endtask

  task automatic expect_cfg(input logic open, input string where);
    if (axi_awready !== open || axi_wready !== open || axi_arready !== open) begin
      $display("ERROR %s: AXI readies %b%b%b", where, axi_awready, axi_wready, axi_arready);
      errors++;
    end
  endtask

  initial begin
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (10) @(negedge clk);
    expect_core(1'b1, "running");
    expect_cfg(1'b1, "running");

    // Core: port first sampled low at edge k
    rst_n = 1'b0;
    @(negedge clk);
    expect_core(1'b1, "after k");
    @(negedge clk);
    expect_core(1'b0, "after k+1");
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    expect_core(1'b0, "after j");
    @(negedge clk);
    expect_core(1'b0, "after j+1");
    @(negedge clk);
    expect_core(1'b1, "after j+2");
    syn_valid = 1'b1;
    @(posedge clk);
    if (!syn_ready) begin
      $display("ERROR: beat offered after j+2 not taken at j+3");
      errors++;
    end
    @(negedge clk);
    syn_valid = 1'b0;

    // Configuration: the same in cfg_clk cycles
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    @(negedge cfg_clk);
    expect_cfg(1'b1, "cfg after k");
    @(negedge cfg_clk);
    expect_cfg(1'b0, "cfg after k+1");
    repeat (4) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(negedge cfg_clk);
    expect_cfg(1'b0, "cfg after j");
    @(negedge cfg_clk);
    expect_cfg(1'b0, "cfg after j+1");
    @(negedge cfg_clk);
    expect_cfg(1'b1, "cfg after j+2");
    expect_core(1'b1, "core during cfg reset");

    if (errors != 0) begin
      $fatal(1, "FAIL reset: %0d errors", errors);
    end
    $display("PASS reset: 0 errors");
    $finish;
  end

  // Cycle limit
  initial begin
    repeat (LIMIT_CYCLES) @(posedge clk);
    $fatal(1, "FAIL reset: no verdict after %0d cycles, %0d errors so far", LIMIT_CYCLES, errors);
  end

endmodule
