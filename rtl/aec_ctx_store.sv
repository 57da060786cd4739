// Context store of one engine, stages S4 and S5.
// S4 adds the neighbor offset to the context id and reads the word from its
// bank, unless that word is being written in the same cycle. S5 picks the word
// by priority: the word updated in S6, the newest of the last four written
// words, the initial value for a word not yet written in this patch, and last
// the macro data. The chosen word leaves with the bin's own half first.
module aec_ctx_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        bin_valid,
  input  logic        bin_value,
  input  logic [1:0]  bin_kind,
  input  logic [7:0]  bin_ctx,
  input  logic [1:0]  bin_nbr,
  input  logic        bin_elem_first,
  input  logic        bin_patch_start,
  input  logic        bin_patch_end,
  input  logic [7:0]  bin_tag,
  input  logic [1:0]  bin_pnum,
  input  logic        bin_measure,
  input  logic [7:0]  bin_stamp,

  output logic        s5_valid,
  output logic        s5_value,
  output logic [1:0]  s5_kind,
  output logic [7:0]  s5_ctx,
  output logic        s5_elem_first,
  output logic [7:0]  s5_tag,
  output logic [1:0]  s5_pnum,
  output logic        s5_measure,
  output logic [7:0]  s5_stamp,
  output logic [31:0] s5_context,
  output logic [31:0] s5_partner,

  input  logic        s6_write,
  input  logic [6:0]  s6_address,
  input  logic [1:0]  s6_pnum,
  input  logic [63:0] s6_word
);

  localparam logic [1:0]  KIND_REGULAR = 2'd0;
  localparam logic [1:0]  KIND_TERMINATE = 2'd2;
  localparam logic [63:0] INITIAL_WORD = {4{16'h8000}};
  localparam int          RECENT = 4;

  // last four written words, entry 0 the newest
  logic [63:0] recent_word [RECENT];
  logic [6:0]  recent_address [RECENT];
  logic [1:0]  recent_pnum [RECENT];
  logic        recent_live [RECENT];
  logic        write_pending;

  // One valid bit per word of the current patch. Words of contexts 64 to
  // 127 and 224 to 255 are never used, so only the 80 others have a flop and
  // the rest read as 0.
  logic [127:0] word_valid;
  logic [1:0]   valid_pnum;

  function automatic logic word_used(int address);
    return address < 32 || (address >= 64 && address < 112);
  endfunction

  // S4: context address
  logic [7:0] s4_ctx;
  logic       s4_regular;
  logic       s4_conflict;
  logic [1:0] s4_read;

  assign s4_ctx = bin_ctx + {6'd0, bin_nbr};
  assign s4_regular = bin_valid && bin_kind == KIND_REGULAR;
  assign s4_conflict = write_pending && recent_address[0] == s4_ctx[7:1];
  assign s4_read[0] = s4_regular && !s4_conflict && !s4_ctx[7];
  assign s4_read[1] = s4_regular && !s4_conflict && s4_ctx[7];

  // macros, bank = context bit 7
  logic [63:0] read_data [2];
  logic [1:0]  write_bank;

  assign write_bank[0] = write_pending && !recent_address[0][6];
  assign write_bank[1] = write_pending && recent_address[0][6];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    aec_ctx_ram u_ctx_ram (
      .clk           (clk),
      .read_enable   (s4_read[bank]),
      .read_address  (s4_ctx[6:1]),
      .read_data     (read_data[bank]),
      .write_enable  (write_bank[bank]),
      .write_address (recent_address[0][5:0]),
      .write_data    (recent_word[0])
    );
  end

  // S4 to S5
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= bin_valid;
    end
  end

  always_ff @(posedge clk) begin
    s5_value <= bin_value;
    s5_kind <= bin_kind;
    s5_ctx <= s4_ctx;
    s5_elem_first <= bin_elem_first;
    s5_tag <= bin_tag;
    s5_pnum <= bin_pnum;
    s5_measure <= bin_measure;
    s5_stamp <= bin_stamp;
  end

  // Valid bits clear at the end of the first bin's S4. A write of an older
  // patch that is still in S6 then sets nothing, because its patch number
  // differs from the one taken here.
  logic patch_clear;

  assign patch_clear = bin_valid && bin_patch_start;

  always_ff @(posedge clk) begin
    if (patch_clear) begin
      valid_pnum <= bin_pnum;
    end
  end

  logic valid_clk;

  aec_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (patch_clear | s6_write),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  for (genvar word = 0; word < 128; word++) begin : g_valid
    if (word_used(word)) begin : g_used
      always_ff @(posedge valid_clk) begin
        if (patch_clear) begin
          word_valid[word] <= 1'b0;
        end else if (s6_pnum == valid_pnum && s6_address == 7'(word)) begin
          word_valid[word] <= 1'b1;
        end
      end
    end else begin : g_unused
      assign word_valid[word] = 1'b0;
    end
  end

  // The patch number has two bits, so a word kept over several single-bin
  // patches could alias a later patch. Entries written before a patch start
  // are therefore retired from matching; the one loaded on that edge belongs
  // to an older bin and keeps its number, which differs from the new one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      for (int i = 0; i < RECENT; i++) begin
        recent_live[i] <= 1'b0;
      end
    end else begin
      write_pending <= s6_write;
      if (s6_write) begin
        recent_live[0] <= 1'b1;
        for (int i = 1; i < RECENT; i++) begin
          recent_live[i] <= recent_live[i - 1] && !patch_clear;
        end
      end else if (patch_clear) begin
        for (int i = 0; i < RECENT; i++) begin
          recent_live[i] <= 1'b0;
        end
      end
    end
  end

  // Every write shifts all four entries, so one gate serves them.
  logic recent_clk;

  aec_clock_gate u_recent_gate (
    .clk         (clk),
    .enable      (s6_write),
    .test_enable (scan_en),
    .gated_clk   (recent_clk)
  );

  always_ff @(posedge recent_clk) begin
    recent_word[0] <= s6_word;
    recent_address[0] <= s6_address;
    recent_pnum[0] <= s6_pnum;
    for (int i = 1; i < RECENT; i++) begin
      recent_word[i] <= recent_word[i - 1];
      recent_address[i] <= recent_address[i - 1];
      recent_pnum[i] <= recent_pnum[i - 1];
    end
  end

  // S5: matches against the registers as they stand now
  logic [6:0] s5_address;
  logic       s6_hit;
  logic [RECENT-1:0] recent_hit;

  assign s5_address = s5_ctx[7:1];
  assign s6_hit = s6_write && s6_address == s5_address && s6_pnum == s5_pnum;

  always_comb begin
    for (int i = 0; i < RECENT; i++) begin
      recent_hit[i] = recent_live[i] && recent_address[i] == s5_address && recent_pnum[i] == s5_pnum;
    end
  end

  // priority: S6, newest recent word, initial value, macro
  logic [63:0] macro_word;
  logic        macro_valid;
  logic [63:0] stored_word;
  logic [63:0] chosen_word;

  assign macro_word = s5_ctx[7] ? read_data[1] : read_data[0];
  assign macro_valid = word_valid[s5_address];

  always_comb begin
    stored_word = macro_valid ? macro_word : INITIAL_WORD;
    for (int i = RECENT - 1; i >= 0; i--) begin
      if (recent_hit[i]) begin
        stored_word = recent_word[i];
      end
    end
  end

  assign chosen_word = s6_hit ? s6_word : stored_word;
  assign s5_context = s5_ctx[0] ? chosen_word[63:32] : chosen_word[31:0];
  assign s5_partner = s5_ctx[0] ? chosen_word[31:0] : chosen_word[63:32];

  // The checks start with the first cycle in reset. Before it, rst_n comes
  // from a synchronizer that can power up at 1 beside registers of any value.
  // Only the checks read the flag, so synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // hazard checks
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && bin_valid) begin
      assert (bin_patch_end == (bin_kind == KIND_TERMINATE && bin_value))
        else $error("patch end flag does not match a terminate bin of value 1");
    end
    if (reset_seen && rst_n && s5_valid && s5_kind == KIND_REGULAR && !s6_hit && recent_hit == '0 && macro_valid) begin
      assert (!$isunknown(macro_word))
        else $error("context word %0d read unknown from its macro", s5_address);
    end
    if (reset_seen && rst_n && write_pending && (s4_read[0] || s4_read[1])) begin
      assert (recent_address[0] != s4_ctx[7:1])
        else $error("read and write of context word %0d in one cycle", s4_ctx[7:1]);
    end
  end

endmodule
