// Simulation model of the 256x32 single-port macro, from its LEF pins
//
// Enable and write enable are active high. A read gives the word after the
// next rising edge and the output holds while the macro is not enabled. The
// Liberty view defines no read data for a write cycle, so the output is
// unknown after a write: a design that used it would show the fault.
module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  logic [31:0] memory [256];

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        rd_out <= 'x;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
