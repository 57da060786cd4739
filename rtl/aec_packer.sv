// Bit packer of one engine, stages S8 and S9.
// Bits from the coder wait in an eight-entry queue, then join a bit buffer
// that gives one byte a cycle. A carry adds one to the bits sent before it,
// so a byte is held back, with a count of the 0xff bytes after it, until a
// byte arrives that no later carry can reach. The first bit of each patch is
// dropped and its last byte padded with zeros. Bytes fill 128-bit words that
// go into a four-word output FIFO, one clock gate per word.
module aec_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [9:0]   in_bits,
  input  logic [3:0]   in_count,
  input  logic         in_carry,
  input  logic         in_end,
  input  logic [7:0]   in_tag,

  output logic         hold,
  output logic         busy,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [4:0]   out_bytes,
  output logic         out_last,
  output logic [7:0]   out_tag
);

  // After hold is decided, up to six more records reach the queue: those of
  // the low update pending in the coder, of the bins in S4 to S7 and of the
  // bin that the front presents in the cycle that hold rises.
  localparam int          QUEUE = 8;
  localparam logic [3:0]  HOLD_LEVEL = 4'd2;
  localparam int          FIFO = 4;

  typedef enum logic [1:0] {
    BYTE_IDLE,
    BYTE_RUN,
    BYTE_TAIL
  } byte_state_t;

  // input queue
  logic [QUEUE-1:0][9:0] queue_bits;
  logic [QUEUE-1:0][3:0] queue_count;
  logic [QUEUE-1:0]      queue_carry;
  logic [QUEUE-1:0]      queue_end;
  logic [QUEUE-1:0][7:0] queue_tag;
  logic [2:0] queue_write;
  logic [2:0] queue_read;
  logic [3:0] queue_level;
  logic       consume;

  // entries, each on its own clock gate
  for (genvar i = 0; i < QUEUE; i++) begin : g_entry
    logic entry_clk;

    aec_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid && queue_write == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      queue_bits[i] <= in_bits;
      queue_count[i] <= in_count;
      queue_carry[i] <= in_carry;
      queue_end[i] <= in_end;
      queue_tag[i] <= in_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_level <= '0;
      hold <= 1'b0;
    end else begin
      if (in_valid) begin
        queue_write <= queue_write + 3'd1;
      end
      if (consume) begin
        queue_read <= queue_read + 3'd1;
      end
      case ({in_valid, consume})
        2'b10: queue_level <= queue_level + 4'd1;
        2'b01: queue_level <= queue_level - 4'd1;
        default: queue_level <= queue_level;
      endcase
      hold <= queue_level >= HOLD_LEVEL;
    end
  end

  // bit buffer, oldest bit in bit 23, zeros below the valid bits
  logic [23:0] bit_buffer;
  logic [4:0]  bit_level;
  logic        bit_carry;
  logic        bit_end;
  logic        bit_first;
  logic [7:0]  bit_tag;
  logic        byte_take;

  // byte offered to the byte stage
  logic [7:0] offer_byte;
  logic       offer;
  logic       offer_last;
  logic       resolve;

  assign offer = bit_level >= 5'd8;
  assign offer_byte = bit_buffer[23:16];
  assign offer_last = bit_end && bit_level == 5'd8;
  assign resolve = bit_carry || offer_byte != 8'hff || offer_last;

  // Take a record once at most seven bits are left. Taking a byte leaves
  // the low three bits of the level alone, so the place of the new bits is
  // known before the byte stage decides.
  logic [23:0] after_buffer;
  logic [4:0]  after_level;
  logic [2:0]  spare;

  assign after_buffer = byte_take ? {bit_buffer[15:0], 8'h00} : bit_buffer;
  assign after_level = byte_take ? bit_level - 5'd8 : bit_level;
  assign spare = bit_level[2:0];
  assign consume = queue_level != 4'd0 && (bit_level < 5'd8 || (byte_take && bit_level < 5'd16));

  // carry into the bits still in the buffer, and out of it when all are ones
  logic [8:0] carry_kept;
  logic [8:0] carry_shifted;
  logic [8:0] carry_sum;
  logic       carry_in;
  logic       carry_out;
  logic [7:0] carried_top;

  assign carry_kept = {1'b0, bit_buffer[23:16]} + (9'h100 >> spare);
  assign carry_shifted = {1'b0, bit_buffer[15:8]} + (9'h100 >> spare);
  assign carry_sum = byte_take ? carry_shifted : carry_kept;
  assign carry_in = consume && queue_carry[queue_read];
  assign carry_out = carry_in && carry_sum[8];
  assign carried_top = carry_in ? carry_sum[7:0] : after_buffer[23:16];

  // new bits below the old ones, without the first bit of a patch
  logic [9:0]  field;
  logic [3:0]  field_count;
  logic [23:0] placed;
  logic [4:0]  level_sum;
  logic [4:0]  level_padded;

  assign field = bit_first ? {queue_bits[queue_read][8:0], 1'b0} : queue_bits[queue_read];
  assign field_count = bit_first ? queue_count[queue_read] - 4'd1 : queue_count[queue_read];
  assign placed = {field, 14'd0} >> spare;
  assign level_sum = {2'd0, spare} + {1'b0, field_count};
  assign level_padded = (level_sum + 5'd7) & 5'b11000;

  // New bits are ORed in under the old ones, so the bits below the level
  // must be zero. The buffer is cleared with the level, because a reset in
  // mid-patch would otherwise leave the cut patch's bits under the next one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bit_buffer <= '0;
    end else if (consume) begin
      bit_buffer <= {carried_top, 16'd0} | placed;
    end else begin
      bit_buffer <= after_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (consume) begin
      bit_tag <= queue_tag[queue_read];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bit_level <= '0;
      bit_carry <= 1'b0;
      bit_end <= 1'b0;
      bit_first <= 1'b1;
    end else begin
      if (consume) begin
        bit_level <= queue_end[queue_read] ? level_padded : level_sum;
        bit_first <= queue_end[queue_read];
      end else begin
        bit_level <= after_level;
      end
      bit_carry <= (bit_carry && !byte_take) || carry_out;
      if (consume && queue_end[queue_read]) begin
        bit_end <= 1'b1;
      end else if (byte_take && offer_last) begin
        bit_end <= 1'b0;
      end
    end
  end

  // byte stage: held byte, count of 0xff bytes behind it, and the run that
  // a resolving byte releases
  byte_state_t byte_state;
  logic [7:0]  held_byte;
  logic        held_valid;
  logic [23:0] ff_count;
  logic [7:0]  next_byte;
  logic        next_carry;
  logic        next_last;
  logic [7:0]  byte_tag;

  // segment: a run of equal bytes for the word being filled
  logic       segment_valid;
  logic [7:0] segment_value;
  logic [4:0] segment_length;
  logic       segment_last;
  logic [7:0] segment_tag;
  logic       segment_ready;
  logic       segment_fire;
  logic [3:0] word_fill;
  logic [4:0] word_room;
  logic [2:0] fifo_level;
  logic       head;

  assign word_room = 5'd16 - {1'b0, word_fill};
  assign head = offer && resolve && held_valid;

  always_comb begin
    segment_valid = 1'b0;
    segment_value = held_byte + {7'd0, bit_carry};
    segment_length = 5'd1;
    segment_last = 1'b0;
    segment_tag = bit_tag;
    case (byte_state)
      BYTE_IDLE: begin
        segment_valid = head;
      end
      BYTE_RUN: begin
        segment_valid = 1'b1;
        segment_value = next_carry ? 8'h00 : 8'hff;
        segment_length = ff_count < {19'd0, word_room} ? ff_count[4:0] : word_room;
        segment_tag = byte_tag;
      end
      default: begin
        segment_valid = 1'b1;
        segment_value = next_byte;
        segment_last = 1'b1;
        segment_tag = byte_tag;
      end
    endcase
  end

  // A head is a single byte, so it closes a word only at the last byte place.
  logic head_ready;

  assign head_ready = word_fill != 4'd15 || fifo_level != 3'(FIFO);
  assign byte_take = offer && byte_state == BYTE_IDLE && (!head || head_ready);
  assign segment_fire = segment_valid && segment_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      byte_state <= BYTE_IDLE;
      held_valid <= 1'b0;
    end else begin
      case (byte_state)
        BYTE_IDLE: begin
          if (byte_take && resolve) begin
            if (ff_count == 24'd0 && !offer_last) begin
              held_valid <= 1'b1;
            end else if (ff_count != 24'd0) begin
              byte_state <= BYTE_RUN;
            end else begin
              byte_state <= BYTE_TAIL;
            end
          end
        end
        BYTE_RUN: begin
          if (segment_fire) begin
            if (ff_count == {19'd0, segment_length}) begin
              if (next_last) begin
                byte_state <= BYTE_TAIL;
              end else begin
                byte_state <= BYTE_IDLE;
                held_valid <= 1'b1;
              end
            end
          end
        end
        default: begin
          if (segment_fire) begin
            byte_state <= BYTE_IDLE;
            held_valid <= 1'b0;
          end
        end
      endcase
    end
  end

  // Count of 0xff bytes: up for each unresolved byte taken, down as a run
  // leaves. Reset opens the gate as well, because the reset is synchronous.
  logic count_clk;

  aec_clock_gate u_count_gate (
    .clk         (clk),
    .enable      ((byte_take & ~resolve) | ((byte_state == BYTE_RUN) & segment_fire) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      ff_count <= '0;
    end else if (byte_state == BYTE_RUN) begin
      ff_count <= ff_count - {19'd0, segment_length};
    end else begin
      ff_count <= ff_count + 24'd1;
    end
  end

  // resolving byte
  logic next_clk;

  aec_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (byte_take & resolve),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_byte <= offer_byte;
    next_carry <= bit_carry;
    next_last <= offer_last;
    byte_tag <= bit_tag;
  end

  always_ff @(posedge clk) begin
    if (byte_take && resolve && ff_count == 24'd0 && !offer_last) begin
      held_byte <= offer_byte;
    end else if (byte_state == BYTE_RUN && segment_fire && ff_count == {19'd0, segment_length}) begin
      held_byte <= next_byte;
    end
  end

  // word being filled; bytes past the end of a last word are zero
  logic [127:0] word_data;
  logic [127:0] merged;
  logic [4:0]   word_end;
  logic         word_push;
  logic         fifo_write;

  assign word_end = {1'b0, word_fill} + segment_length;
  assign word_push = word_end == 5'd16 || segment_last;
  assign segment_ready = !word_push || fifo_level != 3'(FIFO);
  assign fifo_write = segment_fire && word_push;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      if (5'(j) < {1'b0, word_fill}) begin
        merged[8*j +: 8] = word_data[8*j +: 8];
      end else if (5'(j) < word_end) begin
        merged[8*j +: 8] = segment_value;
      end else begin
        merged[8*j +: 8] = 8'h00;
      end
    end
  end

  logic fill_clk;

  aec_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (segment_fire),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    word_data <= merged;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_fill <= '0;
    end else if (segment_fire) begin
      word_fill <= word_push ? 4'd0 : word_end[3:0];
    end
  end

  // output FIFO
  logic [1:0]   fifo_write_slot;
  logic [1:0]   fifo_read_slot;
  logic [127:0] fifo_data [FIFO];
  logic [4:0]   fifo_bytes [FIFO];
  logic         fifo_last [FIFO];
  logic [7:0]   fifo_tag [FIFO];
  logic         fifo_pop;

  for (genvar i = 0; i < FIFO; i++) begin : g_word
    logic         word_clk;
    logic [127:0] data;
    logic [4:0]   bytes;
    logic         last;
    logic [7:0]   tag;

    aec_clock_gate u_gate (
      .clk         (clk),
      .enable      (fifo_write && fifo_write_slot == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      data <= merged;
      bytes <= word_end;
      last <= segment_last;
      tag <= segment_tag;
    end

    assign fifo_data[i] = data;
    assign fifo_bytes[i] = bytes;
    assign fifo_last[i] = last;
    assign fifo_tag[i] = tag;
  end

  assign out_valid = fifo_level != 3'd0;
  assign fifo_pop = out_valid && out_ready;
  assign out_data = fifo_data[fifo_read_slot];
  assign out_bytes = fifo_bytes[fifo_read_slot];
  assign out_last = fifo_last[fifo_read_slot];
  assign out_tag = fifo_tag[fifo_read_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write_slot <= '0;
      fifo_read_slot <= '0;
      fifo_level <= '0;
    end else begin
      if (fifo_write) begin
        fifo_write_slot <= fifo_write_slot + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read_slot <= fifo_read_slot + 2'd1;
      end
      fifo_level <= fifo_level + {2'd0, fifo_write} - {2'd0, fifo_pop};
    end
  end

  assign busy = queue_level != 4'd0 || offer || byte_state != BYTE_IDLE || out_valid;

  // As in the context store, the checks start with the first cycle in reset,
  // because rst_n can power up at 1 beside registers of any value. Only the
  // checks read the flag, so synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The carry rules guarantee that none of these happen; a miss would corrupt
  // the bitstream silently, so they are checked here.
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(in_valid && queue_level == 4'(QUEUE) && !consume))
        else $error("packer queue overflow");
      assert (!(carry_in && bit_first))
        else $error("carry at the first bit of a patch");
      assert (!(carry_out && bit_carry && !byte_take))
        else $error("second carry before a byte left the bit buffer");
      assert (!(byte_take && bit_carry && (!held_valid || held_byte == 8'hff)))
        else $error("carry into a byte that cannot take it");
      assert (!(byte_take && !resolve && ff_count == 24'hffffff))
        else $error("0xff byte count overflow");
    end
  end

endmodule
