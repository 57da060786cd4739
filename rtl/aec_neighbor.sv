// Neighbor state of one engine: the above array in the line buffer and the
// left array in flops.
// The single port serves reads first: the element in S3 if it still lacks its
// word, then a read ahead for the next element. CU writes wait in a queue of
// four CUs and take the port in cycles without a read. A word read before a
// queued write reached the macro is patched from the newest queued write to
// it, in the cycle of use and while it waits.
module aec_neighbor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // next element, in S2
  input  logic        next_valid,
  input  logic        next_wants,
  input  logic [7:0]  next_word,
  input  logic        next_take,

  // element in S3
  input  logic        head_needs,
  input  logic        head_free,
  input  logic [10:0] head_x,
  input  logic [4:0]  head_y,
  input  logic        head_ctu,
  input  logic [2:0]  head_shift,
  input  logic        head_skip,
  input  logic        cu_write,
  input  logic        closing,
  input  logic        patch_clear,

  output logic        word_ready,
  output logic        write_blocked,
  output logic        port_busy,
  output logic        pending,
  output logic [3:0]  above_state,
  output logic [3:0]  left_state
);

  // write queue, entry 0 oldest; each entry is one CU's one to four words
  // from an aligned base
  localparam int DEPTH = 4;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [COUNT_BITS-1:0] write_count;
  logic [7:0]  write_base [DEPTH];
  logic [1:0]  write_span [DEPTH];
  logic [31:0] write_data [DEPTH];
  logic [1:0]  write_index;
  logic        write_pending;
  logic        write_enable;
  logic        write_last;

  // read requests, the element in S3 first
  logic       head_read;
  logic       next_read;
  logic       issue_head;
  logic       issue_next;
  logic       head_has_word;
  logic       next_has_word;

  assign head_read = head_needs && !head_has_word;
  assign next_read = next_valid && next_wants && !next_has_word && (!(head_needs && head_has_word) || head_free);
  assign issue_head = head_read;
  assign issue_next = !head_read && next_read;
  assign word_ready = head_has_word;

  // A patch's writes are useless once its last element is done, so they
  // stop during the closing bin and free the port for the next patch.
  assign write_pending = write_count != '0;
  assign write_enable = write_pending && !closing && !head_read && !next_read;
  assign write_last = write_index == write_span[0];
  assign write_blocked = write_count == COUNT_BITS'(DEPTH);
  assign port_busy = write_pending;
  assign pending = write_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_has_word <= 1'b0;
      next_has_word <= 1'b0;
    end else if (next_take) begin
      head_has_word <= next_has_word || issue_next;
      next_has_word <= 1'b0;
    end else begin
      head_has_word <= head_has_word || issue_head;
      next_has_word <= next_has_word || issue_next;
    end
  end

  // line buffer port
  logic        ram_enable;
  logic [7:0]  ram_address;
  logic [31:0] ram_read_data;

  assign ram_enable = write_enable || issue_head || issue_next;

  always_comb begin
    if (head_read) begin
      ram_address = head_x[10:3];
    end else if (next_read) begin
      ram_address = next_word;
    end else begin
      ram_address = write_base[0] | {6'd0, write_index};
    end
  end

  aec_line_ram u_line_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (write_enable),
    .address    (ram_address),
    .write_data (write_data[0]),
    .read_data  (ram_read_data)
  );

  // read word, fresh from the macro or captured, patched by the newest
  // queued write to it
  logic        fresh;
  logic [7:0]  word_address;
  logic [31:0] captured;
  logic [31:0] source;
  logic        write_hit;
  logic [31:0] patched;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= 1'b0;
    end else begin
      fresh <= issue_head || issue_next;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_head || issue_next) begin
      word_address <= ram_address;
    end
  end

  assign source = fresh ? ram_read_data : captured;

  always_comb begin
    write_hit = 1'b0;
    patched = source;
    for (int i = 0; i < DEPTH; i++) begin
      if (COUNT_BITS'(i) < write_count && (word_address & ~{6'd0, write_span[i]}) == write_base[i]) begin
        write_hit = 1'b1;
        patched = write_data[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    captured <= patched;
  end

  // valid bits, set as each word is written
  // Reset and the patch clear open the gate as well, because both are
  // synchronous.
  logic [255:0] word_valid;
  logic         valid_clk;

  aec_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (write_enable | patch_clear | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (!rst_n || patch_clear) begin
      word_valid <= '0;
    end else begin
      word_valid[ram_address] <= 1'b1;
    end
  end

  logic [31:0] word_now;

  assign word_now = (write_hit || word_valid[word_address]) ? patched : 32'd0;
  assign above_state = word_now[4*head_x[2:0] +: 4];

  // new CU write, merged into the current word when it covers only part of it
  logic [3:0]  state;
  logic [31:0] lanes;
  logic [31:0] merged;

  assign state = {head_skip, head_shift};

  always_comb begin
    case (head_shift)
      3'd0: lanes = 32'h0000_00ff << {head_x[2:1], 3'd0};
      3'd1: lanes = 32'h0000_ffff << {head_x[2], 4'd0};
      default: lanes = 32'hffff_ffff;
    endcase
  end

  assign merged = (word_now & ~lanes) | ({8{state}} & lanes);

  // queue update: the oldest entry leaves after its last word, a new CU
  // enters behind the others
  logic [7:0] cu_base;
  logic [1:0] cu_span;
  logic       write_done;
  logic [COUNT_BITS-1:0] write_count_after;

  always_comb begin
    case (head_shift)
      3'd3: begin
        cu_base = {head_x[10:4], 1'b0};
        cu_span = 2'd1;
      end
      3'd4: begin
        cu_base = {head_x[10:5], 2'd0};
        cu_span = 2'd3;
      end
      default: begin
        cu_base = head_x[10:3];
        cu_span = 2'd0;
      end
    endcase
  end

  assign write_done = write_enable && write_last;
  assign write_count_after = write_count - COUNT_BITS'(write_done);

  always_ff @(posedge clk) begin
    if (!rst_n || patch_clear) begin
      write_count <= '0;
    end else begin
      write_count <= write_count_after + COUNT_BITS'(cu_write);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || patch_clear || write_done) begin
      write_index <= 2'd0;
    end else if (write_enable) begin
      write_index <= write_index + 2'd1;
    end
  end

  logic queue_clk;

  aec_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (cu_write | write_done),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (cu_write && write_count_after == COUNT_BITS'(i)) begin
        write_base[i] <= cu_base;
        write_span[i] <= cu_span;
        write_data[i] <= merged;
      end else if (write_done && i < DEPTH - 1) begin
        write_base[i] <= write_base[i + 1];
        write_span[i] <= write_span[i + 1];
        write_data[i] <= write_data[i + 1];
      end
    end
  end

  // left array, one entry per 4-pixel row of the CTU
  logic [3:0] left [32];
  logic [4:0] left_row;

  assign left_row = {head_ctu && head_y[4], head_y[3:0]};
  assign left_state = left[left_row];

  // A CU of 2 << s rows covers the entries that match its row above bit s;
  // with 16 rows bit 4 is ignored and entries 16 to 31 are never read.
  logic [4:0] row_free;

  always_comb begin
    for (int b = 0; b < 5; b++) begin
      row_free[b] = b <= int'(head_shift);
    end
    row_free[4] = row_free[4] || !head_ctu;
  end

  logic left_clk;

  aec_clock_gate u_left_gate (
    .clk         (clk),
    .enable      (cu_write | patch_clear | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (left_clk)
  );

  always_ff @(posedge left_clk) begin
    for (int i = 0; i < 32; i++) begin
      if (!rst_n || patch_clear) begin
        left[i] <= 4'd0;
      end else if (((5'(i) ^ head_y) & ~row_free) == 5'd0) begin
        left[i] <= state;
      end
    end
  end

endmodule
