// Measurement lane. A descriptor waits in the next register until a profile
// buffer is free and the allocator has taken the previous site, then the lane
// requests the site's sixteen words and files each one by the bank it came
// from. A full buffer is measured while the other one fills, and an
// out-of-tolerance site keeps its buffer until the collector releases it.
module cdm_lane
  import cdm_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic                disp_valid,
  // The collector keeps the field, and the reserved bits and null flag are unused.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]         disp_desc,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [TAG_BITS-1:0] disp_tag,
  input  logic                disp_half,
  output logic                desc_ready,

  input  logic [7:0]          threshold,
  input  logic [15:0]         scale,

  output logic                fetch_req,
  output logic [12:0]         fetch_origin,
  input  logic                fetch_ack,

  input  logic                xo_valid,
  input  logic [3:0]          xo_bank,
  input  logic [63:0]         xo_data,
  output logic                in_valid,
  output logic [3:0]          in_bank,

  output logic                res_valid,
  output logic [TAG_BITS-1:0] res_tag,
  output logic [15:0]         res_cd,
  output logic [15:0]         res_bias,
  output logic                res_no_edge,
  output logic                res_hold,
  output logic                res_buffer,

  input  logic                copy_buffer,
  input  logic [2:0]          copy_word,
  output logic [63:0]         copy_data,

  input  logic                release_valid,
  input  logic                release_buffer,

  output logic                busy,
  output logic                half0_pending,
  output logic                half1_pending
);

  typedef enum logic [1:0] {
    FREE,
    FILL,
    MEASURE,
    HOLD
  } buffer_state_t;

  logic                    next_empty;
  logic [5:0]              next_bx;
  logic [4:0]              next_by;
  logic                    next_orient;
  logic [15:0]             next_nominal;
  logic [11:0]             next_tolerance;
  logic                    next_window_error;
  logic [TAG_BITS-1:0]     next_tag;
  logic                    next_half;

  logic                    fetch_valid;
  logic [12:0]             fetch_origin_hold;

  buffer_state_t           state [2];
  logic [1:0]              filling;
  logic [1:0]              free;
  logic [1:0]              available;
  logic                    alloc_buffer;
  logic                    start;
  logic                    window_result;

  logic [TAG_BITS-1:0]     info_tag [2];
  logic [1:0]              info_orient;
  logic [16:0]             info_upper [2];
  logic [16:0]             info_lower [2];
  logic [3:0]              info_skew [2];
  logic [1:0]              info_half;

  logic [63:0]             in_data;
  logic                    fill_buffer;
  logic                    orient_load;
  logic                    orient_value;
  logic [1:0]              fill_orient;
  logic [3:0]              word_count;
  logic [3:0]              word;
  logic                    last_word;
  logic [1:0][1:0][7:0]    pair;
  logic [1:0][7:0]         minimum;
  logic [1:0][7:0]         maximum;
  logic [1:0][1:0][31:0][7:0] profile;
  logic                    measure_buffer;
  logic [1:0][15:0]        measure_select;
  logic [1:0][31:0][7:0]   measure_samples;

  logic                    measure_done;
  logic                    measure_result;
  logic [TAG_BITS-1:0]     result_tag;
  logic                    result_hold;
  logic [15:0]             measure_cd;
  logic [15:0]             measure_bias;
  logic                    measure_out_of_tol;
  logic                    measure_no_edge;

  // next-descriptor register
  always_ff @(posedge clk) begin
    if (rst) begin
      next_empty <= 1'b1;
    end else if (disp_valid) begin
      next_empty <= 1'b0;
    end else if (start || window_result) begin
      next_empty <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (disp_valid) begin
      next_bx <= disp_desc[5:0];
      next_by <= disp_desc[10:6];
      next_orient <= disp_desc[11];
      next_nominal <= disp_desc[35:20];
      next_tolerance <= disp_desc[47:36];
      next_window_error <= disp_desc[11] ? disp_desc[10:6] > 5'd16 : disp_desc[5:0] > 6'd48;
      next_tag <= disp_tag;
      next_half <= disp_half;
    end
  end

  assign desc_ready = next_empty;

  // site start
  // A buffer whose measurement ends within tolerance can be claimed in that
  // same cycle. The site's fetch request then rises in the next cycle, which
  // is the other buffer's last grant when the lane runs back to back.
  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      filling[buffer] = state[buffer] == FILL;
      free[buffer] = state[buffer] == FREE;
      available[buffer] = free[buffer] || (state[buffer] == MEASURE && measure_done
                                           && measure_buffer == 1'(buffer) && !measure_out_of_tol);
    end
  end

  assign alloc_buffer = !available[0];
  assign start = !next_empty && !next_window_error && !fetch_valid && available[alloc_buffer];
  assign window_result = !next_empty && next_window_error && !measure_result;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
    end else if (start) begin
      fetch_valid <= 1'b1;
    end else if (fetch_ack) begin
      fetch_valid <= 1'b0;
    end
  end

  // The allocator reads the origin in the cycle in which the lane sees
  // fetch_ack. A start can come no earlier than the next cycle, so the origin
  // holds until the end of that one.
  always_ff @(posedge clk) begin
    if (start) begin
      fetch_origin_hold <= {next_half, next_orient, next_by, next_bx};
    end
  end

  assign fetch_req = fetch_valid;
  assign fetch_origin = fetch_origin_hold;

  // site information per buffer
  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (start && alloc_buffer == 1'(buffer)) begin
        info_tag[buffer] <= next_tag;
        info_orient[buffer] <= next_orient;
        info_upper[buffer] <= {1'b0, next_nominal} + {5'd0, next_tolerance};
        info_lower[buffer] <= {5'd0, next_tolerance} - {1'b0, next_nominal};
        info_skew[buffer] <= next_bx[3:0] + next_by[3:0];
        info_half[buffer] <= next_half;
      end
    end
  end

  // lane input register
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= xo_valid;
    end
    in_bank <= xo_bank;
    in_data <= xo_data;
  end

  // word placement
  assign word = in_bank - info_skew[fill_buffer];
  assign last_word = in_valid && word_count == 4'd15;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_count <= '0;
    end else if (in_valid) begin
      word_count <= word_count + 4'd1;
    end
  end

  // samples, rounded mean across the profile
  function automatic logic [7:0] mean(input logic [7:0] x, input logic [7:0] y);
    return {1'b0, x[7:1]} + {1'b0, y[7:1]} + {7'd0, x[0] | y[0]};
  endfunction

  always_comb begin
    logic [3:0][7:0] bytes;
    for (int image = 0; image < 2; image++) begin
      bytes = in_data[32 * image +: 32];
      pair[image][0] = mean(bytes[0], fill_orient[image] ? bytes[1] : bytes[2]);
      pair[image][1] = mean(fill_orient[image] ? bytes[2] : bytes[1], bytes[3]);
    end
  end

  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      for (int index = 0; index < 16; index++) begin
        if (in_valid && fill_buffer == 1'(buffer) && word == 4'(index)) begin
          for (int image = 0; image < 2; image++) begin
            profile[buffer][image][2 * index] <= pair[image][0];
            profile[buffer][image][2 * index + 1] <= pair[image][1];
          end
        end
      end
    end
  end

  // running minimum and maximum of the filling buffer
  // All three comparisons run in parallel to keep the word stage short.
  always_ff @(posedge clk) begin
    logic first_lower;
    logic first_below;
    logic second_below;
    logic first_above;
    logic second_above;
    for (int image = 0; image < 2; image++) begin
      first_lower = pair[image][0] < pair[image][1];
      first_below = pair[image][0] < minimum[image] || word_count == 4'd0;
      second_below = pair[image][1] < minimum[image] || word_count == 4'd0;
      first_above = pair[image][0] > maximum[image] || word_count == 4'd0;
      second_above = pair[image][1] > maximum[image] || word_count == 4'd0;
      if (in_valid) begin
        if (first_lower ? first_below : second_below) begin
          minimum[image] <= first_lower ? pair[image][0] : pair[image][1];
        end
        if (first_lower ? second_above : first_above) begin
          maximum[image] <= first_lower ? pair[image][1] : pair[image][0];
        end
      end
    end
  end

  // buffer states
  // Each image has its own copy of the fill orientation, and each copy
  // reloads from the other so that synthesis keeps both.
  assign orient_load = (start && filling == 2'b00) || last_word;
  assign orient_value = start && (filling == 2'b00 || last_word) ? next_orient : info_orient[!fill_buffer];

  always_ff @(posedge clk) begin
    if (rst) begin
      state[0] <= FREE;
      state[1] <= FREE;
      fill_buffer <= 1'b0;
      fill_orient <= '0;
      measure_buffer <= 1'b0;
    end else begin
      if (start && filling == 2'b00) begin
        fill_buffer <= alloc_buffer;
      end else if (last_word) begin
        fill_buffer <= !fill_buffer;
      end
      fill_orient[0] <= orient_load ? orient_value : fill_orient[1];
      fill_orient[1] <= orient_load ? orient_value : fill_orient[0];
      if (last_word) begin
        measure_buffer <= fill_buffer;
      end
      for (int buffer = 0; buffer < 2; buffer++) begin
        case (state[buffer])
          FREE: begin
            if (start && alloc_buffer == 1'(buffer)) begin
              state[buffer] <= FILL;
            end
          end
          FILL: begin
            if (last_word && fill_buffer == 1'(buffer)) begin
              state[buffer] <= MEASURE;
            end
          end
          MEASURE: begin
            if (start && alloc_buffer == 1'(buffer)) begin
              state[buffer] <= FILL;
            end else if (measure_done && measure_buffer == 1'(buffer)) begin
              state[buffer] <= measure_out_of_tol ? HOLD : FREE;
            end
          end
          HOLD: begin
            if (release_valid && release_buffer == 1'(buffer)) begin
              state[buffer] <= FREE;
            end
          end
        endcase
      end
    end
  end

  // buffer select of the measurement
  // Thirty-two copies of the select drive 16 sample bits each. A copy reloads
  // from its neighbour rather than holding, because synthesis would merge
  // copies with identical inputs into one register with 512 loads.
  always_ff @(posedge clk) begin
    for (int image = 0; image < 2; image++) begin
      for (int group = 0; group < 16; group++) begin
        measure_select[image][group] <= last_word ? fill_buffer : measure_select[image][(group + 15) % 16];
      end
    end
  end

  always_comb begin
    for (int image = 0; image < 2; image++) begin
      for (int k = 0; k < 32; k++) begin
        measure_samples[image][k] = measure_select[image][k / 2] ? profile[1][image][k] : profile[0][image][k];
      end
    end
  end

  // measurement
  cdm_lane_measure u_measure (
    .clk        (clk),
    .rst        (rst),
    .start      (last_word),
    .samples    (measure_samples),
    .minimum    (minimum),
    .maximum    (maximum),
    .threshold  (threshold),
    .scale      (scale),
    .upper      (info_upper[measure_buffer]),
    .lower      (info_lower[measure_buffer]),
    .done       (measure_done),
    .result     (measure_result),
    .cd         (measure_cd),
    .bias       (measure_bias),
    .out_of_tol (measure_out_of_tol),
    .no_edge    (measure_no_edge)
  );

  // result register
  // The verdict frees or holds the buffer when the measurement is done, and
  // CD and bias follow one cycle later. The buffer can be claimed again in
  // between, so its tag and verdict are kept here.
  always_ff @(posedge clk) begin
    result_tag <= info_tag[measure_buffer];
    result_hold <= measure_out_of_tol;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= measure_result || window_result;
    end
  end

  // The result fields are valid only with res_valid, so they load every cycle.
  // CD and bias are passed on raw, and the collector clears them for a site
  // without a measured CD.
  always_ff @(posedge clk) begin
    res_tag <= measure_result ? result_tag : next_tag;
    res_cd <= measure_cd;
    res_bias <= measure_bias;
    res_no_edge <= measure_result && measure_no_edge;
    res_hold <= measure_result && result_hold;
    res_buffer <= measure_result && measure_buffer;
  end

  // profile copy-out
  assign copy_data = profile[copy_buffer][copy_word[2]][{copy_word[1:0], 3'b000} +: 8];

  // status
  always_comb begin
    logic [1:0] pending;
    pending = '0;
    if (!next_empty && !next_window_error) begin
      pending[next_half] = 1'b1;
    end
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (filling[buffer]) begin
        pending[info_half[buffer]] = 1'b1;
      end
    end
    half0_pending = pending[0];
    half1_pending = pending[1];
  end

  assign busy = !next_empty || fetch_valid || !free[0] || !free[1] || in_valid || measure_result || res_valid;

endmodule
