// This is the register file and the core side of the ring handshake. We take a
// command on a rising edge of the synchronized request, run register accesses at
// once and map or profile reads through the readback ports, and hold the answer
// with the acknowledge until the request drops. A command whose request drops
// early still completes, but its answer is dropped.
module cdm_cfg
  import cdm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 cmd_req,
  // Done and data bits 31:16 are not used by any register.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]          cmd_frame,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 cmd_ack,
  output logic [31:0]          ans_data,
  output logic                 ans_ok,
  output logic [7:0]           threshold,
  output logic [15:0]          scale,
  output logic [LANE_BITS-1:0] trace_lane,
  output logic                 clear_req,
  input  logic                 pix_error,
  input  logic                 site_error,
  input  logic                 clear_busy,
  input  logic [6:0]           pf_count,
  input  logic [7:0]           tile_count,
  output logic                 map_rb_req,
  output logic [8:0]           map_rb_entry,
  output logic [1:0]           map_rb_word,
  input  logic                 map_rb_ack,
  input  logic                 map_rb_ok,
  input  logic [31:0]          map_rb_data,
  output logic                 pf_rb_req,
  output logic                 pf_rb_image,
  output logic [5:0]           pf_rb_entry,
  output logic [2:0]           pf_rb_word,
  input  logic                 pf_rb_ack,
  input  logic [31:0]          pf_rb_data
);

  localparam logic [11:0] ADDR_THRESH = 12'h000;
  localparam logic [11:0] ADDR_SCALE  = 12'h001;
  localparam logic [11:0] ADDR_TRACE  = 12'h002;
  localparam logic [11:0] ADDR_STATUS = 12'h003;
  localparam logic [11:0] ADDR_CLEAR  = 12'h004;
  localparam logic [11:0] ADDR_CONFIG = 12'h005;

  logic        req_sync;
  logic        req_taken;
  logic        busy;
  logic        take;
  logic [15:0] write_data;
  logic [11:0] address;
  logic        is_write;
  logic        is_read;
  logic        readback;
  logic        write_status;
  logic        pix_sticky;
  logic        site_sticky;
  logic [31:0] reg_value;
  logic [11:0] rb_address;
  logic        rb_map;
  logic        rb_ack;
  logic        finish;

  // request from the ring
  // The synchronizer is not reset, so a request that stays high through a core
  // reset still reads high when the reset ends and is not taken for a new one.
  cdm_sync u_req_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (cmd_req),
    .q   (req_sync)
  );

  // Reset to 1, so a request that is already high when the reset ends is ignored.
  always_ff @(posedge clk) begin
    if (rst) begin
      req_taken <= 1'b1;
    end else if (!req_sync) begin
      req_taken <= 1'b0;
    end else if (take) begin
      req_taken <= 1'b1;
    end
  end

  assign take = req_sync && !req_taken && !busy && !cmd_ack;

  // frame fields
  assign write_data = cmd_frame[15:0];
  assign address = cmd_frame[43:32];
  assign is_write = cmd_frame[46:44] == 3'd1;
  assign is_read = cmd_frame[46:44] == 3'd2;
  assign readback = is_read && (address[11] || address[11:10] == 2'b01);

  // registers
  always_ff @(posedge clk) begin
    if (rst) begin
      threshold <= 8'h80;
      scale <= 16'h0100;
      trace_lane <= '0;
    end else if (take && is_write) begin
      if (address == ADDR_THRESH) begin
        threshold <= write_data[7:0];
      end
      if (address == ADDR_SCALE) begin
        scale <= write_data[15:0];
      end
      if (address == ADDR_TRACE) begin
        trace_lane <= write_data[LANE_BITS-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_req <= 1'b0;
    end else begin
      clear_req <= take && is_write && address == ADDR_CLEAR;
    end
  end

  // sticky errors
  // A new error in the cycle of a write-one-to-clear wins, so no error is lost.
  assign write_status = take && is_write && address == ADDR_STATUS;

  always_ff @(posedge clk) begin
    if (rst) begin
      pix_sticky <= 1'b0;
      site_sticky <= 1'b0;
    end else begin
      pix_sticky <= pix_error || (pix_sticky && !(write_status && write_data[0]));
      site_sticky <= site_error || (site_sticky && !(write_status && write_data[1]));
    end
  end

  // register read
  always_comb begin
    reg_value = '0;
    case (address)
      ADDR_THRESH: reg_value[7:0] = threshold;
      ADDR_SCALE:  reg_value[15:0] = scale;
      ADDR_TRACE:  reg_value[LANE_BITS-1:0] = trace_lane;
      ADDR_STATUS: reg_value[23:0] = {tile_count, 1'b0, pf_count, 5'd0, clear_busy, site_sticky, pix_sticky};
      ADDR_CONFIG: reg_value[3:0] = 4'(LANES);
      default:     reg_value = '0;
    endcase
  end

  // map and profile readback
  always_ff @(posedge clk) begin
    if (take) begin
      rb_address <= address;
    end
  end

  assign rb_map = rb_address[11];
  assign map_rb_entry = rb_address[10:2];
  assign map_rb_word = rb_address[1:0];
  assign pf_rb_image = rb_address[9];
  assign pf_rb_entry = rb_address[8:3];
  assign pf_rb_word = rb_address[2:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      map_rb_req <= 1'b0;
      pf_rb_req <= 1'b0;
    end else begin
      map_rb_req <= take && readback && address[11];
      pf_rb_req <= take && readback && !address[11];
    end
  end

  assign rb_ack = rb_map ? map_rb_ack : pf_rb_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (take) begin
      busy <= readback;
    end else if (rb_ack) begin
      busy <= 1'b0;
    end
  end

  // req_taken falls with the request, so it tells whether the request held throughout.
  assign finish = busy && rb_ack && req_sync && req_taken;

  // answer
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_ack <= 1'b0;
    end else if ((take && !readback) || finish) begin
      cmd_ack <= 1'b1;
    end else if (!req_sync) begin
      cmd_ack <= 1'b0;
    end
  end

  // The answer has no reset, because a core reset during a short acknowledge
  // must not change the data that the ring side may still be sampling.
  always_ff @(posedge clk) begin
    if (take && !readback) begin
      ans_data <= reg_value;
      ans_ok <= 1'b1;
    end else if (busy && rb_ack) begin
      ans_data <= rb_map ? map_rb_data : pf_rb_data;
      ans_ok <= rb_map ? map_rb_ok : 1'b1;
    end
  end

endmodule
