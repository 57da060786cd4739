// Enable of every clock gate, checked at each rising edge of the gate's own clock

module aec_gate_xcheck (
  input logic clk,
  input logic enable
);

  initial
    aec_xcheck_tb.gates++;

  always @(posedge clk) begin
    if (aec_xcheck_tb.gates_checking && $isunknown(enable)) begin
      aec_xcheck_tb.gate_errors++;
      if (aec_xcheck_tb.gate_errors <= 20)
        $display("cycle %0d: enable %b at %m", aec_xcheck_tb.cycle, enable);
    end
  end

endmodule

bind aec_clock_gate aec_gate_xcheck u_enable_check (
  .clk(clk),
  .enable(enable)
);
