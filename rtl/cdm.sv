// The top level connects the units, the reset synchronizers and one clock gate
// per lane. The port registers sit in the units that own each interface, and only
// the debug port flops of the traced lane are placed here.
module cdm
  import cdm_pkg::*;
(
  // pixel stream
  input  logic          pix_valid,
  output logic          pix_ready,
  input  logic          pix_last,
  input  logic [127:0]  pix_data,

  // site stream
  input  logic          site_valid,
  output logic          site_ready,
  input  logic          site_last,
  input  logic [63:0]   site_data,

  // results
  output logic          res_valid,
  input  logic          res_ready,
  output logic [63:0]   res_data,

  // configuration ring
  input  logic          ring_din,
  input  logic          ring_stb_in,
  output logic          ring_dout,
  output logic          ring_stb_out,

  // debug
  output logic          dbg_grant,
  output logic [3:0]    dbg_bank,
  output logic          dbg_return,
  output logic [3:0]    dbg_return_bank,

  // clocks and resets
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,

  // test
  input  logic          scan_en,
  input  logic          test_mode,
  // Scan chains are stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]   scan_out
);

  // resets
  logic rst;
  logic ring_rst;

  cdm_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  // reset copies
  // Each unit and each lane or bank takes the core reset from a register of its
  // own, placed near its flops, so that no single reset net spans the die. The
  // flow keeps synthesis from merging the copies.
  localparam int RESET_UNITS = 10;
  localparam int RESET_COPIES = RESET_UNITS + BANKS + LANES;
  localparam int RESET_INGEST = 0;
  localparam int RESET_SITE_LOAD = 1;
  localparam int RESET_DISPATCH = 2;
  localparam int RESET_ALLOC = 3;
  localparam int RESET_XBAR = 4;
  localparam int RESET_COLLECT = 5;
  localparam int RESET_STATS = 6;
  localparam int RESET_PROFILE = 7;
  localparam int RESET_CFG = 8;
  localparam int RESET_DEBUG = 9;
  localparam int RESET_BANK = RESET_UNITS;
  localparam int RESET_LANE = RESET_UNITS + BANKS;

  logic [RESET_COPIES-1:0] rst_copy;

  for (genvar i = 0; i < RESET_COPIES; i++) begin : reset_copy
    always_ff @(posedge clk) begin
      rst_copy[i] <= rst;
    end
  end

  cdm_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst       (ring_rst)
  );

  // pixel ingest
  logic [1:0]  pix_half_free;
  logic        pix_tile_done;
  logic        pix_tile_bad;
  logic        pix_error;
  logic        wr_beat;
  logic [3:0]  wr_beat_bank;
  logic [15:0] wr_en;
  logic [15:0] wr_sel_b;
  logic [7:0]  wr_addr;
  logic [63:0] wr_data_a;
  logic [63:0] wr_data_b;

  cdm_ingest u_ingest (
    .clk          (clk),
    .rst          (rst_copy[RESET_INGEST]),
    .pix_valid    (pix_valid),
    .pix_last     (pix_last),
    .pix_data     (pix_data),
    .pix_ready    (pix_ready),
    .half_free    (pix_half_free),
    .tile_done    (pix_tile_done),
    .tile_bad     (pix_tile_bad),
    .error_pulse  (pix_error),
    .wr_beat      (wr_beat),
    .wr_beat_bank (wr_beat_bank),
    .wr_en        (wr_en),
    .wr_sel_b     (wr_sel_b),
    .wr_addr      (wr_addr),
    .wr_data_a    (wr_data_a),
    .wr_data_b    (wr_data_b)
  );

  // site loader
  logic [1:0]       site_half_free;
  logic             site_list_done;
  logic             site_list_bad;
  logic [9:0]       site_list_count;
  logic             site_error;
  logic [3:0]       site_rd_ce;
  logic [7:0]       site_rd_addr;
  logic [3:0][63:0] site_rd_data;

  cdm_site_load u_site_load (
    .clk         (clk),
    .rst         (rst_copy[RESET_SITE_LOAD]),
    .site_valid  (site_valid),
    .site_last   (site_last),
    .site_data   (site_data),
    .site_ready  (site_ready),
    .half_free   (site_half_free),
    .list_done   (site_list_done),
    .list_bad    (site_list_bad),
    .list_count  (site_list_count),
    .error_pulse (site_error),
    .rd_ce       (site_rd_ce),
    .rd_addr     (site_rd_addr),
    .rd_data     (site_rd_data)
  );

  // dispatcher
  logic [LANES-1:0]    lane_desc_ready;
  logic [LANES-1:0]    disp_valid;
  logic [63:0]         disp_desc;
  logic [TAG_BITS-1:0] disp_tag;
  logic [8:0]          disp_site;
  logic [7:0]          disp_tile;
  logic                disp_half;
  logic [LANES-1:0]    lane_half0_pending;
  logic [LANES-1:0]    lane_half1_pending;
  logic                retire;
  logic [7:0]          tile_count;

  cdm_dispatch u_dispatch (
    .clk                (clk),
    .rst                (rst_copy[RESET_DISPATCH]),
    .pix_tile_done      (pix_tile_done),
    .pix_tile_bad       (pix_tile_bad),
    .site_list_done     (site_list_done),
    .site_list_bad      (site_list_bad),
    .site_list_count    (site_list_count),
    .pix_half_free      (pix_half_free),
    .site_half_free     (site_half_free),
    .rd_ce              (site_rd_ce),
    .rd_addr            (site_rd_addr),
    .rd_data            (site_rd_data),
    .lane_desc_ready    (lane_desc_ready),
    .disp_valid         (disp_valid),
    .disp_desc          (disp_desc),
    .disp_tag           (disp_tag),
    .disp_site          (disp_site),
    .disp_tile          (disp_tile),
    .disp_half          (disp_half),
    .lane_half0_pending (lane_half0_pending),
    .lane_half1_pending (lane_half1_pending),
    .retire             (retire),
    .tile_count         (tile_count)
  );

  // bank allocator
  logic [LANES-1:0]                fetch_req;
  logic [LANES-1:0][12:0]          fetch_origin;
  logic [LANES-1:0]                fetch_ack;
  logic [15:0]                     bank_req_valid;
  logic [15:0][12:0]               bank_req_origin;
  logic [15:0][LANE_BITS-1:0]      bank_req_lane;
  logic [LANE_BITS-1:0]            trace_lane;
  logic                            trace_granted;
  logic [3:0]                      trace_bank;

  cdm_bank_alloc u_bank_alloc (
    .clk             (clk),
    .rst             (rst_copy[RESET_ALLOC]),
    .fetch_req       (fetch_req),
    .fetch_origin    (fetch_origin),
    .fetch_ack       (fetch_ack),
    .wr_beat         (wr_beat),
    .wr_beat_bank    (wr_beat_bank),
    .bank_req_valid  (bank_req_valid),
    .bank_req_origin (bank_req_origin),
    .bank_req_lane   (bank_req_lane),
    .trace_lane      (trace_lane),
    .trace_granted   (trace_granted),
    .trace_bank      (trace_bank)
  );

  // image banks
  logic [15:0]       ret_valid;
  logic [15:0][3:0]  ret_index;
  logic [15:0][63:0] ret_data;

  for (genvar i = 0; i < BANKS; i++) begin : bank
    cdm_bank #(
      .INDEX (i)
    ) u_bank (
      .clk        (clk),
      .rst        (rst_copy[RESET_BANK + i]),
      .req_valid  (bank_req_valid[i]),
      .req_origin (bank_req_origin[i]),
      .wr_en      (wr_en[i]),
      .wr_sel_b   (wr_sel_b[i]),
      .wr_addr    (wr_addr),
      .wr_data_a  (wr_data_a),
      .wr_data_b  (wr_data_b),
      .ret_valid  (ret_valid[i]),
      .ret_index  (ret_index[i]),
      .ret_data   (ret_data[i])
    );
  end

  // read crossbar
  logic [LANES-1:0]       xo_valid;
  logic [LANES-1:0][3:0]  xo_bank;
  logic [LANES-1:0][63:0] xo_data;

  cdm_xbar u_xbar (
    .clk            (clk),
    .rst            (rst_copy[RESET_XBAR]),
    .ret_valid      (ret_valid),
    .ret_index      (ret_index),
    .ret_data       (ret_data),
    .bank_req_valid (bank_req_valid),
    .bank_req_lane  (bank_req_lane),
    .xo_valid       (xo_valid),
    .xo_bank        (xo_bank),
    .xo_data        (xo_data)
  );

  // lanes
  logic [7:0]                      threshold;
  logic [15:0]                     scale;
  logic [LANES-1:0]                lane_in_valid;
  logic [LANES-1:0][3:0]           lane_in_bank;
  logic [LANES-1:0]                lane_res_valid;
  logic [LANES-1:0][TAG_BITS-1:0]  lane_res_tag;
  logic [LANES-1:0][15:0]          lane_res_cd;
  logic [LANES-1:0][15:0]          lane_res_bias;
  logic [LANES-1:0]                lane_res_no_edge;
  logic [LANES-1:0]                lane_res_hold;
  logic [LANES-1:0]                lane_res_buffer;
  logic [LANES-1:0]                copy_buffer;
  logic [LANES-1:0][2:0]           copy_word;
  logic [LANES-1:0][63:0]          lane_copy_data;
  logic [LANES-1:0]                release_valid;
  logic                            release_buffer;
  logic [LANES-1:0]                lane_wake;
  logic [LANES-1:0]                lane_busy;
  logic [LANES-1:0]                lane_enable;
  logic [LANES-1:0]                lane_clk;

  for (genvar i = 0; i < LANES; i++) begin : lane
    assign lane_enable[i] = lane_busy[i] || disp_valid[i] || lane_wake[i] || rst_copy[RESET_LANE + i];

    cdm_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_enable[i]),
      .test_enable (scan_en),
      .gclk        (lane_clk[i])
    );

    cdm_lane u_lane (
      .clk            (lane_clk[i]),
      .rst            (rst_copy[RESET_LANE + i]),
      .disp_valid     (disp_valid[i]),
      .disp_desc      (disp_desc),
      .disp_tag       (disp_tag),
      .disp_half      (disp_half),
      .desc_ready     (lane_desc_ready[i]),
      .threshold      (threshold),
      .scale          (scale),
      .fetch_req      (fetch_req[i]),
      .fetch_origin   (fetch_origin[i]),
      .fetch_ack      (fetch_ack[i]),
      .xo_valid       (xo_valid[i]),
      .xo_bank        (xo_bank[i]),
      .xo_data        (xo_data[i]),
      .in_valid       (lane_in_valid[i]),
      .in_bank        (lane_in_bank[i]),
      .res_valid      (lane_res_valid[i]),
      .res_tag        (lane_res_tag[i]),
      .res_cd         (lane_res_cd[i]),
      .res_bias       (lane_res_bias[i]),
      .res_no_edge    (lane_res_no_edge[i]),
      .res_hold       (lane_res_hold[i]),
      .res_buffer     (lane_res_buffer[i]),
      .copy_buffer    (copy_buffer[i]),
      .copy_word      (copy_word[i]),
      .copy_data      (lane_copy_data[i]),
      .release_valid  (release_valid[i]),
      .release_buffer (release_buffer),
      .busy           (lane_busy[i]),
      .half0_pending  (lane_half0_pending[i]),
      .half1_pending  (lane_half1_pending[i])
    );
  end

  // collector
  logic        st_valid;
  logic        st_ready;
  logic [7:0]  st_field;
  logic        st_orient;
  logic [15:0] st_bias;
  logic [6:0]  pf_count;
  logic        pf_word_valid;
  logic [2:0]  pf_word_index;
  logic [63:0] pf_word;
  logic        pf_commit;
  logic        copy_idle;

  cdm_collect u_collect (
    .clk               (clk),
    .rst               (rst_copy[RESET_COLLECT]),
    .disp_valid        (disp_valid),
    .disp_tag          (disp_tag),
    .disp_site         (disp_site),
    .disp_tile         (disp_tile),
    .disp_desc         (disp_desc),
    .lane_res_valid    (lane_res_valid),
    .lane_res_tag      (lane_res_tag),
    .lane_res_cd       (lane_res_cd),
    .lane_res_bias     (lane_res_bias),
    .lane_res_no_edge  (lane_res_no_edge),
    .lane_res_hold     (lane_res_hold),
    .lane_res_buffer   (lane_res_buffer),
    .copy_buffer       (copy_buffer),
    .copy_word         (copy_word),
    .lane_copy_data    (lane_copy_data),
    .release_valid     (release_valid),
    .release_buffer    (release_buffer),
    .lane_wake         (lane_wake),
    .res_ready         (res_ready),
    .res_valid         (res_valid),
    .res_data          (res_data),
    .st_valid          (st_valid),
    .st_ready          (st_ready),
    .st_field          (st_field),
    .st_orient         (st_orient),
    .st_bias           (st_bias),
    .pf_count          (pf_count),
    .pf_word_valid     (pf_word_valid),
    .pf_word_index     (pf_word_index),
    .pf_word           (pf_word),
    .pf_commit         (pf_commit),
    .retire            (retire),
    .copy_idle         (copy_idle)
  );

  // statistics maps
  logic        clear_req;
  logic        clear_busy;
  logic        clear_start;
  logic        map_rb_req;
  logic [8:0]  map_rb_entry;
  logic [1:0]  map_rb_word;
  logic        map_rb_ack;
  logic        map_rb_ok;
  logic [31:0] map_rb_data;

  cdm_stats u_stats (
    .clk         (clk),
    .rst         (rst_copy[RESET_STATS]),
    .st_valid    (st_valid),
    .st_ready    (st_ready),
    .st_field    (st_field),
    .st_orient   (st_orient),
    .st_bias     (st_bias),
    .clear_req   (clear_req),
    .copy_idle   (copy_idle),
    .clear_busy  (clear_busy),
    .clear_start (clear_start),
    .rb_req      (map_rb_req),
    .rb_entry    (map_rb_entry),
    .rb_word     (map_rb_word),
    .rb_ack      (map_rb_ack),
    .rb_ok       (map_rb_ok),
    .rb_data     (map_rb_data)
  );

  // profile store
  logic        pf_rb_req;
  logic        pf_rb_image;
  logic [5:0]  pf_rb_entry;
  logic [2:0]  pf_rb_word;
  logic        pf_rb_ack;
  logic [31:0] pf_rb_data;

  cdm_profile u_profile (
    .clk         (clk),
    .rst         (rst_copy[RESET_PROFILE]),
    .word_valid  (pf_word_valid),
    .word_index  (pf_word_index),
    .word        (pf_word),
    .commit      (pf_commit),
    .clear_start (clear_start),
    .count       (pf_count),
    .rb_req      (pf_rb_req),
    .rb_image    (pf_rb_image),
    .rb_entry    (pf_rb_entry),
    .rb_word     (pf_rb_word),
    .rb_ack      (pf_rb_ack),
    .rb_data     (pf_rb_data)
  );

  // configuration ring
  logic        cmd_req;
  logic [47:0] cmd_frame;
  logic        cmd_ack;
  logic [31:0] ans_data;
  logic        ans_ok;

  cdm_ring u_ring (
    .ring_clk     (ring_clk),
    .ring_rst     (ring_rst),
    .ring_din     (ring_din),
    .ring_stb_in  (ring_stb_in),
    .ring_dout    (ring_dout),
    .ring_stb_out (ring_stb_out),
    .cmd_req      (cmd_req),
    .cmd_frame    (cmd_frame),
    .cmd_ack      (cmd_ack),
    .ans_data     (ans_data),
    .ans_ok       (ans_ok)
  );

  cdm_cfg u_cfg (
    .clk          (clk),
    .rst          (rst_copy[RESET_CFG]),
    .cmd_req      (cmd_req),
    .cmd_frame    (cmd_frame),
    .cmd_ack      (cmd_ack),
    .ans_data     (ans_data),
    .ans_ok       (ans_ok),
    .threshold    (threshold),
    .scale        (scale),
    .trace_lane   (trace_lane),
    .clear_req    (clear_req),
    .pix_error    (pix_error),
    .site_error   (site_error),
    .clear_busy   (clear_busy),
    .pf_count     (pf_count),
    .tile_count   (tile_count),
    .map_rb_req   (map_rb_req),
    .map_rb_entry (map_rb_entry),
    .map_rb_word  (map_rb_word),
    .map_rb_ack   (map_rb_ack),
    .map_rb_ok    (map_rb_ok),
    .map_rb_data  (map_rb_data),
    .pf_rb_req    (pf_rb_req),
    .pf_rb_image  (pf_rb_image),
    .pf_rb_entry  (pf_rb_entry),
    .pf_rb_word   (pf_rb_word),
    .pf_rb_ack    (pf_rb_ack),
    .pf_rb_data   (pf_rb_data)
  );

  // debug ports
  // A traced lane number at or above LANES selects no lane and shows no returns.
  logic       trace_in_valid;
  logic [3:0] trace_in_bank;

  always_comb begin
    trace_in_valid = 1'b0;
    trace_in_bank = '0;
    for (int i = 0; i < LANES; i++) begin
      if (trace_lane == LANE_BITS'(i)) begin
        trace_in_valid = lane_in_valid[i];
        trace_in_bank = lane_in_bank[i];
      end
    end
  end

  // The return side has one register more than the grant side, because the
  // grant side starts from the allocator's grant register.
  logic       trace_return;
  logic [3:0] trace_return_bank;

  always_ff @(posedge clk) begin
    if (rst_copy[RESET_DEBUG]) begin
      trace_return <= 1'b0;
      dbg_grant <= 1'b0;
      dbg_return <= 1'b0;
    end else begin
      trace_return <= trace_in_valid;
      dbg_grant <= trace_granted;
      dbg_return <= trace_return;
    end
  end

  always_ff @(posedge clk) begin
    trace_return_bank <= trace_in_bank;
    dbg_bank <= trace_bank;
    dbg_return_bank <= trace_return_bank;
  end

  assign scan_out = '0;

endmodule
