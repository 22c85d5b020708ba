// Self-checking testbench of cdm, run once per +test=NAME
module cdm_tb;

  localparam int PIX_DEPTH  = 8192;
  localparam int SITE_DEPTH = 4096;
  localparam int RES_DEPTH  = 4096;
  localparam int OP_DEPTH   = 256;
  localparam int RING_GAP   = 8;
  localparam int MAX_ERRORS = 5;
  localparam int LATENCY    = 6;

  // site rate bar of the profiles run, in percent of LANES/16
  localparam int PROFILES_RATE_PCT = 80;

  // A reset pin reaches the logic through two synchronizer flops and two
  // reset flops, so a domain leaves reset on the fifth edge after release.
  localparam int RESET_EDGES = 4;

  // ring commands and registers
  localparam logic [2:0]  CMD_NONE    = 3'd0;
  localparam logic [2:0]  CMD_WRITE   = 3'd1;
  localparam logic [2:0]  CMD_READ    = 3'd2;
  localparam logic [11:0] ADDR_THRESH = 12'h000;
  localparam logic [11:0] ADDR_SCALE  = 12'h001;
  localparam logic [11:0] ADDR_TRACE  = 12'h002;
  localparam logic [11:0] ADDR_STATUS = 12'h003;
  localparam logic [11:0] ADDR_CLEAR  = 12'h004;
  localparam logic [11:0] ADDR_CONFIG = 12'h005;

  // answer checks
  localparam int EXPECT_ANY  = 0;
  localparam int EXPECT_SAME = 1;
  localparam int EXPECT_DONE = 2;
  localparam int EXPECT_READ = 3;
  localparam int EXPECT_ZERO = 4;

  string test_name = "workload";
  int    seed = 1;
  int    errors = 0;
  bit    finished = 1'b0;
  int    lanes = 8;

  // clocks
  real  period_ns = 0.8889;
  real  clk_high = 0.444;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high = $floor(period_ns * 500.0) / 1000.0;
    /* verilator lint_off ZERODLY */
    forever begin
      #((period_ns - clk_high) * 1ns) clk = 1'b1;
      #(clk_high * 1ns) clk = 1'b0;
    end
    /* verilator lint_on ZERODLY */
  end

  // The ring clock starts at an odd phase so that its edges wander against clk.
  initial begin
    #3.217ns;
    forever #5ns ring_clk = ~ring_clk;
  end

  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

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
  logic         res_ready = 1'b0;
  logic [63:0]  res_data;
  logic         ring_din;
  logic         ring_stb_in;
  logic         ring_dout;
  logic         ring_stb_out;
  logic         dbg_grant;
  logic [3:0]   dbg_bank;
  logic         dbg_return;
  logic [3:0]   dbg_return_bank;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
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

  // ring chain, optionally through two stand-in slices
  logic host_din = 1'b0;
  logic host_stb = 1'b0;
  bit   chain = 1'b0;
  logic upstream_dout;
  logic upstream_stb;
  logic downstream_dout;
  logic downstream_stb;
  logic tail_dout;
  logic tail_stb;

  cdm_tb_ring_slice u_upstream (
    .ring_clk (ring_clk),
    .clear    (!ring_rst_n),
    .din      (host_din),
    .stb_in   (host_stb),
    .dout     (upstream_dout),
    .stb_out  (upstream_stb)
  );

  cdm_tb_ring_slice u_downstream (
    .ring_clk (ring_clk),
    .clear    (!ring_rst_n),
    .din      (ring_dout),
    .stb_in   (ring_stb_out),
    .dout     (downstream_dout),
    .stb_out  (downstream_stb)
  );

  assign ring_din = chain ? upstream_dout : host_din;
  assign ring_stb_in = chain ? upstream_stb : host_stb;
  assign tail_dout = chain ? downstream_dout : ring_dout;
  assign tail_stb = chain ? downstream_stb : ring_stb_out;

  // reporting
  function automatic void finish_run();
    if (!finished) begin
      finished = 1'b1;
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Code after $finish still runs until the process waits, so later messages are dropped.
  function automatic void fail(string message);
    if (finished) return;
    errors++;
    $display("MISMATCH run=%s %s", test_name, message);
    if (errors >= MAX_ERRORS) finish_run();
  endfunction

  function automatic void expect_word(string what, logic [31:0] expected, logic [31:0] got);
    if (got !== expected) fail($sformatf("%s expected %08h got %08h", what, expected, got));
  endfunction

  function automatic logic [31:0] xorshift(logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // case files
  logic [131:0] pix_mem  [0:PIX_DEPTH-1];
  logic [67:0]  site_mem [0:SITE_DEPTH-1];
  logic [63:0]  res_mem  [0:RES_DEPTH-1];
  logic [127:0] map_mem  [0:511];
  logic [255:0] prof_mem [0:127];
  logic [31:0]  meta_mem [0:7];
  int           pix_total = 0;
  int           site_total = 0;
  int           res_total = 0;

  task automatic load_case(string name);
    string directory;
    directory = {"tests/cases/", name, "/"};
    for (int i = 0; i < 8; i++) meta_mem[i] = '0;
    $readmemh({directory, "meta.hex"}, meta_mem);
    pix_total = int'(meta_mem[0]);
    site_total = int'(meta_mem[1]);
    res_total = int'(meta_mem[2]);
    if (pix_total == 0 || pix_total > PIX_DEPTH || site_total == 0 || site_total > SITE_DEPTH
        || res_total > RES_DEPTH) begin
      fail($sformatf("case %s: missing or oversized case files (meta %0d %0d %0d)",
                     name, pix_total, site_total, res_total));
      finish_run();
      return;
    end
    pix_mem[pix_total - 1] = '0;
    site_mem[site_total - 1] = '0;
    $readmemh({directory, "pix.hex"}, pix_mem);
    $readmemh({directory, "site.hex"}, site_mem);
    if (res_total > 0) $readmemh({directory, "res.hex"}, res_mem);
    $readmemh({directory, "map.hex"}, map_mem);
    $readmemh({directory, "prof.hex"}, prof_mem);

    // Every stream ends with its marker, so a short file shows here.
    if (!pix_mem[pix_total - 1][128] || !site_mem[site_total - 1][64]) begin
      fail($sformatf("case %s: stream files shorter than meta.hex says", name));
      finish_run();
    end
  endtask

  function automatic int pix_tile_end(int tiles);
    int seen;
    seen = 0;
    for (int i = 0; i < pix_total; i++) begin
      if (pix_mem[i][128]) seen++;
      if (seen == tiles) return i + 1;
    end
    return pix_total;
  endfunction

  function automatic int site_tile_end(int tiles);
    int seen;
    seen = 0;
    for (int i = 0; i < site_total; i++) begin
      if (site_mem[i][64]) seen++;
      if (seen == tiles) return i + 1;
    end
    return site_total;
  endfunction

  function automatic int results_before_tile(int tile);
    int count;
    count = 0;
    for (int i = 0; i < res_total; i++) if (int'(res_mem[i][16:9]) < tile) count++;
    return count;
  endfunction

  // pixel sender
  int          pix_next = 0;
  int          pix_limit = 0;
  int          pix_idle_pct = 0;
  bit          pix_ready_seen = 1'b0;
  logic [31:0] pix_random = 32'h1F2E_3D4C;

  always @(negedge clk) begin
    if (pix_valid && pix_ready_seen) pix_next++;
    pix_ready_seen = pix_ready;
    pix_random = xorshift(pix_random);
    if (pix_next < pix_limit && int'(pix_random % 100) >= pix_idle_pct) begin
      pix_valid = 1'b1;
      pix_last = pix_mem[pix_next][128];
      pix_data = pix_mem[pix_next][127:0];
    end else begin
      pix_valid = 1'b0;
      pix_last = 1'b0;
      pix_data = '0;
    end
  end

  // site sender
  int          site_next = 0;
  int          site_limit = 0;
  int          site_idle_pct = 0;
  bit          site_ready_seen = 1'b0;
  logic [31:0] site_random = 32'h5A6B_7C8D;

  always @(negedge clk) begin
    if (site_valid && site_ready_seen) site_next++;
    site_ready_seen = site_ready;
    site_random = xorshift(site_random);
    if (site_next < site_limit && int'(site_random % 100) >= site_idle_pct) begin
      site_valid = 1'b1;
      site_last = site_mem[site_next][64];
      site_data = site_mem[site_next][63:0];
    end else begin
      site_valid = 1'b0;
      site_last = 1'b0;
      site_data = '0;
    end
  end

  // result receiver
  logic [63:0] res_got [0:RES_DEPTH-1];
  int          res_count = 0;
  logic [63:0] res_mask = '1;
  bit          res_on = 1'b0;
  bit          res_hold_check = 1'b0;
  int          res_ready_pct = 100;
  logic [31:0] res_random = 32'h9E37_79B9;
  bit          res_valid_seen = 1'b0;
  logic [63:0] res_data_seen = '0;
  longint      res_first_cycle = 0;
  longint      res_last_cycle = 0;

  function automatic void take_result(logic [63:0] data);
    if (res_count >= res_total) begin
      fail($sformatf("result index %0d beyond the %0d expected, got %016h", res_count, res_total, data));
      return;
    end
    if ((data & res_mask) !== (res_mem[res_count] & res_mask))
      fail($sformatf("result index %0d expected %016h got %016h", res_count, res_mem[res_count], data));
    res_got[res_count] = data;
    if (res_count == 0) res_first_cycle = cycle;
    res_last_cycle = cycle;
    res_count++;
  endfunction

  always @(negedge clk) begin
    if (res_on && res_valid_seen && res_ready) take_result(res_data_seen);
    if (res_on && res_hold_check && res_valid_seen && !res_ready && (!res_valid || res_data !== res_data_seen))
      fail($sformatf("res_valid or res_data changed without res_ready at cycle %0d (had %016h)",
                     cycle, res_data_seen));
    res_valid_seen = res_valid;
    res_data_seen = res_data;
    res_random = xorshift(res_random);
    res_ready = res_ready_pct >= 100 || int'(res_random % 100) < res_ready_pct;
  end

  // ports held low during a core reset
  bit reset_watch = 1'b0;

  always @(negedge clk) begin
    if (reset_watch && (pix_ready || site_ready || res_valid))
      fail($sformatf("pix_ready %b site_ready %b res_valid %b during core reset at cycle %0d",
                     pix_ready, site_ready, res_valid, cycle));
  end

  // traced lane: grants and returns paired per bank
  bit          trace_on = 1'b0;
  bit          trace_strict = 1'b0;
  longint      grant_time [16][16];
  int          grant_head [16];
  int          grant_pending [16];
  int          latency_low [16];
  int          latency_high [16];
  logic [15:0] banks_returned = '0;
  int          group_fill = 0;
  logic [15:0] group_banks = '0;
  longint      group_first = 0;
  longint      previous_group_first = 0;
  int          groups = 0;
  int          tight_groups = 0;
  int          back_to_back = 0;

  function automatic void trace_clear();
    for (int b = 0; b < 16; b++) begin
      grant_head[b] = 0;
      grant_pending[b] = 0;
    end
    group_fill = 0;
    group_banks = '0;
    previous_group_first = -100;
  endfunction

  function automatic void latency_clear();
    for (int b = 0; b < 16; b++) begin
      latency_low[b] = 1000000;
      latency_high[b] = -1;
    end
    banks_returned = '0;
    groups = 0;
    tight_groups = 0;
    back_to_back = 0;
  endfunction

  function automatic void trace_return(int bank);
    int latency;
    if (grant_pending[bank] == 0) begin
      fail($sformatf("dbg_return from bank %0d at cycle %0d with no grant outstanding", bank, cycle));
      return;
    end
    latency = int'(cycle - grant_time[bank][grant_head[bank]]);
    grant_head[bank] = (grant_head[bank] + 1) % 16;
    grant_pending[bank]--;
    banks_returned[bank] = 1'b1;
    if (latency < latency_low[bank]) latency_low[bank] = latency;
    if (latency > latency_high[bank]) latency_high[bank] = latency;
    if (trace_strict && latency != LATENCY)
      fail($sformatf("bank %0d latency expected %0d got %0d (return at cycle %0d)", bank, LATENCY, latency, cycle));
  endfunction

  function automatic void trace_grant(int bank);
    if (grant_pending[bank] == 16) begin
      fail($sformatf("16 grants of bank %0d outstanding at cycle %0d", bank, cycle));
    end else begin
      grant_time[bank][(grant_head[bank] + grant_pending[bank]) % 16] = cycle;
      grant_pending[bank]++;
    end

    // Sites of one lane are fetched one after the other, 16 grants each.
    if (group_fill == 0) begin
      group_first = cycle;
      group_banks = '0;
    end
    if (group_banks[bank])
      fail($sformatf("bank %0d granted twice for one site of the traced lane at cycle %0d", bank, cycle));
    group_banks[bank] = 1'b1;
    group_fill++;
    if (group_fill == 16) begin
      groups++;
      if (cycle - group_first == 15) tight_groups++;
      if (group_first - previous_group_first == 16) back_to_back++;
      previous_group_first = group_first;
      group_fill = 0;
    end
  endfunction

  int grants_seen = 0;
  int returns_seen = 0;
  bit trace_quiet = 1'b0;
  int busy_cycles = 0;

  always @(negedge clk) begin
    if (trace_on) begin
      if (dbg_return) begin
        returns_seen++;
        trace_return(int'(dbg_return_bank));
      end
      if (dbg_grant) begin
        grants_seen++;
        trace_grant(int'(dbg_bank));
      end
      if (trace_quiet && {dbg_grant, dbg_bank, dbg_return, dbg_return_bank} != '0) busy_cycles++;
    end
  end

  function automatic void trace_check_idle();
    for (int b = 0; b < 16; b++)
      if (grant_pending[b] != 0) fail($sformatf("bank %0d: %0d grants never returned", b, grant_pending[b]));
    if (group_fill != 0) fail($sformatf("traced lane stopped after %0d grants of a site", group_fill));
  endfunction

  // ring host
  logic [143:0] ring_collected = '0;
  int           ring_collected_bits = 0;
  int           ring_frames = 0;
  bit           ring_disturbed = 1'b0;
  int           ring_fall_results = 0;
  logic [47:0]  dut_sent = '0;
  int           dut_expect = EXPECT_ZERO;
  logic [47:0]  upstream_sent = '0;
  logic [47:0]  downstream_sent = '0;
  int           stand_in_expect = EXPECT_ZERO;
  logic [31:0]  ring_random = 32'hC0FF_EE11;

  always @(negedge ring_clk) begin
    if (tail_stb) begin
      if (ring_collected_bits < 144) ring_collected[ring_collected_bits] = tail_dout;
      ring_collected_bits++;
    end
  end

  function automatic logic [47:0] make_frame(logic done, logic [2:0] command, logic [11:0] address, logic [31:0] data);
    return {done, command, address, data};
  endfunction

  function automatic logic [31:0] ring_word();
    ring_random = xorshift(ring_random);
    return ring_random;
  endfunction

  function automatic logic [47:0] null_frame();
    logic [31:0] high;
    high = ring_word();
    return make_frame(1'b0, CMD_NONE, high[11:0], ring_word());
  endfunction

  function automatic logic [47:0] random_frame();
    logic [31:0] high;
    high = ring_word();
    return {high[15:0], ring_word()};
  endfunction

  function automatic void check_answer(string slot, logic [47:0] sent, int kind, logic [47:0] got);
    logic [47:0] expected;
    bit          good;
    case (kind)
      EXPECT_SAME: begin expected = sent; good = got == sent; end
      EXPECT_DONE: begin expected = {1'b1, sent[46:0]}; good = got == expected; end
      EXPECT_READ: begin expected = {1'b1, sent[46:32], got[31:0]}; good = got == expected; end
      EXPECT_ZERO: begin expected = '0; good = got == '0; end
      default: begin expected = got; good = 1'b1; end
    endcase
    if (!good)
      fail($sformatf("ring frame %0d %s sent %012h expected %012h got %012h", ring_frames, slot, sent, expected, got));
  endfunction

  // Shift one frame per slice, farthest slice first, then keep the strobe low
  // for the gap. The frames that come out are the answers to the last shift.
  task automatic ring_shift(input logic [47:0] dut_frame, input logic [47:0] upstream_frame,
                            input logic [47:0] downstream_frame);
    logic [143:0] stream;
    int           length;
    length = chain ? 144 : 48;
    stream = chain ? {upstream_frame, dut_frame, downstream_frame} : {96'b0, dut_frame};
    @(negedge ring_clk);
    ring_collected_bits = 0;
    for (int i = 0; i < length; i++) begin
      host_stb = 1'b1;
      host_din = stream[i];
      @(negedge ring_clk);
    end
    host_stb = 1'b0;
    host_din = 1'b0;
    ring_fall_results = res_count;
    repeat (RING_GAP - 1) @(negedge ring_clk);
  endtask

  task automatic ring_step(input logic [47:0] frame, input int expect_next, output logic [47:0] answer);
    logic [47:0] upstream_frame;
    logic [47:0] downstream_frame;
    upstream_frame = random_frame();
    downstream_frame = random_frame();
    ring_shift(frame, upstream_frame, downstream_frame);
    ring_frames++;
    if (!ring_disturbed && ring_collected_bits != (chain ? 144 : 48))
      fail($sformatf("ring frame %0d: %0d bits came out", ring_frames, ring_collected_bits));
    answer = chain ? ring_collected[95:48] : ring_collected[47:0];
    check_answer("slice", dut_sent, dut_expect, answer);
    if (chain) begin
      check_answer("downstream stand-in", downstream_sent, stand_in_expect, ring_collected[47:0]);
      check_answer("upstream stand-in", upstream_sent, stand_in_expect, ring_collected[143:96]);
    end
    dut_sent = frame;
    dut_expect = expect_next;
    upstream_sent = upstream_frame;
    downstream_sent = downstream_frame;
    stand_in_expect = EXPECT_SAME;
  endtask

  // Ring operations run back to back, each shift collecting the previous answer.
  logic [2:0]  op_command [0:OP_DEPTH-1];
  logic [11:0] op_address [0:OP_DEPTH-1];
  logic [31:0] op_data [0:OP_DEPTH-1];
  logic        op_done [0:OP_DEPTH-1];
  int          op_expect [0:OP_DEPTH-1];
  logic [31:0] op_value [0:OP_DEPTH-1];
  int          op_count = 0;

  function automatic void op_add(logic done, logic [2:0] command, logic [11:0] address, logic [31:0] data, int kind);
    op_done[op_count] = done;
    op_command[op_count] = command;
    op_address[op_count] = address;
    op_data[op_count] = data;
    op_expect[op_count] = kind;
    op_count++;
  endfunction

  function automatic void op_read(logic [11:0] address);
    op_add(1'b0, CMD_READ, address, ring_word(), EXPECT_READ);
  endfunction

  function automatic void op_write(logic [11:0] address, logic [31:0] data);
    op_add(1'b0, CMD_WRITE, address, data, EXPECT_DONE);
  endfunction

  task automatic ring_run_ops();
    logic [47:0] answer;
    for (int i = 0; i <= op_count; i++) begin
      if (i < op_count)
        ring_step(make_frame(op_done[i], op_command[i], op_address[i], op_data[i]), op_expect[i], answer);
      else
        ring_step(null_frame(), EXPECT_SAME, answer);
      if (i > 0) op_value[i - 1] = answer[31:0];
    end
    op_count = 0;
  endtask

  task automatic ring_write(logic [11:0] address, logic [31:0] data);
    op_write(address, data);
    ring_run_ops();
  endtask

  task automatic ring_read(logic [11:0] address, output logic [31:0] value);
    op_read(address);
    ring_run_ops();
    value = op_value[0];
  endtask

  task automatic read_map_entry(int orient, int field, output logic [127:0] entry);
    for (int w = 0; w < 4; w++) op_read(12'h800 | 12'(orient << 10) | 12'(field << 2) | 12'(w));
    ring_run_ops();
    entry = {op_value[3], op_value[2], op_value[1], op_value[0]};
  endtask

  task automatic read_profile_entry(int image, int entry, output logic [255:0] value);
    for (int w = 0; w < 8; w++) op_read(12'h400 | 12'(image << 9) | 12'(entry << 3) | 12'(w));
    ring_run_ops();
    for (int w = 0; w < 8; w++) value[32*w +: 32] = op_value[w];
  endtask

  task automatic read_lanes();
    logic [31:0] value;
    ring_read(ADDR_CONFIG, value);
    lanes = int'(value);
    if (lanes < 6 || lanes > 8) fail($sformatf("CONFIG reads %08h, LANES outside 6 to 8", value));
    if (lanes < 1 || lanes > 8) lanes = 8;
  endtask

  task automatic clear_maps();
    logic [31:0] status;
    ring_write(ADDR_CLEAR, 32'h1);
    for (int poll = 0; poll < 20; poll++) begin
      ring_read(ADDR_STATUS, status);
      if (!status[2]) return;
    end
    fail("STATUS bit 2 still set 20 polls after CLEAR");
  endtask

  task automatic check_status(int tiles, int profiles, int pixel_error, int site_error);
    logic [31:0] status;
    ring_read(ADDR_STATUS, status);
    expect_word("STATUS", {8'h00, 8'(tiles), 1'b0, 7'(profiles), 5'b0, 1'b0, 1'(site_error), 1'(pixel_error)},
                status);
  endtask

  // all four words of each listed map entry, a ring frame of reads at a time
  task automatic read_map_entries(ref int entries [0:511], input int used, ref logic [127:0] values [0:511]);
    for (int first = 0; first < used; first += OP_DEPTH / 4) begin
      int last;
      last = first + OP_DEPTH / 4 < used ? first + OP_DEPTH / 4 : used;
      for (int i = first; i < last; i++)
        for (int w = 0; w < 4; w++) op_read(12'h800 | 12'(entries[i] << 2) | 12'(w));
      ring_run_ops();
      for (int i = first; i < last; i++)
        for (int w = 0; w < 4; w++) values[i][32*w +: 32] = op_value[4 * (i - first) + w];
    end
  endtask

  // every word of the used map entries and of two that must stay clear
  task automatic check_map_entries();
    logic [127:0] values [0:511];
    int           entries [0:511];
    int           used;
    int           spare;

    used = 0;
    spare = 0;
    for (int e = 0; e < 512; e++) begin
      if (map_mem[e] != '0) begin
        entries[used] = e;
        used++;
      end else if (spare < 2 && (e == 0 || e >= 256)) begin
        entries[used] = e;
        used++;
        spare++;
      end
    end
    read_map_entries(entries, used, values);
    for (int i = 0; i < used; i++)
      if (values[i] !== map_mem[entries[i]])
        fail($sformatf("map entry orientation %0d field %0d expected %032h got %032h",
                       entries[i] / 256, entries[i] % 256, map_mem[entries[i]], values[i]));
    $display("map entries checked: %0d", used);
  endtask

  // every word of both images of the stored profile entries
  task automatic check_profile_entries(int stored);
    logic [255:0] value;
    int           last;
    for (int first = 0; first < 2 * stored; first += OP_DEPTH / 8) begin
      last = first + OP_DEPTH / 8 < 2 * stored ? first + OP_DEPTH / 8 : 2 * stored;
      for (int i = first; i < last; i++)
        for (int w = 0; w < 8; w++) op_read(12'h400 | 12'((i / stored) << 9) | 12'((i % stored) << 3) | 12'(w));
      ring_run_ops();
      for (int i = first; i < last; i++) begin
        for (int w = 0; w < 8; w++) value[32*w +: 32] = op_value[8 * (i - first) + w];
        if (value !== prof_mem[64 * (i / stored) + i % stored])
          fail($sformatf("profile image %0d entry %0d expected %064h got %064h", i / stored, i % stored,
                         prof_mem[64 * (i / stored) + i % stored], value));
      end
    end
    $display("profile entries checked: %0d of each image", stored);
  endtask

  // both profile buffers of every lane, after the run's own checks
  // A lane can start a site 16 cycles after the previous one only while its
  // other buffer is free, so a buffer left held by a wrong release shows
  // here whichever tag, lane and buffer took the site. Tile 0 of the case is
  // sent again once per traced lane, and with the profile store full its
  // results differ from the case's only in tile number and profile_stored.
  task automatic check_lane_buffers();
    int tile;

    if (int'(meta_mem[7]) < 64) fail("lane buffer check needs a case that fills the profile store");
    tile = int'(meta_mem[5]);
    res_total = results_before_tile(1);
    for (int lane = 0; lane < lanes; lane++) begin
      ring_write(ADDR_TRACE, 32'(lane));
      for (int r = 0; r < res_total; r++) begin
        res_mem[r][61] = 1'b0;
        res_mem[r][16:9] = 8'(tile);
      end

      stream_restart();
      trace_clear();
      latency_clear();
      trace_on = 1'b1;
      stream_to(pix_tile_end(1), site_tile_end(1));
      wait_all_results(20000);
      trace_check_idle();
      trace_on = 1'b0;
      $display("lane %0d: %0d sites, %0d started 16 cycles after the previous", lane, groups, back_to_back);
      if (back_to_back == 0)
        fail($sformatf("lane %0d never started a site 16 cycles after the previous one in tile %0d", lane,
                       tile));
      tile++;
    end
  endtask

  // map arithmetic
  function automatic bit measured(logic [63:0] result);
    return !result[59] && !result[60];
  endfunction

  function automatic logic [127:0] map_update(logic [127:0] entry, logic [63:0] result);
    logic [15:0]        count;
    logic [31:0]        sum;
    logic [47:0]        square_sum;
    logic signed [15:0] low;
    logic signed [15:0] high;
    logic signed [15:0] bias;
    logic signed [31:0] square;
    count = entry[15:0];
    sum = entry[47:16];
    square_sum = entry[95:48];
    low = entry[111:96];
    high = entry[127:112];
    bias = result[57:42];
    square = bias * bias;
    sum = sum + 32'(bias);
    square_sum = square_sum + 48'(unsigned'(square));
    if (count == 0) begin
      low = bias;
      high = bias;
    end else begin
      if (bias < low) low = bias;
      if (bias > high) high = bias;
    end
    if (count != 16'hffff) count = count + 1;
    return {high, low, square_sum, sum, count};
  endfunction

  function automatic int entry_of(logic [63:0] result);
    return int'(result[25]) * 256 + int'(result[24:17]);
  endfunction

  // stream control, applied at a rising edge so that the senders see it whole
  task automatic stream_to(int pix_end, int site_end);
    @(posedge clk);
    pix_limit = pix_end;
    site_limit = site_end;
  endtask

  task automatic stream_restart();
    @(posedge clk);
    pix_next = 0;
    site_next = 0;
    res_count = 0;
    res_first_cycle = 0;
    res_last_cycle = 0;
  endtask

  task automatic wait_results(int target, int limit);
    longint start;
    start = cycle;
    while (res_count < target) begin
      @(posedge clk);
      if (cycle - start > longint'(limit)) begin
        fail($sformatf("%0d of %0d results after %0d cycles (beat %0d, descriptor %0d)",
                       res_count, target, limit, pix_next, site_next));
        finish_run();
      end
    end
  endtask

  task automatic wait_all_results(int limit);
    wait_results(res_total, limit);
    repeat (64) @(posedge clk);
    if (res_count != res_total) fail($sformatf("%0d results, expected %0d", res_count, res_total));
  endtask

  task automatic wait_core_ready();
    int waited;
    waited = 0;
    @(negedge clk);
    while (!(pix_ready && site_ready)) begin
      @(negedge clk);
      waited++;
      if (waited > 40) begin
        fail("pix_ready and site_ready still low 40 cycles after the core reset");
        finish_run();
      end
    end
  endtask

  task automatic start_run();
    trace_clear();
    latency_clear();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    #1.7ns;
    ring_rst_n = 1'b1;
    @(posedge clk);
    #0.29ns;
    rst_n = 1'b1;
    wait_core_ready();
    repeat (RESET_EDGES + 2) @(posedge ring_clk);
    res_on = 1'b1;
    res_hold_check = 1'b1;
  endtask

  // runs
  task automatic run_workload();
    real rate;

    read_lanes();
    clear_maps();
    load_case("workload");
    trace_on = 1'b1;
    stream_to(pix_total, site_total);
    wait_all_results(40000);
    trace_check_idle();

    rate = real'(res_count - 1) / real'(res_last_cycle - res_first_cycle);
    $display("site rate %0d results in %0d cycles, %0.4f sites per cycle, LANES %0d",
             res_count, res_last_cycle - res_first_cycle, rate, lanes);
    $display("FIGURE site_rate_pct %0.2f", 100.0 * rate * 16.0 / real'(lanes));

    check_status(int'(meta_mem[5]), int'(meta_mem[7]), 0, 0);
    check_map_entries();
  endtask

  task automatic run_conflict_free();
    ring_write(ADDR_TRACE, 32'h2);
    load_case("single_tile");
    trace_strict = 1'b1;
    trace_on = 1'b1;
    stream_to(pix_total, site_total);
    wait_all_results(20000);
    trace_check_idle();
    $display("traced lane 2: %0d sites, %0d on 16 consecutive cycles, %0d started 16 cycles after the previous",
             groups, tight_groups, back_to_back);
    if (groups == 0) fail("traced lane 2 fetched no site");
    if (tight_groups == 0) fail("no site of the traced lane took its 16 grants on 16 consecutive cycles");
    if (back_to_back == 0) fail("no site of the traced lane started 16 cycles after the previous one");
    check_status(int'(meta_mem[5]), int'(meta_mem[7]), 0, 0);
  endtask

  task automatic run_latency();
    int worst;
    int spread_low;
    int spread_high;

    read_lanes();
    load_case("workload");
    trace_strict = 1'b1;

    // one tile per TRACE value, changed while the block is idle
    for (int traced = 0; traced < 8; traced++) begin
      if (traced > 0) ring_write(ADDR_TRACE, 32'(traced));
      banks_returned = '0;
      groups = 0;
      grants_seen = 0;
      returns_seen = 0;
      busy_cycles = 0;
      trace_quiet = traced >= lanes;
      trace_clear();
      trace_on = 1'b1;
      stream_to(pix_tile_end(traced + 1), site_tile_end(traced + 1));
      wait_results(results_before_tile(traced + 1), 20000);
      repeat (32) @(posedge clk);
      trace_check_idle();
      trace_on = 1'b0;
      $display("TRACE %0d: banks returned %04h, %0d sites, %0d grants, %0d returns", traced, banks_returned,
               groups, grants_seen, returns_seen);
      if (traced < lanes && banks_returned != 16'hffff)
        fail($sformatf("traced lane %0d: banks never returned %04h", traced, ~banks_returned));
      if (trace_quiet && busy_cycles != 0)
        fail($sformatf("TRACE %0d selects no lane, but the debug ports were not all 0 in %0d cycles", traced,
                       busy_cycles));
    end
    trace_quiet = 1'b0;
    wait_all_results(1000);

    worst = -1;
    spread_low = 1000000;
    spread_high = -1;
    for (int b = 0; b < 16; b++) begin
      if (latency_high[b] > worst) worst = latency_high[b];
      if (latency_low[b] < spread_low) spread_low = latency_low[b];
      if (latency_high[b] > spread_high) spread_high = latency_high[b];
    end
    $display("FIGURE bank_latency_max %0d", worst);
    $display("FIGURE bank_latency_spread %0d", spread_high - spread_low);
  endtask

  task automatic run_ring();
    logic [127:0] entry_states [0:1024];
    logic [127:0] entry;
    int           state_count;
    int           states_folded;
    int           last_state;
    int           reads;
    int           reads_inside;
    int           found;
    int           measured_total;
    longint       start;

    clear_maps();

    // reset values, unlisted addresses
    op_read(ADDR_THRESH);
    op_read(ADDR_SCALE);
    op_read(ADDR_TRACE);
    op_read(ADDR_STATUS);
    op_read(ADDR_CLEAR);
    op_read(ADDR_CONFIG);
    op_read(12'h006);
    op_read(12'h3ff);
    ring_run_ops();
    expect_word("THRESH after reset", 32'h80, op_value[0]);
    expect_word("SCALE after reset", 32'h100, op_value[1]);
    expect_word("TRACE after reset", 32'h0, op_value[2]);
    expect_word("STATUS after reset", 32'h0, op_value[3]);
    expect_word("CLEAR read", 32'h0, op_value[4]);
    lanes = int'(op_value[5]);
    if (lanes < 6 || lanes > 8) fail($sformatf("CONFIG reads %08h, LANES outside 6 to 8", op_value[5]));
    expect_word("read of 0x006", 32'h0, op_value[6]);
    expect_word("read of 0x3ff", 32'h0, op_value[7]);

    // writes, unlisted bits, read-only addresses, frames that must pass unchanged
    op_write(ADDR_THRESH, 32'hffff_ff5a);
    op_write(ADDR_SCALE, 32'habcd_1234);
    op_write(ADDR_TRACE, 32'hffff_fffd);
    op_write(ADDR_CONFIG, 32'hffff_ffff);
    op_write(ADDR_STATUS, 32'hffff_ffff);
    op_write(12'h006, 32'h1234_5678);
    op_write(12'h81c, 32'h1234_5678);
    op_write(12'h400, 32'h1234_5678);
    op_add(1'b0, 3'd3, ADDR_THRESH, 32'h11, EXPECT_SAME);
    op_add(1'b0, 3'd7, ADDR_SCALE, 32'h22, EXPECT_SAME);
    op_add(1'b1, CMD_WRITE, ADDR_THRESH, 32'h33, EXPECT_SAME);
    op_add(1'b1, CMD_READ, ADDR_SCALE, 32'h44, EXPECT_SAME);
    op_add(1'b0, CMD_NONE, ADDR_TRACE, 32'h55, EXPECT_SAME);
    op_read(ADDR_THRESH);
    op_read(ADDR_SCALE);
    op_read(ADDR_TRACE);
    op_read(ADDR_CONFIG);
    op_read(ADDR_STATUS);
    op_read(12'h006);
    ring_run_ops();
    expect_word("THRESH after write of ffffff5a", 32'h5a, op_value[13]);
    expect_word("SCALE after write of abcd1234", 32'h1234, op_value[14]);
    expect_word("TRACE after write of fffffffd", 32'h5, op_value[15]);
    expect_word("CONFIG after write", 32'(lanes), op_value[16]);
    expect_word("STATUS after write of ones", 32'h0, op_value[17]);
    expect_word("read of 0x006 after write", 32'h0, op_value[18]);

    op_write(ADDR_THRESH, 32'h80);
    op_write(ADDR_SCALE, 32'h100);
    op_write(ADDR_TRACE, 32'h1);
    op_read(ADDR_THRESH);
    op_read(ADDR_SCALE);
    op_read(ADDR_TRACE);
    ring_run_ops();
    expect_word("THRESH restored", 32'h80, op_value[3]);
    expect_word("SCALE restored", 32'h100, op_value[4]);
    expect_word("TRACE set", 32'h1, op_value[5]);

    // map entry (0, 7) read during traffic
    read_map_entry(0, 7, entry);
    if (entry !== '0) fail($sformatf("map entry (0, 7) after clear and a write to its address got %032h", entry));
    load_case("one_field");
    measured_total = 0;
    for (int r = 0; r < res_total; r++) if (measured(res_mem[r])) measured_total++;
    trace_on = 1'b1;
    res_ready_pct = 8;
    entry_states[0] = '0;
    state_count = 1;
    states_folded = 0;
    last_state = 0;
    reads = 0;
    reads_inside = 0;
    start = cycle;
    stream_to(pix_total, site_total);
    while (res_count < res_total) begin
      read_map_entry(0, 7, entry);
      while (states_folded < res_count) begin
        if (measured(res_got[states_folded])) begin
          entry_states[state_count] = map_update(entry_states[state_count - 1], res_got[states_folded]);
          state_count++;
        end
        states_folded++;
      end
      found = -1;
      for (int j = last_state; j < state_count && found < 0; j++)
        if (entry_states[j] === entry) found = j;
      reads++;
      if (found < 0) begin
        fail($sformatf("map entry (0, 7) read %0d got %032h, no state from %0d to %0d", reads, entry,
                       last_state, state_count - 1));
      end else begin
        if (found > 0 && found < measured_total) reads_inside++;
        last_state = found;
      end
      if (cycle - start > 200000) begin
        fail($sformatf("%0d of %0d results after %0d cycles", res_count, res_total, cycle - start));
        finish_run();
      end
    end
    res_ready_pct = 100;
    wait_all_results(1000);
    $display("map entry (0, 7): %0d reads during traffic, %0d between updates", reads, reads_inside);
    if (reads_inside < 2) fail("fewer than 2 map reads landed between updates");
    read_map_entry(0, 7, entry);
    if (entry !== map_mem[7]) fail($sformatf("map entry (0, 7) expected %032h got %032h", map_mem[7], entry));
    check_status(int'(meta_mem[5]), int'(meta_mem[7]), 0, 0);
  endtask

  task automatic run_reset_core();
    logic [47:0] answer;
    logic [31:0] value;
    int          received;

    load_case("workload");
    trace_on = 1'b1;
    stream_to(pix_total, site_total);
    wait_results(700, 20000);

    // core reset alone in mid-tile
    @(posedge clk);
    #0.37ns;
    rst_n = 1'b0;
    pix_limit = 0;
    site_limit = 0;
    trace_on = 1'b0;
    res_hold_check = 1'b0;
    repeat (RESET_EDGES + 1) @(posedge clk);
    reset_watch = 1'b1;
    received = res_count;
    $display("core reset at beat %0d, descriptor %0d, after %0d results", pix_next, site_next, received);
    if (pix_next % 1024 == 0 || received == 0) fail("core reset did not fall in mid-tile with results flowing");
    load_case("small");
    stream_restart();
    trace_clear();

    // A command during the reset passes with done clear.
    ring_step(make_frame(1'b0, CMD_WRITE, ADDR_TRACE, 32'h5), EXPECT_SAME, answer);
    fork
      ring_step(null_frame(), EXPECT_SAME, answer);
      begin
        repeat (10) @(negedge ring_clk);
        @(posedge clk);
        #0.29ns;
        rst_n = 1'b1;
        reset_watch = 1'b0;
        pix_limit = pix_total;
        site_limit = site_total;
        trace_on = 1'b1;
        res_hold_check = 1'b1;
      end
    join
    wait_all_results(20000);
    trace_check_idle();
    ring_read(ADDR_TRACE, value);
    expect_word("TRACE after a write during the core reset", 32'h0, value);
    check_status(int'(meta_mem[5]), int'(meta_mem[7]), 0, 0);
  endtask

  task automatic run_reset_ring();
    logic [47:0] answer;
    logic [31:0] value;

    load_case("workload");
    trace_on = 1'b1;
    stream_to(pix_total, site_total);
    wait_results(200, 20000);

    // ring reset in the middle of a frame, held past the strobe's fall
    dut_expect = EXPECT_ANY;
    ring_disturbed = 1'b1;
    fork
      ring_step(make_frame(1'b0, CMD_WRITE, ADDR_THRESH, 32'h11), EXPECT_ZERO, answer);
      begin
        repeat (20) @(negedge ring_clk);
        #1.3ns;
        ring_rst_n = 1'b0;
      end
    join
    ring_disturbed = 1'b0;
    #2.9ns;
    ring_rst_n = 1'b1;
    repeat (RESET_EDGES) @(posedge ring_clk);
    op_read(ADDR_THRESH);
    op_read(ADDR_TRACE);
    ring_run_ops();
    expect_word("THRESH after a ring reset during its write", 32'h80, op_value[0]);
    expect_word("TRACE after a ring reset", 32'h0, op_value[1]);

    // ring reset while the core executes a write
    trace_on = 1'b0;
    fork
      ring_step(make_frame(1'b0, CMD_WRITE, ADDR_TRACE, 32'h3), EXPECT_ZERO, answer);
      begin
        wait (host_stb == 1'b1);
        wait (host_stb == 1'b0);
        repeat (4) @(negedge ring_clk);
        #2.3ns;
        ring_rst_n = 1'b0;
        repeat (2) @(posedge ring_clk);
        #1.1ns;
        ring_rst_n = 1'b1;
        repeat (RESET_EDGES) @(posedge ring_clk);
      end
    join
    ring_read(ADDR_TRACE, value);
    expect_word("TRACE written just before a ring reset", 32'h3, value);
    $display("ring resets done after %0d results", res_count);
    if (res_count >= res_total) fail("results stopped flowing before the ring resets ended");

    wait_all_results(20000);
    check_status(int'(meta_mem[5]), int'(meta_mem[7]), 0, 0);
  endtask

  task automatic run_backpressure();
    logic [31:0] pace;
    logic [47:0] answer;
    int          entries [0:511];
    int          used;
    int          polls;

    clear_maps();
    load_case("workload");
    used = 0;
    for (int e = 0; e < 512; e++) begin
      if (map_mem[e] != '0) begin
        entries[used] = e;
        used++;
      end
    end

    pace = 32'(seed) * 32'h2545_f491 + 32'h1;
    res_random = pace ^ 32'h9e37_79b9;
    pix_random = pace ^ 32'h1f2e_3d4c;
    site_random = pace ^ 32'h5a6b_7c8d;
    pix_idle_pct = 15;
    site_idle_pct = 15;
    trace_on = 1'b1;
    stream_to(pix_total, site_total);

    fork
      // res_ready duty changes every 200 cycles
      while (res_count < res_total) begin
        pace = xorshift(pace);
        case (pace % 4)
          0: res_ready_pct = 5;
          1: res_ready_pct = 40;
          2: res_ready_pct = 70;
          default: res_ready_pct = 100;
        endcase
        repeat (200) @(posedge clk);
        if (cycle > 80000) begin
          fail($sformatf("%0d of %0d results at cycle %0d", res_count, res_total, cycle));
          finish_run();
        end
      end

      // Each map read of word 0 takes a read slot of the statistics unit
      // from the results that retire meanwhile.
      begin
        polls = 0;
        while (res_count < res_total) begin
          ring_step(make_frame(1'b0, CMD_READ, 12'h800 | 12'(entries[polls % used] << 2), ring_word()),
                    EXPECT_READ, answer);
          polls++;
        end
        ring_step(null_frame(), EXPECT_SAME, answer);
      end
    join
    res_ready_pct = 100;
    wait_all_results(1000);
    trace_check_idle();
    check_status(int'(meta_mem[5]), int'(meta_mem[7]), 0, 0);

    // count and low half of the sum of every used entry
    for (int i = 0; i < used; i++) op_read(12'h800 | 12'(entries[i] << 2));
    ring_run_ops();
    for (int i = 0; i < used; i++)
      expect_word($sformatf("map entry orientation %0d field %0d word 0", entries[i] / 256, entries[i] % 256),
                  map_mem[entries[i]][31:0], op_value[i]);
    $display("map reads during traffic: %0d, entries checked: %0d", polls, used);
  endtask

  task automatic run_errors();
    logic [31:0] status;
    load_case("errors");
    trace_on = 1'b1;
    stream_to(pix_total, site_total);
    wait_all_results(30000);
    trace_check_idle();

    // sticky bits, cleared one at a time
    check_status(int'(meta_mem[5]), int'(meta_mem[7]), 1, 1);
    ring_write(ADDR_STATUS, 32'hffff_fffc);
    check_status(int'(meta_mem[5]), int'(meta_mem[7]), 1, 1);
    ring_write(ADDR_STATUS, 32'h1);
    check_status(int'(meta_mem[5]), int'(meta_mem[7]), 0, 1);
    ring_write(ADDR_STATUS, 32'h2);
    ring_read(ADDR_STATUS, status);
    expect_word("STATUS after both sticky bits cleared", {8'h00, meta_mem[5][7:0], 1'b0, meta_mem[7][6:0], 8'h00},
                status);
  endtask

  task automatic run_overflow();
    logic [255:0] value;
    int           whole [0:1];
    int           stored;
    int           last;

    read_lanes();
    load_case("overflow");
    op_write(ADDR_THRESH, meta_mem[3]);
    op_write(ADDR_SCALE, meta_mem[4]);
    op_read(ADDR_THRESH);
    op_read(ADDR_SCALE);
    ring_run_ops();
    expect_word("THRESH", meta_mem[3], op_value[2]);
    expect_word("SCALE", meta_mem[4], op_value[3]);

    trace_on = 1'b1;
    stream_to(pix_total, site_total);
    wait_all_results(20000);
    trace_check_idle();
    check_status(int'(meta_mem[5]), int'(meta_mem[7]), 0, 0);

    // first and last entries whole, then word 0 of every entry
    stored = int'(meta_mem[7]);
    whole[0] = 0;
    whole[1] = stored - 1;
    for (int image = 0; image < 2; image++) begin
      for (int i = 0; i < 2; i++) begin
        read_profile_entry(image, whole[i], value);
        if (value !== prof_mem[64 * image + whole[i]])
          fail($sformatf("profile image %0d entry %0d expected %064h got %064h", image, whole[i],
                         prof_mem[64 * image + whole[i]], value));
      end
    end
    for (int first = 0; first < 2 * stored; first += OP_DEPTH) begin
      last = first + OP_DEPTH < 2 * stored ? first + OP_DEPTH : 2 * stored;
      for (int i = first; i < last; i++) op_read(12'h400 | 12'((i / stored) << 9) | 12'((i % stored) << 3));
      ring_run_ops();
      for (int i = first; i < last; i++)
        expect_word($sformatf("profile image %0d entry %0d word 0", i / stored, i % stored),
                    prof_mem[64 * (i / stored) + i % stored][31:0], op_value[i - first]);
    end
    check_lane_buffers();
  endtask

  task automatic run_clear();
    logic [47:0]  answer;
    logic [31:0]  status;
    logic [127:0] entries_read [0:511];
    logic [255:0] profiles_read [0:3];
    int           entries [0:511];
    int           slot_of [0:511];
    int           used;
    int           clear_low;
    int           clear_high;
    int           stored;
    int           passing;
    int           first_pass;

    load_case("overflow");
    op_write(ADDR_THRESH, meta_mem[3]);
    op_write(ADDR_SCALE, meta_mem[4]);
    ring_run_ops();

    used = 0;
    for (int e = 0; e < 512; e++) begin
      slot_of[e] = -1;
      if (map_mem[e] != '0 && used < 64) begin
        slot_of[e] = used;
        entries[used] = e;
        used++;
      end
    end

    // profile_stored is checked below, against the boundary that the clear fell on
    res_mask = ~(64'h1 << 61);
    trace_on = 1'b1;
    stream_to(pix_total, site_total);
    wait_results(150, 20000);
    ring_step(make_frame(1'b0, CMD_WRITE, ADDR_CLEAR, ring_word()), EXPECT_DONE, answer);
    clear_low = ring_fall_results;
    status = 32'h4;
    for (int poll = 0; poll < 10 && status[2]; poll++) begin
      ring_step(make_frame(1'b0, CMD_READ, ADDR_STATUS, ring_word()), EXPECT_READ, answer);
      ring_step(null_frame(), EXPECT_SAME, answer);
      status = answer[31:0];
    end
    if (status[2]) fail("STATUS bit 2 still set after the clear");
    clear_high = res_count;
    $display("clear issued after %0d results, over after %0d", clear_low, clear_high);
    wait_all_results(20000);
    trace_check_idle();

    ring_read(ADDR_STATUS, status);
    stored = int'(status[14:8]);
    read_map_entries(entries, used, entries_read);
    for (int i = 0; i < 4; i++) read_profile_entry(i / 2, i % 2, profiles_read[i]);

    // Find the retirement boundaries that explain every observation.
    passing = 0;
    first_pass = -1;
    for (int boundary = clear_low; boundary <= clear_high; boundary++) begin
      logic [127:0] folded [0:63];
      int           earlier;
      int           after;
      bit           good;
      earlier = 0;
      after = 0;
      good = 1'b1;
      for (int i = 0; i < used; i++) folded[i] = '0;
      for (int r = 0; r < res_total; r++) begin
        logic flag;
        int   slot;
        if (r < boundary) begin
          flag = res_mem[r][61];
          if (res_mem[r][58]) earlier++;
        end else begin
          flag = res_mem[r][58] && after < 64;
          if (res_mem[r][58]) after++;
          slot = slot_of[entry_of(res_mem[r])];
          if (measured(res_mem[r]) && slot >= 0) folded[slot] = map_update(folded[slot], res_mem[r]);
        end
        if (res_got[r][61] !== flag) good = 1'b0;
      end
      if (stored != (after < 64 ? after : 64)) good = 1'b0;
      for (int i = 0; i < used; i++) if (entries_read[i] !== folded[i]) good = 1'b0;
      for (int i = 0; i < 4; i++)
        if (i % 2 < after && earlier + i % 2 < 64 && profiles_read[i] !== prof_mem[64 * (i / 2) + earlier + i % 2])
          good = 1'b0;
      if (good) begin
        passing++;
        if (first_pass < 0) first_pass = boundary;
      end
    end
    $display("clear fell between results: %0d boundaries fit, first before result %0d, profile count %0d",
             passing, first_pass, stored);
    if (passing == 0)
      fail($sformatf("no retirement boundary from %0d to %0d explains the maps, flags and profile count",
                     clear_low, clear_high));
  endtask

  task automatic run_profiles();
    real rate;

    read_lanes();
    load_case("profiles");
    clear_maps();
    op_write(ADDR_THRESH, meta_mem[3]);
    op_write(ADDR_SCALE, meta_mem[4]);
    ring_run_ops();

    trace_on = 1'b1;
    stream_to(pix_total, site_total);
    wait_all_results(20000);
    trace_check_idle();

    // The copy-out stalls retirement, but the lanes keep working meanwhile,
    // so the run must still reach the workload's rate bar.
    rate = real'(res_count - 1) / real'(res_last_cycle - res_first_cycle);
    $display("profiles rate %0d results in %0d cycles, %0.2f%% of LANES/16", res_count,
             res_last_cycle - res_first_cycle, 100.0 * rate * 16.0 / real'(lanes));
    if (100.0 * rate * 16.0 / real'(lanes) < PROFILES_RATE_PCT)
      fail($sformatf("profiles: %0d results took %0d cycles, below %0d%% of LANES/16", res_count,
                     res_last_cycle - res_first_cycle, PROFILES_RATE_PCT));

    check_status(int'(meta_mem[5]), int'(meta_mem[7]), 0, 0);
    check_map_entries();
    check_profile_entries(int'(meta_mem[7]));
    check_lane_buffers();
  endtask

  task automatic run_ring_core_reset();
    logic [47:0] answer;

    chain = 1'b1;
    op_read(ADDR_THRESH);
    op_read(ADDR_SCALE);
    op_read(ADDR_TRACE);
    op_read(ADDR_CONFIG);
    op_write(ADDR_THRESH, 32'h3c);
    op_write(ADDR_SCALE, 32'h155);
    op_write(ADDR_TRACE, 32'h4);
    op_read(ADDR_THRESH);
    op_read(ADDR_SCALE);
    op_read(ADDR_TRACE);
    ring_run_ops();
    expect_word("THRESH after reset", 32'h80, op_value[0]);
    expect_word("SCALE after reset", 32'h100, op_value[1]);
    expect_word("TRACE after reset", 32'h0, op_value[2]);
    lanes = int'(op_value[3]);
    expect_word("THRESH written", 32'h3c, op_value[7]);
    expect_word("SCALE written", 32'h155, op_value[8]);
    expect_word("TRACE written", 32'h4, op_value[9]);
    res_hold_check = 1'b0;

    // core reset ends while the slice still holds its request
    @(posedge clk);
    #0.41ns;
    rst_n = 1'b0;
    repeat (RESET_EDGES + 2) @(posedge clk);
    fork
      ring_step(make_frame(1'b0, CMD_WRITE, ADDR_THRESH, 32'h11), EXPECT_SAME, answer);
      begin
        wait (host_stb == 1'b1);
        wait (host_stb == 1'b0);
        repeat (6) @(negedge ring_clk);
        #1.9ns;
        rst_n = 1'b1;
      end
    join
    ring_step(null_frame(), EXPECT_SAME, answer);

    // core reset ends while the next frame shifts
    @(posedge clk);
    #0.41ns;
    rst_n = 1'b0;
    repeat (RESET_EDGES + 2) @(posedge clk);
    ring_step(make_frame(1'b0, CMD_WRITE, ADDR_TRACE, 32'h6), EXPECT_SAME, answer);
    fork
      ring_step(make_frame(1'b0, CMD_READ, ADDR_THRESH, ring_word()), EXPECT_READ, answer);
      begin
        wait (host_stb == 1'b1);
        repeat (60) @(negedge ring_clk);
        #0.9ns;
        rst_n = 1'b1;
      end
    join
    ring_step(null_frame(), EXPECT_SAME, answer);
    expect_word("THRESH read in the frame shifted across the core reset release", 32'h80, answer[31:0]);
    wait_core_ready();

    op_read(ADDR_THRESH);
    op_read(ADDR_SCALE);
    op_read(ADDR_TRACE);
    op_read(ADDR_STATUS);
    op_read(ADDR_CONFIG);
    ring_run_ops();
    expect_word("THRESH after the core resets", 32'h80, op_value[0]);
    expect_word("SCALE after the core resets", 32'h100, op_value[1]);
    expect_word("TRACE after the core resets", 32'h0, op_value[2]);
    expect_word("STATUS after the core resets", 32'h0, op_value[3]);
    expect_word("CONFIG after the core resets", 32'(lanes), op_value[4]);
  endtask

  // Each run has a watchdog of twice its expected simulated time.
  initial begin
    real limit_us;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    case (test_name)
      "workload":        limit_us = 200.0;
      "conflict_free":   limit_us = 20.0;
      "latency":         limit_us = 40.0;
      "ring":            limit_us = 100.0;
      "reset_core":      limit_us = 30.0;
      "reset_ring":      limit_us = 30.0;
      "backpressure":    limit_us = 100.0;
      "errors":          limit_us = 40.0;
      "overflow":        limit_us = 200.0;
      "clear":           limit_us = 200.0;
      "ring_core_reset": limit_us = 80.0;
      "profiles":        limit_us = 1200.0;
      default: begin
        limit_us = 1.0;
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    fork
      begin
        /* verilator lint_off ZERODLY */
        #(limit_us * 1us);
        /* verilator lint_on ZERODLY */
        fail($sformatf("watchdog expired after %0.0f us (%0d results, beat %0d, descriptor %0d)",
                       limit_us, res_count, pix_next, site_next));
        finish_run();
      end
    join_none

    start_run();
    case (test_name)
      "workload":        run_workload();
      "conflict_free":   run_conflict_free();
      "latency":         run_latency();
      "ring":            run_ring();
      "reset_core":      run_reset_core();
      "reset_ring":      run_reset_ring();
      "backpressure":    run_backpressure();
      "errors":          run_errors();
      "overflow":        run_overflow();
      "clear":           run_clear();
      "ring_core_reset": run_ring_core_reset();
      "profiles":        run_profiles();
      default: ;
    endcase
    $display("run %s: %0d results, %0d ring frames, cycle %0d", test_name, res_count, ring_frames, cycle);
    finish_run();
  end

endmodule
