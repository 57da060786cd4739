// Bitstream merge. The engines' output FIFO heads are granted in round-robin
// order, one word a cycle, into the output register that drives the bs_ link.
// The grant is a flop, so a granted word may arrive while the output register
// is stalled by bs_ready; it then waits in a skid register, and no grant is
// given while the skid register is full.

module aec_merge #(
  parameter int NUM_ENGINES = 4
) (
  input  logic clk,
  input  logic reset_n,
  input  logic handshake_enable,
  input  logic scan_en,

  input  logic [NUM_ENGINES-1:0] out_valid,
  output logic [NUM_ENGINES-1:0] out_ready,
  input  logic [NUM_ENGINES-1:0][127:0] out_data,
  input  logic [NUM_ENGINES-1:0][4:0] out_bytes,
  input  logic [NUM_ENGINES-1:0] out_last,
  input  logic [NUM_ENGINES-1:0][7:0] out_tag,

  output logic bs_valid,
  input  logic bs_ready,
  output logic [127:0] bs_data,
  output logic [7:0] bs_patch,
  output logic bs_last,
  output logic [4:0] bs_bytes,

  output logic tag_done_valid,
  output logic [7:0] tag_done_tag
);

  localparam logic [1:0] LAST_ENGINE = 2'(NUM_ENGINES - 1);

  logic [NUM_ENGINES-1:0] grant_q;
  logic [1:0] pointer_q;

  // Granted word
  logic take;
  logic [127:0] take_data;
  logic [4:0] take_bytes;
  logic take_last;
  logic [7:0] take_tag;

  always_comb begin
    take = 1'b0;
    take_data = '0;
    take_bytes = '0;
    take_last = 1'b0;
    take_tag = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (grant_q[e] && out_valid[e]) begin
        take = 1'b1;
        take_data = take_data | out_data[e];
        take_bytes = take_bytes | out_bytes[e];
        take_last = take_last | out_last[e];
        take_tag = take_tag | out_tag[e];
      end
    end
  end

  // Output and skid registers
  logic output_valid;
  logic [127:0] output_data;
  logic [7:0] output_tag;
  logic output_last;
  logic [4:0] output_bytes;

  logic skid_valid;
  logic [127:0] skid_data;
  logic [7:0] skid_tag;
  logic skid_last;
  logic [4:0] skid_bytes;

  logic transfer;
  logic output_free;
  logic skid_valid_d;

  assign transfer = output_valid & bs_ready & handshake_enable;
  assign output_free = ~output_valid | transfer;
  assign skid_valid_d = (skid_valid & ~output_free) | (take & ~output_free);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      output_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      output_valid <= skid_valid | take | ~output_free;
      skid_valid <= skid_valid_d;
    end
  end

  logic output_clk;
  logic skid_clk;

  aec_clock_gate output_gate (
    .clk(clk),
    .enable(output_free & (skid_valid | take)),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (skid_valid) begin
      output_data <= skid_data;
      output_tag <= skid_tag;
      output_last <= skid_last;
      output_bytes <= skid_bytes;
    end else begin
      output_data <= take_data;
      output_tag <= take_tag;
      output_last <= take_last;
      output_bytes <= take_bytes;
    end
  end

  aec_clock_gate skid_gate (
    .clk(clk),
    .enable(~output_free & take),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= take_data;
    skid_tag <= take_tag;
    skid_last <= take_last;
    skid_bytes <= take_bytes;
  end

  // Round robin after the engine granted last
  logic found;
  logic [1:0] pick;
  logic [1:0] index;

  always_comb begin
    found = 1'b0;
    pick = pointer_q;
    index = pointer_q;
    for (int step = 0; step < NUM_ENGINES; step++) begin
      index = (index == LAST_ENGINE) ? 2'd0 : index + 2'd1;
      if (!found && out_valid[index]) begin
        found = 1'b1;
        pick = index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant_q <= '0;
      pointer_q <= LAST_ENGINE;
    end else begin
      grant_q <= '0;
      if (found && !skid_valid_d) begin
        grant_q[pick] <= 1'b1;
        pointer_q <= pick;
      end
    end
  end

  // Tag release for the intake's busy vector
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tag_done_valid <= 1'b0;
    end else begin
      tag_done_valid <= transfer & output_last;
    end
  end

  always_ff @(posedge clk) begin
    tag_done_tag <= output_tag;
  end

  assign out_ready = grant_q;
  assign bs_valid = output_valid & handshake_enable;
  assign bs_data = output_data;
  assign bs_patch = output_tag;
  assign bs_last = output_last;
  assign bs_bytes = output_bytes;

endmodule
