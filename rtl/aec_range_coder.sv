// Range coder of one engine, stage S7.
// The range R is updated for one bin a cycle, with every renormalization step
// of the bin done at once. The bin's addition to the low L and its step count
// are registered and applied to L in the next cycle, so the low loop is apart
// from the range loop. Bits that leave the top of L go to the packer,
// left-aligned, with the carry out of L, which the packer adds to the bits
// already sent. The closing terminate bin sends all of L and starts the next
// patch from R = 510 and L = 0.
module aec_range_coder (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        s6_valid,
  input  logic        s6_value,
  input  logic [1:0]  s6_kind,
  input  logic        s6_lps,
  input  logic [10:0] s6_offset,
  input  logic        s6_elem_first,
  input  logic [7:0]  s6_tag,
  input  logic        s6_measure,
  input  logic [7:0]  s6_stamp,

  output logic        s7_valid,
  output logic        s7_patch_end,
  output logic        s7_elem_first,
  output logic        s7_measure,
  output logic [7:0]  s7_stamp,

  output logic        low_pending,
  output logic        emit_valid,
  output logic [9:0]  emit_bits,
  output logic [3:0]  emit_count,
  output logic        emit_carry,
  output logic        emit_end,
  output logic [7:0]  emit_tag
);

  localparam logic [1:0] KIND_TERMINATE = 2'd2;
  localparam logic [8:0] RANGE_START = 9'd510;

  // S6 to S7
  logic        value;
  logic        terminate;
  logic        lps;
  logic [10:0] offset;
  logic [7:0]  tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s7_valid <= 1'b0;
    end else begin
      s7_valid <= s6_valid;
    end
  end

  always_ff @(posedge clk) begin
    value <= s6_value;
    terminate <= s6_kind == KIND_TERMINATE;
    lps <= s6_lps;
    offset <= s6_offset;
    tag <= s6_tag;
    s7_elem_first <= s6_elem_first;
    s7_measure <= s6_measure;
    s7_stamp <= s6_stamp;
  end

  // LPS range: t = 2048 + (R - 256) - lp, R_lps = (256 + g) >> (8 - e)
  logic [8:0]  range_q;
  logic [10:0] log_lps;
  logic [2:0]  exponent;
  logic [3:0]  lps_shift;
  logic [8:0]  range_lps;
  logic [8:0]  range_mps;
  logic [8:0]  lps_renorm;

  assign log_lps = {3'd0, range_q[7:0]} + offset;
  assign exponent = log_lps[10:8];
  assign lps_shift = 4'd8 - {1'b0, exponent};
  assign range_lps = {1'b1, log_lps[7:0]} >> lps_shift;
  assign range_mps = range_q - range_lps;

  // R_lps renormalized is 256 + g with its low 8 - e bits cleared.
  assign lps_renorm = {1'b1, log_lps[7:0] & (8'hff << lps_shift)};

  // R_lps is at most R / 2, so R_mps and R - 2 need at most one step.
  logic [8:0] range_term;

  assign range_term = range_q - 9'd2;

  // range update, addition to L and step count
  logic       flush;
  logic [8:0] range_next;
  logic [8:0] low_add;
  logic [3:0] shift;

  assign flush = terminate && value;

  always_comb begin
    if (terminate) begin
      range_next = range_term[8] ? range_term : {range_term[7:0], 1'b0};
      low_add = value ? range_term : 9'd0;
      shift = {3'd0, !range_term[8]};
    end else if (lps) begin
      range_next = lps_renorm;
      low_add = range_mps;
      shift = lps_shift;
    end else begin
      range_next = range_mps[8] ? range_mps : {range_mps[7:0], 1'b0};
      low_add = 9'd0;
      shift = {3'd0, !range_mps[8]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      range_q <= RANGE_START;
    end else if (s7_valid) begin
      range_q <= flush ? RANGE_START : range_next;
    end
  end

  // pending low update of the last bin
  logic       pending;
  logic [8:0] pending_add;
  logic [3:0] pending_shift;
  logic       pending_flush;
  logic [7:0] pending_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= s7_valid;
    end
  end

  always_ff @(posedge clk) begin
    pending_add <= low_add;
    pending_shift <= shift;
    pending_flush <= flush;
    pending_tag <= tag;
  end

  // low update
  logic [9:0]  low_q;
  logic [10:0] low_sum;

  assign low_sum = {1'b0, low_q} + {2'd0, pending_add};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_q <= '0;
    end else if (pending) begin
      low_q <= pending_flush ? 10'd0 : low_sum[9:0] << pending_shift;
    end
  end

  // The flush sends all ten bits of L: seven renormalization steps, one put
  // and two written bits, the last of them forced to 1.
  assign emit_valid = pending && (pending_flush || pending_shift != 4'd0);
  assign emit_count = pending_flush ? 4'd10 : pending_shift;
  assign emit_bits = pending_flush ? {low_sum[9:1], 1'b1} : low_sum[9:0] & ~(10'h3ff >> pending_shift);
  assign emit_carry = low_sum[10];
  assign emit_end = pending_flush;
  assign emit_tag = pending_tag;
  assign s7_patch_end = s7_valid && flush;
  assign low_pending = pending;

endmodule
