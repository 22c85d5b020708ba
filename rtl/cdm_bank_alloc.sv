// Bank allocator. Each cycle it matches the lanes to the sixteen image banks along
// wrapped diagonals, starting from the diagonal of the rotating priority p. We keep
// every need vector rotated by p (column c stands for bank c + p), which turns the
// diagonal order into a fixed wavefront where step k offers lane i column i + k.
// Advancing p is then a one-place shift of the stored vectors, and only the write
// mask needs rotating within the cycle.
module cdm_bank_alloc
  import cdm_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,

  input  logic [LANES-1:0]                   fetch_req,
  input  logic [LANES-1:0][12:0]             fetch_origin,
  output logic [LANES-1:0]                   fetch_ack,

  input  logic [15:0]                        wr_mask_next,

  output logic [15:0]                        bank_req_valid,
  output logic [15:0][12:0]                  bank_req_origin,
  output logic [15:0][LANE_BITS-1:0]         bank_req_lane,

  input  logic [LANE_BITS-1:0]               trace_lane,
  output logic                               trace_granted,
  output logic [3:0]                         trace_bank
);

  logic [3:0]                  priority_q;
  logic [15:0]                 priority_hot_q;
  logic [LANES-1:0][15:0]      need_q;
  logic [LANES-1:0][15:0]      taken_q;
  logic [LANES-1:0]            granted_q;
  logic [LANES-1:0]            reload_empty_q;
  logic [LANES-1:0]            reload_last_q;
  logic [LANES-1:0]            fetch_ack_q;
  logic [LANES-1:0][12:0]      origin_q;
  logic [LANES-1:0][3:0]       grant_bank_q;

  logic [15:0]                 column_masked;
  logic [LANES-1:0][15:0]      need;
  logic [LANES-1:0][15:0]      grant;
  logic [LANES-1:0]            granted;
  logic [LANES-1:0][15:0]      lane_open;
  logic [15:0][3:0]            column_bank;
  logic [LANES-1:0][3:0]       grant_bank;
  logic [LANES-1:0]            need_empty;
  logic [LANES-1:0]            need_single;

  // priority counter, binary and one-hot
  always_ff @(posedge clk) begin
    if (rst) begin
      priority_q <= '0;
      priority_hot_q <= 16'd1;
    end else begin
      priority_q <= priority_q + 4'd1;
      priority_hot_q <= {priority_hot_q[14:0], priority_hot_q[15]};
    end
  end

  // write mask in rotated columns
  always_comb begin
    for (int column = 0; column < 16; column++) begin
      column_masked[column] = |(priority_hot_q & {wr_mask_next, wr_mask_next}[column +: 16]);
    end
  end

  // The last grants and the reload are applied here rather than at the end of
  // the previous cycle, where they would lengthen the matching loop.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic reload;
      reload = reload_empty_q[lane] | (reload_last_q[lane] & granted_q[lane]);
      need[lane] = (need_q[lane] & ~taken_q[lane]) | {16{reload}};
    end
  end

  // wrapped wavefront
  always_comb begin
    logic [LANES-1:0] lane_free;
    logic [15:0]      column_free;
    logic             wanted;
    logic             column_open;
    lane_free = '1;
    column_free = ~column_masked;
    grant = '0;
    for (int step = 0; step < 16; step++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        wanted = need[lane][(lane + step) % 16];
        lane_open[lane][step] = lane_free[lane];
        column_open = column_free[(lane + step) % 16];
        grant[lane][(lane + step) % 16] = wanted & lane_free[lane] & column_open;
        column_free[(lane + step) % 16] = column_open & ~(wanted & lane_free[lane]);
        lane_free[lane] = lane_free[lane] & ~(wanted & column_open);
      end
    end
    granted = ~lane_free;
  end

  // A lane is granted on the last step on which it is still open, so its bank
  // comes from a select chain that takes each step's lane state as it settles.
  always_comb begin
    for (int column = 0; column < 16; column++) begin
      column_bank[column] = 4'(column) + priority_q;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      grant_bank[lane] = column_bank[lane % 16];
      for (int step = 1; step < 16; step++) begin
        if (lane_open[lane][step]) begin
          grant_bank[lane] = column_bank[(lane + step) % 16];
        end
      end
    end
  end

  // site hand-over
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      need_empty[lane] = need[lane] == '0;
      need_single[lane] = !need_empty[lane] && (need[lane] & (need[lane] - 16'd1)) == '0;
      fetch_ack[lane] = fetch_req[lane] & (need_empty[lane] | (need_single[lane] & granted[lane]));
    end
  end

  // Shift by one column as p advances, so the stored vectors stay aligned to p.
  always_ff @(posedge clk) begin
    if (rst) begin
      need_q <= '0;
      taken_q <= '0;
      granted_q <= '0;
      reload_empty_q <= '0;
      reload_last_q <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        need_q[lane] <= {need[lane][0], need[lane][15:1]};
        taken_q[lane] <= {grant[lane][0], grant[lane][15:1]};
      end
      granted_q <= granted;
      reload_empty_q <= fetch_req & need_empty;
      reload_last_q <= fetch_req & need_single;
    end
  end

  // The new origin is taken one cycle after fetch_ack, because the grant in the
  // fetch_ack cycle still belongs to the old site and reads origin_q in stage A.
  // A lane loads its next origin no earlier than the end of that cycle, so the
  // origin is read straight from the lane port.
  always_ff @(posedge clk) begin
    fetch_ack_q <= fetch_ack;
    for (int lane = 0; lane < LANES; lane++) begin
      if (fetch_ack_q[lane]) begin
        origin_q[lane] <= fetch_origin[lane];
      end
    end
  end

  // grant register
  always_ff @(posedge clk) begin
    grant_bank_q <= grant_bank;
  end

  // stage A requests per bank
  always_comb begin
    for (int bank = 0; bank < 16; bank++) begin
      logic [LANES-1:0] hit;
      for (int lane = 0; lane < LANES; lane++) begin
        hit[lane] = granted_q[lane] && grant_bank_q[lane] == 4'(bank);
      end
      bank_req_valid[bank] = |hit;
      for (int bit_index = 0; bit_index < LANE_BITS; bit_index++) begin
        logic [LANES-1:0] lane_has_bit;
        for (int lane = 0; lane < LANES; lane++) begin
          lane_has_bit[lane] = lane[bit_index];
        end
        bank_req_lane[bank][bit_index] = |(hit & lane_has_bit);
      end
      bank_req_origin[bank] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        bank_req_origin[bank] = bank_req_origin[bank] | ({13{hit[lane]}} & origin_q[lane]);
      end
    end
  end

  // traced lane
  // Taken from the grant register, not the diagonal search, so the debug port
  // adds no depth to stage G.
  always_comb begin
    trace_granted = 1'b0;
    trace_bank = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (trace_lane == LANE_BITS'(lane)) begin
        trace_granted = granted_q[lane];
        trace_bank = grant_bank_q[lane];
      end
    end
  end

endmodule
