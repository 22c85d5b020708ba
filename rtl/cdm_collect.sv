// Collector. Lanes write their results into a 32-entry reorder buffer at the site's
// tag, and the oldest result retires into the result output register when it has
// arrived, the register is free or being read, and the statistics unit can take a
// measured site. An out-of-tolerance site is copied from its lane's buffer to the
// profile store while the store has room, and its buffer is then released. No result
// retires while a copy runs.
module cdm_collect
  import cdm_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic [LANES-1:0]                lane_res_valid,
  input  logic [LANES-1:0][TAG_BITS-1:0]  lane_res_tag,
  /* verilator lint_off UNUSEDSIGNAL */
  // bit 61 is set here and bits 63:62 are reserved
  input  logic [LANES-1:0][63:0]          lane_res_word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LANES-1:0]                lane_res_hold,
  input  logic [LANES-1:0]                lane_res_buffer,
  input  logic [LANES-1:0]                lane_res_measured,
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

  // reorder buffer
  logic [ROB_DEPTH-1:0]                rob_valid;
  logic [ROB_DEPTH-1:0][60:0]          rob_word;
  logic [ROB_DEPTH-1:0]                rob_hold;
  logic [ROB_DEPTH-1:0]                rob_buffer;
  logic [ROB_DEPTH-1:0]                rob_measured;
  logic [ROB_DEPTH-1:0][LANE_BITS-1:0] rob_lane;

  // lane writes
  logic [ROB_DEPTH-1:0]                write_hit;
  logic [ROB_DEPTH-1:0][60:0]          write_word;
  logic [ROB_DEPTH-1:0]                write_hold;
  logic [ROB_DEPTH-1:0]                write_buffer;
  logic [ROB_DEPTH-1:0]                write_measured;
  logic [ROB_DEPTH-1:0][LANE_BITS-1:0] write_lane;

  always_comb begin
    write_hit = '0;
    write_word = '0;
    write_hold = '0;
    write_buffer = '0;
    write_measured = '0;
    write_lane = '0;
    for (int e = 0; e < ROB_DEPTH; e++) begin
      for (int l = 0; l < LANES; l++) begin
        if (lane_res_valid[l] && lane_res_tag[l] == TAG_BITS'(e)) begin
          write_hit[e] = 1'b1;
          write_word[e] = write_word[e] | lane_res_word[l][60:0];
          write_hold[e] = write_hold[e] | lane_res_hold[l];
          write_buffer[e] = write_buffer[e] | lane_res_buffer[l];
          write_measured[e] = write_measured[e] | lane_res_measured[l];
          write_lane[e] = write_lane[e] | LANE_BITS'(l);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ROB_DEPTH; e++) begin
      if (write_hit[e]) begin
        rob_word[e] <= write_word[e];
        rob_hold[e] <= write_hold[e];
        rob_buffer[e] <= write_buffer[e];
        rob_measured[e] <= write_measured[e];
        rob_lane[e] <= write_lane[e];
      end
    end
  end

  // head of the buffer
  logic [TAG_BITS-1:0]  head;
  logic                 head_valid;
  logic [60:0]          head_word;
  logic                 head_hold;
  logic                 head_buffer;
  logic                 head_measured;
  logic [LANE_BITS-1:0] head_lane;

  assign head_valid = rob_valid[head];
  assign head_word = rob_word[head];
  assign head_hold = rob_hold[head];
  assign head_buffer = rob_buffer[head];
  assign head_measured = rob_measured[head];
  assign head_lane = rob_lane[head];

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
  assign st_field = head_word[24:17];
  assign st_orient = head_word[25];
  assign st_bias = head_word[57:42];

  assign store_profile = (pf_count < 7'd64);
  assign start_copy = retire_now & head_hold & store_profile;
  assign release_direct = retire_now & head_hold & ~store_profile;

  always_ff @(posedge clk) begin
    if (rst) begin
      rob_valid <= '0;
      head <= '0;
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

  always_ff @(posedge clk) begin
    if (retire_now) begin
      res_data[61:0] <= {head_hold & store_profile, head_word};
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
