// AXI4-Lite target and configuration registers on cfg_clk. Address and data
// of each channel are held in a register whose ready flag is a flop, and one
// access is carried out at a time: a write once both its address and data are
// held, before any held read. Core status is read through one capture register
// on clk, and the W1C and MON_CLEAR strobes reach clk as single-cycle pulses.

module aec_csr #(
  parameter int NUM_ENGINES = 4
) (
  input  logic cfg_clk,
  input  logic cfg_reset_n,
  input  logic cfg_handshake_enable,
  input  logic clk,
  input  logic core_reset_n,
  input  logic scan_en,

  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic axi_wvalid,
  output logic axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0] axi_wstrb,
  output logic axi_bvalid,
  input  logic axi_bready,
  output logic [1:0] axi_bresp,
  input  logic axi_arvalid,
  output logic axi_arready,
  input  logic [11:0] axi_araddr,
  output logic axi_rvalid,
  input  logic axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp,

  output logic cfg_enable,
  output logic [11:0] cfg_width,
  output logic [10:0] cfg_height,
  output logic cfg_ctu,

  input  logic [4:0] error,
  input  logic [31:0] dropped,
  input  logic [31:0] window_cycles,
  input  logic [NUM_ENGINES-1:0][31:0] engine_bins,
  input  logic [NUM_ENGINES-1:0][31:0] engine_window_bins,
  input  logic [NUM_ENGINES-1:0][7:0] engine_latency_last,
  input  logic [NUM_ENGINES-1:0][7:0] engine_latency_max,
  input  logic [NUM_ENGINES-1:0][7:0] engine_tag,
  input  logic [NUM_ENGINES-1:0] engine_bound,
  input  logic [NUM_ENGINES-1:0] engine_idle,

  output logic [4:0] error_clear,
  output logic mon_clear
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_WIDTH = 12'h008;
  localparam logic [11:0] ADDR_HEIGHT = 12'h00C;
  localparam logic [11:0] ADDR_CTU = 12'h010;
  localparam logic [11:0] ADDR_COMMIT = 12'h014;
  localparam logic [11:0] ADDR_ACTIVE = 12'h018;
  localparam logic [11:0] ADDR_ERROR = 12'h020;
  localparam logic [11:0] ADDR_DROPPED = 12'h024;
  localparam logic [11:0] ADDR_MON_CLEAR = 12'h028;
  localparam logic [11:0] ADDR_WINDOW_CYCLES = 12'h02C;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [31:0] ID_VALUE = {16'hAEC3, 8'd1, 8'(NUM_ENGINES)};

  // Engine registers at 0x100 + 0x10*e
  function automatic logic engine_address(input logic [11:0] address);
    return address[11:6] == 6'b000100 && address[1:0] == 2'b00 && int'(address[5:4]) < NUM_ENGINES;
  endfunction

  function automatic logic listed(input logic [11:0] address);
    logic hit;
    hit = engine_address(address);
    hit = hit | address == ADDR_ID;
    hit = hit | address == ADDR_CTRL;
    hit = hit | address == ADDR_WIDTH;
    hit = hit | address == ADDR_HEIGHT;
    hit = hit | address == ADDR_CTU;
    hit = hit | address == ADDR_COMMIT;
    hit = hit | address == ADDR_ACTIVE;
    hit = hit | address == ADDR_ERROR;
    hit = hit | address == ADDR_DROPPED;
    hit = hit | address == ADDR_MON_CLEAR;
    hit = hit | address == ADDR_WINDOW_CYCLES;
    return hit;
  endfunction

  // AXI channel registers
  logic awready_q;
  logic wready_q;
  logic arready_q;
  logic bvalid_q;
  logic rvalid_q;
  logic [1:0] bresp_q;
  logic [1:0] rresp_q;
  logic [11:2] write_word_q;
  logic [11:0] write_address_q;
  logic [11:0] write_data_q;
  logic [1:0] write_strobe_q;
  logic [11:2] read_word_q;
  logic [11:0] read_address_q;

  logic aw_take;
  logic w_take;
  logic ar_take;
  logic b_done;
  logic r_done;
  logic write_go;
  logic read_go;

  assign aw_take = axi_awvalid & awready_q & cfg_handshake_enable;
  assign w_take = axi_wvalid & wready_q & cfg_handshake_enable;
  assign ar_take = axi_arvalid & arready_q & cfg_handshake_enable;
  assign b_done = bvalid_q & axi_bready & cfg_handshake_enable;
  assign r_done = rvalid_q & axi_rready & cfg_handshake_enable;
  assign write_go = ~awready_q & ~wready_q & ~bvalid_q & ~rvalid_q;
  assign read_go = ~arready_q & (awready_q | wready_q) & ~bvalid_q & ~rvalid_q;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      awready_q <= 1'b1;
      wready_q <= 1'b1;
      arready_q <= 1'b1;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
      bresp_q <= RESP_OKAY;
      rresp_q <= RESP_OKAY;
    end else begin
      // One access at a time, response included, so the next address waits for it
      if (aw_take) begin
        awready_q <= 1'b0;
      end else if (b_done) begin
        awready_q <= 1'b1;
      end
      if (w_take) begin
        wready_q <= 1'b0;
      end else if (b_done) begin
        wready_q <= 1'b1;
      end
      if (ar_take) begin
        arready_q <= 1'b0;
      end else if (r_done) begin
        arready_q <= 1'b1;
      end
      if (write_go) begin
        bvalid_q <= 1'b1;
        bresp_q <= listed(write_address_q) ? RESP_OKAY : RESP_SLVERR;
      end else if (b_done) begin
        bvalid_q <= 1'b0;
      end
      if (read_go) begin
        rvalid_q <= 1'b1;
        rresp_q <= listed(read_address_q) ? RESP_OKAY : RESP_SLVERR;
      end else if (r_done) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  // Byte address bits 1:0 are ignored
  assign write_address_q = {write_word_q, 2'b00};
  assign read_address_q = {read_word_q, 2'b00};

  always_ff @(posedge cfg_clk) begin
    if (aw_take) begin
      write_word_q <= axi_awaddr[11:2];
    end
    if (w_take) begin
      write_data_q <= axi_wdata[11:0];
      write_strobe_q <= axi_wstrb[1:0];
    end
    if (ar_take) begin
      read_word_q <= axi_araddr[11:2];
    end
  end

  logic write_ctrl;
  logic write_width;
  logic write_height;
  logic write_ctu;
  logic commit;

  assign write_ctrl = write_go & write_address_q == ADDR_CTRL;
  assign write_width = write_go & write_address_q == ADDR_WIDTH;
  assign write_height = write_go & write_address_q == ADDR_HEIGHT;
  assign write_ctu = write_go & write_address_q == ADDR_CTU;
  assign commit = write_go & write_address_q == ADDR_COMMIT & write_strobe_q[0] & write_data_q[0];

  // Staged registers
  logic enable_q;
  logic [11:0] width_q;
  logic [10:0] height_q;
  logic ctu_q;
  logic enable_merged;
  logic [11:0] width_merged;
  logic [10:0] height_merged;
  logic ctu_merged;
  logic [11:0] width_clamped;
  logic [10:0] height_clamped;

  // Write data merged under the byte strobes
  assign enable_merged = write_strobe_q[0] ? write_data_q[0] : enable_q;
  assign width_merged[7:0] = write_strobe_q[0] ? write_data_q[7:0] : width_q[7:0];
  assign width_merged[11:8] = write_strobe_q[1] ? write_data_q[11:8] : width_q[11:8];
  assign height_merged[7:0] = write_strobe_q[0] ? write_data_q[7:0] : height_q[7:0];
  assign height_merged[10:8] = write_strobe_q[1] ? write_data_q[10:8] : height_q[10:8];
  assign ctu_merged = write_strobe_q[0] ? write_data_q[0] : ctu_q;

  // Width 0 counts as 1 and the maximum is 2048 units; height likewise up to 1024
  always_comb begin
    width_clamped = width_merged;
    if (width_merged == 12'd0) begin
      width_clamped = 12'd1;
    end else if (width_merged > 12'd2048) begin
      width_clamped = 12'd2048;
    end
    height_clamped = height_merged;
    if (height_merged == 11'd0) begin
      height_clamped = 11'd1;
    end else if (height_merged > 11'd1024) begin
      height_clamped = 11'd1024;
    end
  end

  logic ctrl_clk;
  logic width_clk;
  logic height_clk;
  logic ctu_clk;
  logic active_clk;

  aec_clock_gate ctrl_gate (
    .clk(cfg_clk),
    .enable(write_ctrl | ~cfg_reset_n),
    .test_enable(scan_en),
    .gated_clk(ctrl_clk)
  );

  aec_clock_gate width_gate (
    .clk(cfg_clk),
    .enable(write_width | ~cfg_reset_n),
    .test_enable(scan_en),
    .gated_clk(width_clk)
  );

  aec_clock_gate height_gate (
    .clk(cfg_clk),
    .enable(write_height | ~cfg_reset_n),
    .test_enable(scan_en),
    .gated_clk(height_clk)
  );

  aec_clock_gate ctu_gate (
    .clk(cfg_clk),
    .enable(write_ctu | ~cfg_reset_n),
    .test_enable(scan_en),
    .gated_clk(ctu_clk)
  );

  aec_clock_gate active_gate (
    .clk(cfg_clk),
    .enable(commit | ~cfg_reset_n),
    .test_enable(scan_en),
    .gated_clk(active_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (!cfg_reset_n) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= enable_merged;
    end
  end

  always_ff @(posedge width_clk) begin
    if (!cfg_reset_n) begin
      width_q <= 12'd2048;
    end else begin
      width_q <= width_clamped;
    end
  end

  always_ff @(posedge height_clk) begin
    if (!cfg_reset_n) begin
      height_q <= 11'd1024;
    end else begin
      height_q <= height_clamped;
    end
  end

  always_ff @(posedge ctu_clk) begin
    if (!cfg_reset_n) begin
      ctu_q <= 1'b1;
    end else begin
      ctu_q <= ctu_merged;
    end
  end

  // Active geometry
  logic [11:0] active_width_q;
  logic [10:0] active_height_q;
  logic active_ctu_q;

  always_ff @(posedge active_clk) begin
    if (!cfg_reset_n) begin
      active_width_q <= 12'd2048;
      active_height_q <= 11'd1024;
      active_ctu_q <= 1'b1;
    end else begin
      active_width_q <= width_q;
      active_height_q <= height_q;
      active_ctu_q <= ctu_q;
    end
  end

  assign cfg_enable = enable_q;
  assign cfg_width = active_width_q;
  assign cfg_height = active_height_q;
  assign cfg_ctu = active_ctu_q;

  // Clear strobes, one cfg_clk cycle long
  logic [4:0] error_clear_cfg_q;
  logic mon_clear_cfg_q;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      error_clear_cfg_q <= '0;
      mon_clear_cfg_q <= 1'b0;
    end else begin
      error_clear_cfg_q <= '0;
      mon_clear_cfg_q <= 1'b0;
      if (write_go && write_address_q == ADDR_ERROR && write_strobe_q[0]) begin
        error_clear_cfg_q <= write_data_q[4:0];
      end
      if (write_go && write_address_q == ADDR_MON_CLEAR && write_strobe_q[0]) begin
        mon_clear_cfg_q <= write_data_q[0];
      end
    end
  end

  // The strobe spans two clk cycles; pass only its first
  logic strobe_seen_q;
  logic [4:0] error_clear_q;
  logic mon_clear_q;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      strobe_seen_q <= 1'b0;
      error_clear_q <= '0;
      mon_clear_q <= 1'b0;
    end else begin
      strobe_seen_q <= (|error_clear_cfg_q) | mon_clear_cfg_q;
      error_clear_q <= error_clear_cfg_q & {5{~strobe_seen_q}};
      mon_clear_q <= mon_clear_cfg_q & ~strobe_seen_q;
    end
  end

  assign error_clear = error_clear_q;
  assign mon_clear = mon_clear_q;

  // Core status captured on clk while a read is held
  logic [31:0] status_value;
  logic [31:0] status_q;
  logic status_clk;
  logic [1:0] status_engine;

  assign status_engine = read_address_q[5:4];

  always_comb begin
    status_value = '0;
    case (read_address_q)
      ADDR_ERROR: status_value = {27'd0, error};
      ADDR_DROPPED: status_value = dropped;
      ADDR_WINDOW_CYCLES: status_value = window_cycles;
      default: status_value = '0;
    endcase
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (engine_address(read_address_q) && status_engine == 2'(e)) begin
        case (read_address_q[3:2])
          2'd0: status_value = engine_bins[e];
          2'd1: status_value = engine_window_bins[e];
          2'd2: status_value = {16'd0, engine_latency_max[e], engine_latency_last[e]};
          default: status_value = {22'd0, engine_idle[e], engine_bound[e], engine_bound[e] ? engine_tag[e] : 8'd0};
        endcase
      end
    end
  end

  aec_clock_gate status_gate (
    .clk(clk),
    .enable(~arready_q),
    .test_enable(scan_en),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_q <= status_value;
  end

  // Read data
  logic [31:0] read_value;
  logic [31:0] rdata_q;
  logic rdata_clk;

  always_comb begin
    read_value = status_q;
    case (read_address_q)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = {31'd0, enable_q};
      ADDR_WIDTH: read_value = {20'd0, width_q};
      ADDR_HEIGHT: read_value = {21'd0, height_q};
      ADDR_CTU: read_value = {31'd0, ctu_q};
      ADDR_ACTIVE: read_value = {7'd0, active_ctu_q, 1'b0, active_height_q, active_width_q};
      ADDR_COMMIT: read_value = '0;
      ADDR_MON_CLEAR: read_value = '0;
      default: read_value = status_q;
    endcase
    if (!listed(read_address_q)) begin
      read_value = '0;
    end
  end

  aec_clock_gate rdata_gate (
    .clk(cfg_clk),
    .enable(read_go),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata_q <= read_value;
  end

  assign axi_awready = awready_q & cfg_handshake_enable;
  assign axi_wready = wready_q & cfg_handshake_enable;
  assign axi_arready = arready_q & cfg_handshake_enable;
  assign axi_bvalid = bvalid_q & cfg_handshake_enable;
  assign axi_rvalid = rvalid_q & cfg_handshake_enable;
  assign axi_bresp = bresp_q;
  assign axi_rresp = rresp_q;
  assign axi_rdata = rdata_q;

endmodule
