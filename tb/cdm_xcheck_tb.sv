// Four-state check of cdm: no unknown control output once the resets have acted
`timescale 1ns/1ps

module cdm_xcheck_tb;

  localparam int RESET_CYCLES = 100;
  localparam int SITES = 3;

  // The output flops take their reset at the fourth rising edge after a reset
  // pin falls (synchronizer flop, two reset flops, the unit's reset copy), so
  // checks start at the fifth.
  localparam int SETTLE_EDGES = 5;

  // clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #0.4445 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  // design
  logic         pix_valid = 1'b0;
  logic         pix_ready;
  logic         pix_last = 1'b0;
  logic [127:0] pix_data = '0;
  logic         site_valid = 1'b0;
  logic         site_ready;
  logic         site_last = 1'b0;
  logic [63:0]  site_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b1;
  logic [63:0]  res_data;
  logic         ring_din = 1'b0;
  logic         ring_stb_in = 1'b0;
  logic         ring_dout;
  logic         ring_stb_out;
  logic         dbg_grant;
  logic [3:0]   dbg_bank;
  logic         dbg_return;
  logic [3:0]   dbg_return_bank;
  logic         rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic [15:0]  scan_out;

  cdm dut (
    .pix_valid       (pix_valid),
    .pix_ready       (pix_ready),
    .pix_last        (pix_last),
    .pix_data        (pix_data),
    .site_valid      (site_valid),
    .site_ready      (site_ready),
    .site_last       (site_last),
    .site_data       (site_data),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data),
    .ring_din        (ring_din),
    .ring_stb_in     (ring_stb_in),
    .ring_dout       (ring_dout),
    .ring_stb_out    (ring_stb_out),
    .dbg_grant       (dbg_grant),
    .dbg_bank        (dbg_bank),
    .dbg_return      (dbg_return),
    .dbg_return_bank (dbg_return_bank),
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (16'h0000),
    .scan_out        (scan_out)
  );

  // checked signals
  localparam int CHECKS = 11;

  string  check_name [CHECKS] = '{"pix_ready", "site_ready", "res_valid", "dbg_grant", "dbg_return", "scan_out",
                                  "ring_dout", "ring_stb_out", "res_data", "dbg_bank", "dbg_return_bank"};
  int     check_edges [CHECKS];
  int     check_bad [CHECKS];
  realtime check_first [CHECKS];
  int     core_edges = 0;
  int     ring_edges = 0;
  int     results = 0;
  int     grants = 0;
  int     returns = 0;

  function automatic void sample(int index, bit known);
    check_edges[index]++;
    if (!known) begin
      if (check_bad[index] == 0) check_first[index] = $realtime;
      check_bad[index]++;
    end
  endfunction

  // Outputs are read at the rising edge before the edge updates them.
  always @(posedge clk) begin
    core_edges++;
    if (core_edges >= SETTLE_EDGES) begin
      sample(0, !$isunknown(pix_ready));
      sample(1, !$isunknown(site_ready));
      sample(2, !$isunknown(res_valid));
      sample(3, !$isunknown(dbg_grant));
      sample(4, !$isunknown(dbg_return));
      sample(5, !$isunknown(scan_out));
      if (res_valid === 1'b1) begin
        sample(8, !$isunknown(res_data));
        if (res_ready) results++;
      end
      if (dbg_grant === 1'b1) begin
        sample(9, !$isunknown(dbg_bank));
        grants++;
      end
      if (dbg_return === 1'b1) begin
        sample(10, !$isunknown(dbg_return_bank));
        returns++;
      end
    end
  end

  always @(posedge ring_clk) begin
    ring_edges++;
    if (ring_edges >= SETTLE_EDGES) begin
      sample(6, !$isunknown(ring_dout));
      sample(7, !$isunknown(ring_stb_out));
    end
  end

  // ring host
  task automatic ring_frame(input logic [47:0] frame);
    @(negedge ring_clk);
    for (int i = 0; i < 48; i++) begin
      ring_stb_in = 1'b1;
      ring_din = frame[i];
      @(negedge ring_clk);
    end
    ring_stb_in = 1'b0;
    ring_din = 1'b0;
    repeat (8) @(negedge ring_clk);
  endtask

  // pixel and site senders
  int beat = 0;
  int site = 0;

  function automatic logic [63:0] descriptor(int index);
    case (index)
      0: return {16'd0, 12'd64, 16'd640, 8'd3, 1'b0, 5'd4, 6'd10};
      1: return {16'd0, 12'd64, 16'd640, 8'd5, 1'b1, 5'd2, 6'd40};
      default: return {16'd0, 12'd0, 16'd0, 8'd9, 1'b0, 5'd0, 6'd60};
    endcase
  endfunction

  // Ready comes from a flop, so the value seen at the last falling edge is
  // the one that the rising edge in between sampled.
  logic pix_ready_seen = 1'b0;
  logic site_ready_seen = 1'b0;

  always @(negedge clk) begin
    if (pix_valid && pix_ready_seen) beat++;
    if (site_valid && site_ready_seen) site++;
    pix_ready_seen = pix_ready;
    site_ready_seen = site_ready;
    pix_valid = rst_n && beat < 1024;
    pix_last = beat == 1023;
    pix_data = {16{beat % 32 < 10 ? 8'd200 : 8'd40}} ^ 128'(beat);
    site_valid = rst_n && site < SITES;
    site_last = site == SITES - 1;
    site_data = descriptor(site);
  end

  initial begin
    // Drop both resets just after time 0 so that the asynchronous flops see an edge.
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #0.3;
    ring_rst_n = 1'b1;
    @(posedge clk);
    #0.2;
    rst_n = 1'b1;

    // TRACE 1, then a null frame that returns the answer
    fork
      begin
        ring_frame({1'b0, 3'd1, 12'h002, 32'd1});
        ring_frame(48'd0);
      end
      begin
        wait (beat == 1024 && site == SITES);
        repeat (200) @(posedge clk);
      end
    join

    for (int i = 0; i < CHECKS; i++) begin
      if (check_bad[i] != 0)
        $display("XCHECK FAIL %s unknown at %0d of %0d edges, first at %0.3f ns", check_name[i], check_bad[i],
                 check_edges[i], check_first[i]);
      else if (check_edges[i] == 0)
        $display("XCHECK FAIL %s never sampled", check_name[i]);
      else
        $display("XCHECK PASS %s known at %0d edges", check_name[i], check_edges[i]);
    end
    $display("XCHECK traffic: %0d beats, %0d descriptors, %0d results, %0d grants, %0d returns", beat, site,
             results, grants, returns);
    $display("XCHECK END");
    $finish;
  end

  // watchdog
  initial begin
    #20us;
    $display("XCHECK FAIL watchdog expired at beat %0d, descriptor %0d", beat, site);
    $finish;
  end

endmodule
