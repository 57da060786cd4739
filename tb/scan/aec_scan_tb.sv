// Scan shift test of the final netlist: every chain is measured and a random pattern is shifted through it

`timescale 1ns/1ps

module aec_scan_tb;

  localparam int CHAINS = 16;
  localparam int LONGEST = 2000;
  localparam int PATTERN = 1500;
  localparam realtime PERIOD = 10.0;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Functional inputs float: in shift every flop takes SI and every clock gate is open.
  aec dut (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // One time base for both clocks, edges aligned
  always begin
    #(PERIOD / 2);
    clk = ~clk;
    cfg_clk = ~cfg_clk;
  end

  int length [CHAINS];
  int flops;
  int balance;
  int errors = 0;

  // Inputs change and outputs are sampled at the falling edge, half a period from the shifting edge.
  task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] seen);
    @(negedge clk);
    seen = scan_out;
    scan_in = bits;
  endtask

  initial begin
    logic [CHAINS-1:0] seen;
    logic [CHAINS-1:0] last;
    logic [CHAINS-1:0] sent [$];
    int total;
    int shortest;
    int longest;

    if (!$value$plusargs("flops=%d", flops)) begin
      $fatal(1, "scan: +flops=N (scan flops in the netlist) is required");
    end
    if (!$value$plusargs("balance=%d", balance)) begin
      balance = 4;
    end

    // Flush with zeros
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      shift('0, seen);
    end

    // Lengths: a step from 0 to 1 reaches each output after as many edges as the chain has flops
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
    end
    shift('1, last);
    for (int cycle = 1; cycle <= LONGEST; cycle++) begin
      shift('1, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] < 0 && seen[chain] !== last[chain]) begin
          length[chain] = cycle;
        end
      end
      last = seen;
    end

    // Random pattern, compared at each output after its chain's length, inverted for an odd length
    for (int cycle = 0; cycle < PATTERN + LONGEST; cycle++) begin
      logic [CHAINS-1:0] bits;
      bits = $urandom;
      sent.push_back(bits);
      shift(bits, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] > 0 && cycle >= length[chain]) begin
          if (seen[chain] !== (sent[cycle - length[chain]][chain] ^ length[chain][0])) begin
            if (errors < 20) begin
              $error("scan: chain %0d cycle %0d out %b, expected %b", chain, cycle, seen[chain],
                     sent[cycle - length[chain]][chain] ^ length[chain][0]);
            end
            errors++;
          end
        end
      end
    end

    // Lengths against the netlist's flops and each other
    total = 0;
    shortest = LONGEST;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d length %0d", chain, length[chain]);
      if (length[chain] < 0) begin
        $error("scan: chain %0d passes no step from scan_in to scan_out", chain);
        errors++;
      end
      total += length[chain];
      if (chain < CHAINS - 1) begin
        shortest = length[chain] < shortest ? length[chain] : shortest;
        longest = length[chain] > longest ? length[chain] : longest;
      end
    end
    if (total != flops) begin
      $error("scan: the chains hold %0d flops, the netlist %0d", total, flops);
      errors++;
    end
    if (longest - shortest > balance) begin
      $error("scan: clk chains from %0d to %0d flops, more than %0d apart", shortest, longest, balance);
      errors++;
    end

    if (errors == 0) begin
      $display("scan: PASS, %0d flops in %0d chains", total, CHAINS);
    end else begin
      $display("scan: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
