// Reset synchronizer with a warning one cycle ahead of the internal reset

module aec_reset_sync (
  input  logic clk,
  input  logic port_reset_n,
  input  logic test_mode,
  output logic reset_n,
  output logic warning_n
);

  logic [2:0] stage;

  always_ff @(posedge clk) begin
    stage[0] <= port_reset_n;
    stage[1] <= stage[0];
    stage[2] <= stage[1];
  end

  // Scan drives both outputs straight from the port
  assign warning_n = test_mode ? port_reset_n : stage[1];
  assign reset_n = test_mode ? port_reset_n : stage[2];

endmodule
