// Collector. The dispatcher's hand-over fills a site table at the site's tag with
// what the descriptor already tells us, and the lane later writes its measurement
// into the reorder buffer at the same tag. The oldest result moves into a retire
// register and retires from there into a two-entry result buffer when that buffer
// has room and the statistics unit can take a measured site. An out-of-tolerance
// site is copied from its lane's buffer to the profile store while the store has
// room, and its buffer is then released. No result retires while a copy runs.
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
  output logic [LANES-1:0]                copy_buffer,
  output logic [LANES-1:0][2:0]           copy_word,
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

  // hand-over register
  // The hand-over is registered here with its entry decoded, so that the dispatcher's
  // strobe reaches a few gates only and each table entry has its own write enable.
  logic [ROB_DEPTH-1:0]  hand_write;
  logic                  hand_first;
  logic [7:0]            hand_tile;
  logic [7:0]            hand_field;
  logic                  hand_orient;
  logic                  hand_window_error;
  logic [LANE_BITS-1:0]  hand_lane;
  logic [LANE_BITS-1:0]  disp_lane;

  always_comb begin
    disp_lane = '0;
    for (int l = 0; l < LANES; l++) begin
      disp_lane = disp_lane | ({LANE_BITS{disp_valid[l]}} & LANE_BITS'(l));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hand_write <= '0;
    end else begin
      for (int e = 0; e < ROB_DEPTH; e++) begin
        hand_write[e] <= |disp_valid && disp_tag == TAG_BITS'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    hand_first <= disp_site == 9'd0;
    hand_tile <= disp_tile;
    hand_field <= disp_desc[19:12];
    hand_orient <= disp_desc[11];
    hand_window_error <= disp_desc[11] ? disp_desc[10:6] > 5'd16 : disp_desc[5:0] > 6'd48;
    hand_lane <= disp_lane;
  end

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

  always_ff @(posedge clk) begin
    for (int e = 0; e < ROB_DEPTH; e++) begin
      if (hand_write[e]) begin
        site_first[e] <= hand_first;
        site_tile[e] <= hand_tile;
        site_field[e] <= hand_field;
        site_orient[e] <= hand_orient;
        site_window_error[e] <= hand_window_error;
        site_lane[e] <= hand_lane;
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

  // retire register
  // The head entry is read into this register ahead of its retirement, so the
  // retirement decision starts from flops instead of the 32-way read.
  logic [TAG_BITS-1:0]  head;
  logic                 ret_valid;
  logic                 ret_first;
  logic [7:0]           ret_tile;
  logic [7:0]           ret_field;
  logic                 ret_orient;
  logic                 ret_window_error;
  logic [LANE_BITS-1:0] ret_lane;
  logic [15:0]          ret_cd;
  logic [15:0]          ret_bias;
  logic                 ret_no_edge;
  logic                 ret_hold;
  logic                 ret_buffer;
  logic                 ret_measured;
  logic                 ret_open;
  logic                 head_take;
  logic                 retire_now;

  assign ret_open = ~ret_valid | retire_now;
  assign head_take = ret_open & rob_valid[head];

  always_ff @(posedge clk) begin
    if (ret_open) begin
      ret_first <= site_first[head];
      ret_tile <= site_tile[head];
      ret_field <= site_field[head];
      ret_orient <= site_orient[head];
      ret_window_error <= site_window_error[head];
      ret_lane <= site_lane[head];
      ret_cd <= rob_cd[head];
      ret_bias <= rob_bias[head];
      ret_no_edge <= rob_no_edge[head];
      ret_hold <= rob_hold[head];
      ret_buffer <= rob_buffer[head];
      ret_measured <= !rob_no_edge[head] && !site_window_error[head];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rob_valid <= '0;
      head <= '0;
      ret_valid <= 1'b0;
    end else begin
      for (int e = 0; e < ROB_DEPTH; e++) begin
        if (write_hit[e]) begin
          rob_valid[e] <= 1'b1;
        end else if (head_take && head == TAG_BITS'(e)) begin
          rob_valid[e] <= 1'b0;
        end
      end
      if (head_take) begin
        head <= head + 1'b1;
      end
      if (ret_open) begin
        ret_valid <= rob_valid[head];
      end
    end
  end

  // retirement
  logic       copy_busy;
  logic       skid_valid;
  logic       ret_ready;
  logic       store_profile;
  logic       start_copy;
  logic       release_direct;
  logic [8:0] ret_site;
  logic [8:0] site_count;

  assign ret_ready = ret_valid & ~copy_busy & ~skid_valid;
  assign retire_now = ret_ready & (~ret_measured | st_ready);
  assign st_valid = ret_ready & ret_measured;
  assign st_field = ret_field;
  assign st_orient = ret_orient;
  assign st_bias = ret_bias;

  assign store_profile = (pf_count < 7'd64);
  assign start_copy = retire_now & ret_hold & store_profile;
  assign release_direct = retire_now & ret_hold & ~store_profile;
  assign ret_site = ret_first ? 9'd0 : site_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      site_count <= '0;
      retire <= 1'b0;
    end else begin
      if (retire_now) begin
        site_count <= ret_site + 9'd1;
      end
      retire <= retire_now;
    end
  end

  // result buffer
  // res_ready goes only to the load enables of the output register and the skid
  // entry, because it arrives halfway through the cycle. A result retires only
  // while the skid entry is empty, so a result not taken at the port moves there.
  logic [61:0] result;
  logic [61:0] skid_data;
  logic        res_load;

  // A site without a measured CD reports zero CD and bias.
  assign result = {ret_hold & store_profile, ret_window_error, ret_no_edge, ret_hold,
                   {16{ret_measured}} & ret_bias, {16{ret_measured}} & ret_cd,
                   ret_orient, ret_field, ret_tile, ret_site};
  assign res_load = ~res_valid | res_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (res_load) begin
        res_valid <= skid_valid | retire_now;
      end
      skid_valid <= ~res_load & (skid_valid | retire_now);
    end
  end

  always_ff @(posedge clk) begin
    if (retire_now) begin
      skid_data <= result;
    end
    if (res_load & (skid_valid | retire_now)) begin
      res_data[61:0] <= skid_valid ? skid_data : result;
    end
  end

  assign res_data[63:62] = 2'b00;

  // profile copy-out
  // Each lane has its own copy of the buffer and word select, and the lane's copy
  // data is registered here before the select over lanes. Only the copied lane's
  // select moves. The copy to the profile store therefore ends a cycle later.
  logic [LANE_BITS-1:0]    copy_lane;
  logic [LANES-1:0]        copy_pick;
  logic [2:0]              copy_index;
  logic                    copy_reading;
  logic                    copy_end;
  logic                    copy_staged;
  logic [2:0]              staged_index;
  logic [LANES-1:0][63:0]  copy_data;
  logic [63:0]             picked_data;
  logic                    copy_release_buffer;

  assign copy_end = copy_reading & (copy_index == 3'd7);

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_busy <= 1'b0;
      copy_reading <= 1'b0;
      copy_staged <= 1'b0;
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
      copy_staged <= copy_reading;
      pf_word_valid <= copy_staged;
      pf_commit <= pf_word_valid & (pf_word_index == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    if (start_copy) begin
      copy_lane <= ret_lane;
      copy_release_buffer <= ret_buffer;
      copy_index <= 3'd0;
    end else if (copy_reading) begin
      copy_index <= copy_index + 3'd1;
    end
    for (int l = 0; l < LANES; l++) begin
      if (start_copy) begin
        copy_pick[l] <= ret_lane == LANE_BITS'(l);
      end
      if (start_copy && ret_lane == LANE_BITS'(l)) begin
        copy_buffer[l] <= ret_buffer;
        copy_word[l] <= 3'd0;
      end else if (copy_reading && copy_pick[l]) begin
        copy_word[l] <= copy_word[l] + 3'd1;
      end
    end
    staged_index <= copy_index;
    copy_data <= lane_copy_data;
  end

  always_comb begin
    picked_data = '0;
    for (int l = 0; l < LANES; l++) begin
      picked_data = picked_data | ({64{copy_pick[l]}} & copy_data[l]);
    end
  end

  always_ff @(posedge clk) begin
    if (copy_staged) begin
      pf_word <= picked_data;
      pf_word_index <= staged_index;
    end
  end

  assign copy_idle = ~copy_busy;

  // buffer release and lane wake
  logic [LANE_BITS-1:0] target_lane;
  logic                 target_active;

  assign target_lane = copy_reading ? copy_lane : ret_lane;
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
      release_buffer <= copy_release_buffer;
    end else if (release_direct) begin
      release_buffer <= ret_buffer;
    end
  end

endmodule
