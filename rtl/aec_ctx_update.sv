// Context update of one engine, stage S6.
// The bin's context arrives as the fast estimate (bits 15:0) and the slow
// estimate (bits 31:16), with the other context of its word beside it. The
// mean of the two gives the MPS and the LPS probability in the log domain,
// handed to the coder as 2048 minus that logarithm. Both estimates adapt to
// the bin's value, and the whole word goes back to the store.
module aec_ctx_update (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        s5_valid,
  input  logic        s5_value,
  input  logic [1:0]  s5_kind,
  input  logic [7:0]  s5_ctx,
  input  logic        s5_elem_first,
  input  logic [7:0]  s5_tag,
  input  logic [1:0]  s5_pnum,
  input  logic        s5_measure,
  input  logic [7:0]  s5_stamp,
  input  logic [31:0] s5_context,
  input  logic [31:0] s5_partner,

  output logic        s6_write,
  output logic [6:0]  s6_address,
  output logic [1:0]  s6_pnum,
  output logic [63:0] s6_word,

  output logic        s6_valid,
  output logic        s6_value,
  output logic [1:0]  s6_kind,
  output logic        s6_lps,
  output logic [10:0] s6_offset,
  output logic        s6_elem_first,
  output logic [7:0]  s6_tag,
  output logic        s6_measure,
  output logic [7:0]  s6_stamp
);

  localparam logic [1:0]  KIND_REGULAR = 2'd0;
  localparam logic [1:0]  KIND_BYPASS = 2'd1;
  localparam logic [10:0] BYPASS_OFFSET = 11'd1792;

  // S5 to S6
  logic [7:0]  s6_ctx;
  logic [15:0] fast;
  logic [15:0] slow;
  logic [31:0] partner;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
    end
  end

  always_ff @(posedge clk) begin
    s6_value <= s5_value;
    s6_kind <= s5_kind;
    s6_ctx <= s5_ctx;
    s6_elem_first <= s5_elem_first;
    s6_tag <= s5_tag;
    s6_pnum <= s5_pnum;
    s6_measure <= s5_measure;
    s6_stamp <= s5_stamp;
  end

  // estimates, taken for regular bins only
  logic estimate_clk;

  aec_clock_gate u_estimate_gate (
    .clk         (clk),
    .enable      (s5_valid & (s5_kind == KIND_REGULAR)),
    .test_enable (scan_en),
    .gated_clk   (estimate_clk)
  );

  always_ff @(posedge estimate_clk) begin
    fast <= s5_context[15:0];
    slow <= s5_context[31:16];
    partner <= s5_partner;
  end

  // update, the context loop
  logic [15:0] fast_rise;
  logic [15:0] slow_rise;
  logic [15:0] fast_next;
  logic [15:0] slow_next;
  logic [31:0] context_next;

  // Both estimates stay within 1 to 65535, so 65536 - p fits in 16 bits.
  assign fast_rise = 16'd0 - fast;
  assign slow_rise = 16'd0 - slow;
  assign fast_next = s6_value ? fast + (fast_rise >> 4) : fast - (fast >> 4);
  assign slow_next = s6_value ? slow + (slow_rise >> 7) : slow - (slow >> 7);
  assign context_next = {slow_next, fast_next};

  assign s6_write = s6_valid && s6_kind == KIND_REGULAR;
  assign s6_address = s6_ctx[7:1];
  assign s6_word = s6_ctx[0] ? {context_next, partner} : {partner, context_next};

  // mix; 65536 - mean is taken straight from the estimates, beside the sum,
  // rather than by negating the mean after it
  logic [15:0] mean;
  logic [15:0] complement;
  logic        mps;
  logic [15:0] lps_probability;

  assign mean = 16'(({1'b0, fast} + {1'b0, slow}) >> 1);
  assign complement = 16'((18'd131073 - {2'd0, fast} - {2'd0, slow}) >> 1);
  assign mps = mean[15];
  assign lps_probability = mps ? complement : mean;

  // Log domain. Below 256 the LPS probability always clips lp at 2047, so
  // only a leading one n of 8 to 15 needs finding, and the offset 2048 - lp
  // is then {n - 8, f}: the eight bits f below the leading one, no subtractor.
  logic        high;
  logic [2:0]  lead;
  logic [7:0]  fraction;
  logic [10:0] regular_offset;

  assign high = lps_probability[15:8] != 8'd0;

  always_comb begin
    lead = 3'd0;
    for (int i = 1; i < 8; i++) begin
      if (lps_probability[8 + i]) begin
        lead = 3'(i);
      end
    end
  end

  assign fraction = 8'(lps_probability >> lead);
  assign regular_offset = (high && {lead, fraction} != 11'd0) ? {lead, fraction} : 11'd1;

  assign s6_lps = s6_kind == KIND_REGULAR ? s6_value != mps : s6_value;
  assign s6_offset = s6_kind == KIND_BYPASS ? BYPASS_OFFSET : regular_offset;

endmodule
