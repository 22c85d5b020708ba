// Bank allocator. Each cycle it matches the lanes to the sixteen image banks along
// wrapped diagonals, starting from the diagonal of the rotating priority p. We keep
// every need vector and the write mask rotated by p (column c stands for bank c + p),
// which turns the diagonal order into a fixed wavefront where step k offers lane i
// column i + k. Both are stored already rotated for the next cycle, so the search
// starts straight from flops.
module cdm_bank_alloc
  import cdm_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,

  input  logic [LANES-1:0]                   fetch_req,
  input  logic [LANES-1:0][12:0]             fetch_origin,
  output logic [LANES-1:0]                   fetch_ack,

  input  logic                               wr_beat,
  input  logic [3:0]                         wr_beat_bank,

  output logic [15:0]                        bank_req_valid,
  output logic [15:0][12:0]                  bank_req_origin,
  output logic [15:0][LANE_BITS-1:0]         bank_req_lane,

  input  logic [LANE_BITS-1:0]               trace_lane,
  output logic                               trace_granted,
  output logic [3:0]                         trace_bank
);

  logic [3:0]                  priority_q;
  logic [15:0]                 column_masked_q;
  logic [LANES-1:0][15:0]      need_q;
  logic [LANES-1:0]            granted_q;
  logic [LANES-1:0]            fetch_ack_q;
  logic [LANES-1:0][12:0]      origin_q;
  logic [LANES-1:0][3:0]       grant_bank_q;

  logic [3:0]                  write_column;
  logic [LANES-1:0][15:0]      need;
  logic [LANES-1:0][15:0]      grant;
  logic [LANES-1:0]            last_open;
  logic [LANES-1:0]            granted;
  logic [15:0][3:0]            column_bank;
  logic [LANES-1:0][3:0]       grant_bank;
  logic [LANES-1:0]            need_empty;
  logic [LANES-1:0]            need_single;
  logic [LANES-1:0]            accept;

  // priority counter
  always_ff @(posedge clk) begin
    if (rst) begin
      priority_q <= '0;
    end else begin
      priority_q <= priority_q + 4'd1;
    end
  end

  // write mask for the next cycle
  // The ingest gives the first of the beat's two banks one cycle before it
  // registers the mask itself. The next p is p + 1, and -(p + 1) is ~p.
  assign write_column = wr_beat_bank + ~priority_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      column_masked_q <= '0;
    end else begin
      for (int column = 0; column < 16; column++) begin
        column_masked_q[column] <= wr_beat && (write_column == 4'(column) || write_column == 4'(column - 1));
      end
    end
  end

  // A taken site's vector is filled in the next cycle, while fetch_ack_q is set.
  // Filling it at the end of the search would add a wide fan-out after the last step.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      need[lane] = need_q[lane] | {16{fetch_ack_q[lane]}};
    end
  end

  // wrapped wavefront
  always_comb begin
    logic [LANES-1:0] lane_free;
    logic [15:0]      column_free;
    logic             wanted;
    logic             column_open;
    lane_free = '1;
    column_free = ~column_masked_q;
    grant = '0;
    for (int step = 0; step < 16; step++) begin
      if (step == 15) begin
        last_open = lane_free;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        wanted = need[lane][(lane + step) % 16];
        column_open = column_free[(lane + step) % 16];
        grant[lane][(lane + step) % 16] = wanted & lane_free[lane] & column_open;
        column_free[(lane + step) % 16] = column_open & ~(wanted & lane_free[lane]);
        lane_free[lane] = lane_free[lane] & ~(wanted & column_open);
      end
    end
    granted = ~lane_free;
  end

  // bank of the grant
  // A lane still open at the last step can only be granted there, so that step
  // selects the bank with one mux behind the search. The earlier grants settle
  // sooner and reach it through an OR of their column banks.
  always_comb begin
    for (int column = 0; column < 16; column++) begin
      column_bank[column] = 4'(column) + priority_q;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      grant_bank[lane] = '0;
      for (int step = 0; step < 15; step++) begin
        grant_bank[lane] = grant_bank[lane] | ({4{grant[lane][(lane + step) % 16]}} & column_bank[(lane + step) % 16]);
      end
      if (last_open[lane]) begin
        grant_bank[lane] = column_bank[(lane + 15) % 16];
      end
    end
  end

  // site hand-over
  // A lane's request is taken when its vector is empty or in the cycle of its
  // last grant. The vector is full again in the next cycle, which is the one in
  // which the lane sees fetch_ack, so its request of that cycle is not taken twice.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      need_empty[lane] = need[lane] == '0;
      need_single[lane] = !need_empty[lane] && (need[lane] & (need[lane] - 16'd1)) == '0;
      accept[lane] = fetch_req[lane] & (need_empty[lane] | (need_single[lane] & granted[lane]));
    end
  end

  // need vectors
  // Shift by one column as p advances, so the stored vectors stay aligned to p.
  always_ff @(posedge clk) begin
    if (rst) begin
      need_q <= '0;
      granted_q <= '0;
      fetch_ack_q <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic [15:0] need_next;
        need_next = need[lane] & ~grant[lane];
        need_q[lane] <= {need_next[0], need_next[15:1]};
      end
      granted_q <= granted;
      fetch_ack_q <= accept;
    end
  end

  assign fetch_ack = fetch_ack_q;

  // The new origin is taken in the cycle in which the lane sees fetch_ack. The
  // grants up to then belong to the old site and read origin_q in stage A, and
  // the lane loads its next origin no earlier than the end of that cycle.
  always_ff @(posedge clk) begin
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
