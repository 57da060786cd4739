// Binarizer of one engine (S3).
// The element register holds one element at a time and gives one bin per
// cycle; the next element is loaded in the cycle of the last bin, so elements
// follow with no gap. An invalid kind takes one cycle without a bin, and the
// last element of a patch is followed by the closing terminate bin. The stamp
// of an element's first bin is its beat's stamp plus the cycles it waited for
// earlier elements of the beat.
module aec_binarizer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hold,

  // next element
  input  logic        elem_valid,
  input  logic [31:0] elem_slot,
  input  logic        elem_inside,
  input  logic        elem_start,
  input  logic        elem_close,
  input  logic [7:0]  elem_tag,
  input  logic        elem_ctu,
  input  logic [7:0]  elem_stamp,
  input  logic        elem_measure,
  output logic        elem_take,

  // neighbor state
  input  logic        word_ready,
  input  logic        write_blocked,
  input  logic        port_busy,
  input  logic [3:0]  above_state,
  input  logic [3:0]  left_state,
  output logic        head_needs,
  output logic        head_free,
  output logic [10:0] head_x,
  output logic [4:0]  head_y,
  output logic        head_ctu,
  output logic [2:0]  head_shift,
  output logic        head_skip,
  output logic        cu_write,
  output logic        closing,
  output logic        patch_clear,
  output logic        busy,

  // bins
  output logic        bin_valid,
  output logic        bin_value,
  output logic [1:0]  bin_kind,
  output logic [7:0]  bin_ctx,
  output logic [1:0]  bin_nbr,
  output logic        bin_elem_first,
  output logic        bin_patch_start,
  output logic        bin_patch_end,
  output logic [7:0]  bin_tag,
  output logic [1:0]  bin_pnum,
  output logic        bin_measure,
  output logic [7:0]  bin_stamp,
  output logic        ev_bad_kind,
  output logic        ev_outside
);

  localparam logic [3:0] SPLIT = 4'd1;
  localparam logic [3:0] CU = 4'd2;
  localparam logic [3:0] PRED = 4'd3;
  localparam logic [3:0] MVD = 4'd4;
  localparam logic [3:0] CBF = 4'd5;
  localparam logic [3:0] COEF = 4'd6;
  localparam logic [3:0] RAW = 4'd7;
  localparam logic [3:0] TERM = 4'd8;

  localparam logic [2:0] FIRST = 3'd0;
  localparam logic [2:0] SECOND = 3'd1;
  localparam logic [2:0] UNARY = 3'd2;
  localparam logic [2:0] PREFIX = 3'd3;
  localparam logic [2:0] SUFFIX = 3'd4;
  localparam logic [2:0] SIGN = 3'd5;
  localparam logic [2:0] BITS = 3'd6;
  localparam logic [2:0] CLOSE = 3'd7;

  localparam logic [1:0] REGULAR = 2'd0;
  localparam logic [1:0] BYPASS = 2'd1;
  localparam logic [1:0] TERMINATE = 2'd2;

  // element register
  logic        valid;
  logic [31:0] slot;
  logic        in_patch;
  logic        close;
  logic [7:0]  tag;
  logic        ctu;
  logic [7:0]  time_count;
  logic        measure;
  logic        first_bin;
  logic [2:0]  phase;
  logic [4:0]  index;
  logic [15:0] magnitude;

  logic [3:0]  kind;
  logic [10:0] x;
  logic [9:0]  y;
  logic [2:0]  shift;

  assign kind = slot[31:28];
  assign x = slot[24:14];
  assign y = slot[13:4];
  assign shift = (slot[3:1] > 3'd4) ? 3'd4 : slot[3:1];

  // neighbor terms
  logic left_available;
  logic above_available;
  logic [1:0] split_offset;
  logic [1:0] cu_offset;

  assign left_available = in_patch && x != 11'd0;
  assign above_available = in_patch && y != 10'd0;
  assign split_offset = 2'(left_available && left_state[2:0] < shift) + 2'(above_available && above_state[2:0] < shift);
  assign cu_offset = 2'(left_available && left_state[3]) + 2'(above_available && above_state[3]);

  // A CU narrower than a line-buffer word needs the word for its merge even
  // in the top row.
  logic is_split;
  logic is_cu;

  assign is_split = kind == SPLIT;
  assign is_cu = kind == CU;
  assign head_needs = valid && phase == FIRST && in_patch && ((is_split && y != 10'd0) || (is_cu && (y != 10'd0 || shift < 3'd2)));

  // stalls: the line-buffer word or the write register is not yet free
  logic cu_writes;
  logic stall;
  logic step;

  assign cu_writes = phase == FIRST && is_cu && in_patch;
  assign stall = (head_needs && !word_ready) || (cu_writes && write_blocked);
  assign step = valid && !hold && !stall;

  // signed fields
  logic [12:0] mvd_value;
  logic [15:0] coef_level;
  logic [12:0] mvd_absolute;
  logic [15:0] coef_absolute;
  logic [15:0] absolute;
  logic        negative;
  logic [4:0]  coef_class;
  logic [2:0]  pred_value;

  assign mvd_value = slot[12:0];
  assign coef_level = slot[15:0];
  assign coef_class = slot[20:16];
  assign pred_value = slot[2:0];
  assign negative = (kind == MVD) ? mvd_value[12] : coef_level[15];
  assign mvd_absolute = mvd_value[12] ? -mvd_value : mvd_value;
  assign coef_absolute = coef_level[15] ? -coef_level : coef_level;
  assign absolute = (kind == MVD) ? 16'(mvd_absolute) : coef_absolute;

  // Exp-Golomb of n is coded from m = n + 1: as many ones as m has bits
  // above its leading one, a zero, then those bits.
  logic [15:0] higher;
  logic        prefix_one;
  logic        suffix_bit;
  logic [4:0]  index_less;

  assign index_less = index - 5'd1;
  assign higher = ~((16'd2 << index) - 16'd1);
  assign prefix_one = |(magnitude & higher);
  assign suffix_bit = magnitude[index_less[3:0]];

  // bin of this cycle and the next state
  logic        emit;
  logic        value;
  logic [1:0]  type_code;
  logic [7:0]  context_base;
  logic [1:0]  offset;
  logic        element_done;
  logic [2:0]  phase_next;
  logic [4:0]  index_next;
  logic [15:0] magnitude_next;
  logic [2:0]  unary_limit;
  logic [2:0]  pred_limit;

  assign unary_limit = (index > 5'd7) ? 3'd7 : index[2:0];
  assign pred_limit = (index > 5'd3) ? 3'd3 : index[2:0];

  always_comb begin
    emit = 1'b1;
    value = 1'b0;
    type_code = REGULAR;
    context_base = 8'd0;
    offset = 2'd0;
    element_done = 1'b0;
    phase_next = phase;
    index_next = index;
    magnitude_next = magnitude;
    case (phase)
      FIRST: begin
        case (kind)
          SPLIT: begin
            value = slot[0];
            context_base = 8'({shift, 1'b0}) + 8'(shift);
            offset = split_offset;
            element_done = 1'b1;
          end
          CU: begin
            value = slot[0];
            context_base = 8'd16;
            offset = cu_offset;
            element_done = 1'b1;
          end
          PRED: begin
            value = pred_value != 3'd0;
            context_base = 8'd20;
            element_done = !value;
            phase_next = UNARY;
            index_next = 5'd1;
          end
          MVD: begin
            value = mvd_value != 13'd0;
            context_base = 8'd24 + 8'({slot[13], 1'b0});
            element_done = !value;
            phase_next = SECOND;
            magnitude_next = absolute;
          end
          CBF: begin
            value = slot[0];
            context_base = (slot[3:2] == 2'd3) ? 8'd30 : 8'd28 + 8'(slot[3:2]);
            element_done = 1'b1;
          end
          COEF: begin
            value = coef_level != 16'd0;
            context_base = 8'd32 + 8'(coef_class);
            element_done = !value;
            phase_next = SECOND;
            magnitude_next = absolute;
          end
          RAW: begin
            value = slot[{1'b0, slot[19:16]}];
            type_code = BYPASS;
            element_done = slot[19:16] == 4'd0;
            phase_next = BITS;
            index_next = 5'(slot[19:16]) - 5'd1;
          end
          TERM: begin
            type_code = TERMINATE;
            element_done = 1'b1;
          end
          default: begin
            emit = 1'b0;
            element_done = 1'b1;
          end
        endcase
      end
      SECOND: begin
        value = magnitude > 16'd1;
        if (kind == MVD) begin
          context_base = 8'd25 + 8'({slot[13], 1'b0});
          phase_next = value ? PREFIX : SIGN;
          magnitude_next = magnitude - 16'd1;
        end else begin
          context_base = 8'd128 + 8'(coef_class);
          phase_next = value ? UNARY : SIGN;
          magnitude_next = magnitude - 16'd2;
        end
        index_next = 5'd0;
      end
      UNARY: begin
        if (kind == PRED) begin
          value = index < 5'(pred_value);
          context_base = 8'd20 + 8'(pred_limit);
          element_done = !value || index == 5'd6;
          index_next = index + 5'd1;
        end else begin
          value = magnitude > 16'(index);
          context_base = 8'd160 + 8'({coef_class[4:2], unary_limit});
          if (!value) begin
            phase_next = SIGN;
          end else if (index == 5'd13) begin
            phase_next = PREFIX;
            index_next = 5'd0;
            magnitude_next = magnitude - 16'd13;
          end else begin
            index_next = index + 5'd1;
          end
        end
      end
      PREFIX: begin
        value = prefix_one;
        type_code = BYPASS;
        if (value) begin
          index_next = index + 5'd1;
        end else if (index == 5'd0) begin
          phase_next = SIGN;
        end else begin
          phase_next = SUFFIX;
        end
      end
      SUFFIX: begin
        value = suffix_bit;
        type_code = BYPASS;
        index_next = index_less;
        if (index == 5'd1) begin
          phase_next = SIGN;
        end
      end
      SIGN: begin
        value = negative;
        type_code = BYPASS;
        element_done = 1'b1;
      end
      BITS: begin
        value = slot[{1'b0, index[3:0]}];
        type_code = BYPASS;
        element_done = index == 5'd0;
        index_next = index_less;
      end
      default: begin
        value = 1'b1;
        type_code = TERMINATE;
        element_done = 1'b1;
      end
    endcase
  end

  // element leaves when its last bin goes, unless the closing bin follows
  logic to_close;

  assign to_close = step && element_done && close && phase != CLOSE;
  assign head_free = !valid || (step && element_done && !to_close);
  assign elem_take = elem_valid && head_free;

  // Waits counted into the stamp: every bin of the beat, the cycle of an
  // invalid element, and a stall while CU writes are queued.
  logic counted;

  assign counted = step || (valid && !hold && stall && port_busy);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else if (elem_take) begin
      valid <= 1'b1;
    end else if (head_free) begin
      valid <= 1'b0;
    end
  end

  // element fields
  logic element_clk;

  aec_clock_gate u_element_gate (
    .clk         (clk),
    .enable      (elem_take),
    .test_enable (scan_en),
    .gated_clk   (element_clk)
  );

  always_ff @(posedge element_clk) begin
    slot <= elem_slot;
    in_patch <= elem_inside;
    close <= elem_close;
    tag <= elem_tag;
    ctu <= elem_ctu;
  end

  always_ff @(posedge clk) begin
    if (elem_take) begin
      measure <= elem_measure;
      first_bin <= 1'b1;
      index <= 5'd0;
      magnitude <= 16'd0;
      if (elem_start) begin
        time_count <= elem_stamp;
      end else begin
        time_count <= time_count + 8'(counted);
      end
    end else begin
      measure <= measure && !hold;
      time_count <= time_count + 8'(counted);
      if (step) begin
        first_bin <= 1'b0;
        index <= index_next;
        magnitude <= magnitude_next;
      end
    end
  end

  // phase is control state: reset, and set to CLOSE for a patch with no element
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= FIRST;
    end else if (elem_take) begin
      phase <= (elem_slot[31:28] == 4'd0) ? CLOSE : FIRST;
    end else if (to_close) begin
      phase <= CLOSE;
    end else if (step) begin
      phase <= phase_next;
    end
  end

  // patch number and patch start
  logic       closing_bin;
  logic       start_pending;
  logic [1:0] patch_number;
  logic       bin_out;

  assign closing_bin = step && phase == CLOSE;
  assign bin_out = step && emit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pending <= 1'b1;
      patch_number <= 2'd0;
    end else begin
      if (closing_bin) begin
        start_pending <= 1'b1;
        patch_number <= patch_number + 2'd1;
      end else if (bin_out) begin
        start_pending <= 1'b0;
      end
    end
  end

  // bin register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
      ev_bad_kind <= 1'b0;
      ev_outside <= 1'b0;
    end else begin
      bin_valid <= bin_out;
      ev_bad_kind <= step && phase == FIRST && !emit;
      ev_outside <= step && phase == FIRST && (is_split || is_cu) && !in_patch;
    end
  end

  always_ff @(posedge clk) begin
    if (bin_out) begin
      bin_value <= value;
      bin_kind <= type_code;
      bin_ctx <= context_base;
      bin_nbr <= offset;
      bin_elem_first <= first_bin && phase != CLOSE;
      bin_patch_start <= start_pending;
      bin_patch_end <= phase == CLOSE;
      bin_tag <= tag;
      bin_pnum <= patch_number;
      bin_measure <= measure && first_bin && phase != CLOSE;
      bin_stamp <= time_count;
    end
  end

  // outputs to the neighbor state
  assign head_x = x;
  assign head_y = y[4:0];
  assign head_ctu = ctu;
  assign head_shift = shift;
  assign head_skip = slot[0];
  assign cu_write = step && cu_writes;
  assign closing = valid && phase == CLOSE;
  assign patch_clear = closing_bin;
  assign busy = valid;

endmodule
