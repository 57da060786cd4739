// Context store unit bench: bins that break the patch end rule before the first reset, and after it with +bad

module ctx_store_reset_tb;

  localparam logic [1:0] KIND_REGULAR = 2'd0;
  localparam logic [1:0] KIND_TERMINATE = 2'd2;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        bin_valid = 1'b0;
  logic        bin_value = 1'b0;
  logic [1:0]  bin_kind = KIND_REGULAR;
  logic [7:0]  bin_ctx = 8'd28;
  logic        bin_patch_start = 1'b0;
  logic        bin_patch_end = 1'b0;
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

  always #5 clk = ~clk;

  aec_ctx_store dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .bin_valid       (bin_valid),
    .bin_value       (bin_value),
    .bin_kind        (bin_kind),
    .bin_ctx         (bin_ctx),
    .bin_nbr         (2'd0),
    .bin_elem_first  (1'b1),
    .bin_patch_start (bin_patch_start),
    .bin_patch_end   (bin_patch_end),
    .bin_tag         (8'h21),
    .bin_pnum        (2'd1),
    .bin_measure     (1'b0),
    .bin_stamp       (8'd0),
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
    .s6_write        (1'b0),
    .s6_address      (7'd0),
    .s6_pnum         (2'd0),
    .s6_word         ('0)
  );

  task automatic send(logic [1:0] kind, logic value, logic start, logic patch_end);
    bin_valid = 1'b1;
    bin_kind = kind;
    bin_value = value;
    bin_patch_start = start;
    bin_patch_end = patch_end;
    @(negedge clk);
    bin_valid = 1'b0;
    bin_patch_start = 1'b0;
    bin_patch_end = 1'b0;
  endtask

  initial begin
    bit bad;
    bad = $test$plusargs("bad");

    // Before the first reset, as a synchronizer that starts at 1 gives it
    repeat (3) send(KIND_REGULAR, 1'b1, 1'b0, 1'b1);

    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // one patch of two regular bins and its closing terminate bin
    send(KIND_REGULAR, 1'b1, 1'b1, 1'b0);
    send(KIND_REGULAR, 1'b0, 1'b0, bad);
    send(KIND_TERMINATE, 1'b1, 1'b0, 1'b1);
    repeat (4) @(negedge clk);
    $display("PASS");
    $finish;
  end

endmodule
