// Collector. The dispatcher's hand-over fills a site table at the site's tag with
// what the descriptor already tells us, and the lane later writes its measurement
// into the reorder buffer at the same tag. The oldest result retires into the result
// output register when it has arrived, the register is free or being read, and the
// statistics unit can take a measured site. An out-of-tolerance site is copied from
// its lane's buffer to the profile store while the store has room, and its buffer is
// then released. No result retires while a copy runs.
module cdm_collect
  import cdm_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic [LANES-1:0]                disp_valid,
  input  logic [TAG_BITS-1:0]             disp_tag,
  input  logic [8:0]                      disp_site,
  input  logic [7:0]                      disp_tile,
  // nominal, tolerance, reserved bits and null flag are not needed here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]                     disp_desc,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LANES-1:0]                lane_res_valid,
  input  logic [LANES-1:0][TAG_BITS-1:0]  lane_res_tag,
  input  logic [LANES-1:0][15:0]          lane_res_cd,
  input  logic [LANES-1:0][15:0]          lane_res_bias,
  input  logic [LANES-1:0]                lane_res_no_edge,
  input  logic [LANES-1:0]                lane_res_hold,
  input  logic [LANES-1:0]                lane_res_buffer,
  output logic [LANE_BITS-1:0]            copy_lane,
  output logic                            copy_buffer,
  output logic [2:0]                      copy_word,
  input  logic [LANES-1:0][63:0]          lane_copy_data,
  output logic [LANES-1:0]                release_valid,
  output logic                            release_buffer,
  output logic [LANES-1:0]                lane_wake,
  input  logic                            res_ready,
  output logic                            res_valid,
  output logic [63:0]                     res_data,
  output logic                            st_valid,
  input  logic                            st_ready,
  output logic [7:0]                      st_field,
  output logic                            st_orient,
  output logic [15:0]                     st_bias,
  input  logic [6:0]                      pf_count,
  output logic                            pf_word_valid,
  output logic [2:0]                      pf_word_index,
  output logic [63:0]                     pf_word,
  output logic                            pf_commit,
  output logic                            retire,
  output logic                            copy_idle
);

  // site table
  // Sites of a tile are handed over in list order and retire in tag order, so
  // the table marks the first site of each tile and the site index is counted
  // again at retirement.
  logic [ROB_DEPTH-1:0]                site_first;
  logic [ROB_DEPTH-1:0][7:0]           site_tile;
  logic [ROB_DEPTH-1:0][7:0]           site_field;
  logic [ROB_DEPTH-1:0]                site_orient;
  logic [ROB_DEPTH-1:0]                site_window_error;
  logic [ROB_DEPTH-1:0][LANE_BITS-1:0] site_lane;
  logic [LANE_BITS-1:0]                disp_lane;

  always_comb begin
    disp_lane = '0;
    for (int l = 0; l < LANES; l++) begin
      disp_lane = disp_lane | ({LANE_BITS{disp_valid[l]}} & LANE_BITS'(l));
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ROB_DEPTH; e++) begin
      if (|disp_valid && disp_tag == TAG_BITS'(e)) begin
        site_first[e] <= disp_site == 9'd0;
        site_tile[e] <= disp_tile;
        site_field[e] <= disp_desc[19:12];
        site_orient[e] <= disp_desc[11];
        site_window_error[e] <= disp_desc[11] ? disp_desc[10:6] > 5'd16 : disp_desc[5:0] > 6'd48;
        site_lane[e] <= disp_lane;
      end
    end
  end

  // reorder buffer
  logic [ROB_DEPTH-1:0]                rob_valid;
  logic [ROB_DEPTH-1:0][15:0]          rob_cd;
  logic [ROB_DEPTH-1:0][15:0]          rob_bias;
  logic [ROB_DEPTH-1:0]                rob_no_edge;
  logic [ROB_DEPTH-1:0]                rob_hold;
  logic [ROB_DEPTH-1:0]                rob_buffer;

  // lane writes
  logic [ROB_DEPTH-1:0]                write_hit;
  logic [ROB_DEPTH-1:0][15:0]          write_cd;
  logic [ROB_DEPTH-1:0][15:0]          write_bias;
  logic [ROB_DEPTH-1:0]                write_no_edge;
  logic [ROB_DEPTH-1:0]                write_hold;
  logic [ROB_DEPTH-1:0]                write_buffer;

  always_comb begin
    write_hit = '0;
    write_cd = '0;
    write_bias = '0;
    write_no_edge = '0;
    write_hold = '0;
    write_buffer = '0;
    for (int e = 0; e < ROB_DEPTH; e++) begin
      for (int l = 0; l < LANES; l++) begin
        if (lane_res_valid[l] && lane_res_tag[l] == TAG_BITS'(e)) begin
          write_hit[e] = 1'b1;
          write_cd[e] = write_cd[e] | lane_res_cd[l];
          write_bias[e] = write_bias[e] | lane_res_bias[l];
          write_no_edge[e] = write_no_edge[e] | lane_res_no_edge[l];
          write_hold[e] = write_hold[e] | lane_res_hold[l];
          write_buffer[e] = write_buffer[e] | lane_res_buffer[l];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ROB_DEPTH; e++) begin
      if (write_hit[e]) begin
        rob_cd[e] <= write_cd[e];
        rob_bias[e] <= write_bias[e];
        rob_no_edge[e] <= write_no_edge[e];
        rob_hold[e] <= write_hold[e];
        rob_buffer[e] <= write_buffer[e];
      end
    end
  end

  // head of the buffer
  logic [TAG_BITS-1:0]  head;
  logic                 head_valid;
  logic                 head_first;
  logic [7:0]           head_tile;
  logic [7:0]           head_field;
  logic                 head_orient;
  logic                 head_window_error;
  logic [LANE_BITS-1:0] head_lane;
  logic [15:0]          head_cd;
  logic [15:0]          head_bias;
  logic                 head_no_edge;
  logic                 head_hold;
  logic                 head_buffer;
  logic                 head_measured;
  logic [8:0]           head_site;
  logic [8:0]           site_count;

  assign head_valid = rob_valid[head];
  assign head_first = site_first[head];
  assign head_tile = site_tile[head];
  assign head_field = site_field[head];
  assign head_orient = site_orient[head];
  assign head_window_error = site_window_error[head];
  assign head_lane = site_lane[head];
  assign head_cd = rob_cd[head];
  assign head_bias = rob_bias[head];
  assign head_no_edge = rob_no_edge[head];
  assign head_hold = rob_hold[head];
  assign head_buffer = rob_buffer[head];
  assign head_measured = !head_no_edge && !head_window_error;
  assign head_site = head_first ? 9'd0 : site_count;

  // retirement
  // res_ready comes straight from the pin and is kept last in these terms, because it
  // arrives halfway through the cycle.
  logic copy_busy;
  logic head_ready;
  logic result_free;
  logic retire_now;
  logic store_profile;
  logic start_copy;
  logic release_direct;

  assign head_ready = head_valid & ~copy_busy & (~head_measured | st_ready);
  assign result_free = ~res_valid | res_ready;
  assign retire_now = head_ready & result_free;
  assign st_valid = head_valid & ~copy_busy & head_measured & result_free;
  assign st_field = head_field;
  assign st_orient = head_orient;
  assign st_bias = head_bias;

  assign store_profile = (pf_count < 7'd64);
  assign start_copy = retire_now & head_hold & store_profile;
  assign release_direct = retire_now & head_hold & ~store_profile;

  always_ff @(posedge clk) begin
    if (rst) begin
      rob_valid <= '0;
      head <= '0;
      site_count <= '0;
      retire <= 1'b0;
    end else begin
      for (int e = 0; e < ROB_DEPTH; e++) begin
        if (write_hit[e]) begin
          rob_valid[e] <= 1'b1;
        end else if (retire_now && head == TAG_BITS'(e)) begin
          rob_valid[e] <= 1'b0;
        end
      end
      if (retire_now) begin
        head <= head + 1'b1;
        site_count <= head_site + 9'd1;
      end
      retire <= retire_now;
    end
  end

  // result output register
  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else if (result_free) begin
      res_valid <= head_ready;
    end
  end

  // A site without a measured CD reports zero CD and bias.
  always_ff @(posedge clk) begin
    if (retire_now) begin
      res_data[61:0] <= {head_hold & store_profile, head_window_error, head_no_edge, head_hold,
                         {16{head_measured}} & head_bias, {16{head_measured}} & head_cd,
                         head_orient, head_field, head_tile, head_site};
    end
  end

  assign res_data[63:62] = 2'b00;

  // profile copy-out
  logic copy_reading;
  logic copy_end;

  assign copy_end = copy_reading & (copy_word == 3'd7);

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_busy <= 1'b0;
      copy_reading <= 1'b0;
      pf_word_valid <= 1'b0;
      pf_commit <= 1'b0;
    end else begin
      if (start_copy) begin
        copy_busy <= 1'b1;
      end else if (pf_commit) begin
        copy_busy <= 1'b0;
      end
      if (start_copy) begin
        copy_reading <= 1'b1;
      end else if (copy_end) begin
        copy_reading <= 1'b0;
      end
      pf_word_valid <= copy_reading;
      pf_commit <= pf_word_valid & (pf_word_index == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    if (start_copy) begin
      copy_lane <= head_lane;
      copy_buffer <= head_buffer;
      copy_word <= 3'd0;
    end else if (copy_reading) begin
      copy_word <= copy_word + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_reading) begin
      pf_word <= lane_copy_data[copy_lane];
      pf_word_index <= copy_word;
    end
  end

  assign copy_idle = ~copy_busy;

  // buffer release and lane wake
  logic [LANE_BITS-1:0] target_lane;
  logic                 target_active;

  assign target_lane = copy_reading ? copy_lane : head_lane;
  assign target_active = copy_reading | start_copy | release_direct;

  always_ff @(posedge clk) begin
    if (rst) begin
      release_valid <= '0;
      lane_wake <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        release_valid[l] <= (copy_end | release_direct) & (target_lane == LANE_BITS'(l));
        lane_wake[l] <= target_active & (target_lane == LANE_BITS'(l));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (copy_end) begin
      release_buffer <= copy_buffer;
    end else if (release_direct) begin
      release_buffer <= head_buffer;
    end
  end

endmodule
