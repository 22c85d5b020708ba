// Pixel ingest. Beats pass the port registers into a two-entry skid buffer, and
// the write stage takes one beat a cycle from it, counts beats and writes the two
// bank words of each beat. A tile's first beat waits until its half is free, and
// a tile that runs past beat 1023 is discarded up to its marker.
module cdm_ingest (
  input  logic         clk,
  input  logic         rst,

  input  logic         pix_valid,
  input  logic         pix_last,
  input  logic [127:0] pix_data,
  output logic         pix_ready,

  input  logic [1:0]   half_free,

  output logic         tile_done,
  output logic         tile_bad,
  output logic         error_pulse,

  output logic         wr_beat,
  output logic [3:0]   wr_beat_bank,
  output logic [15:0]  wr_en,
  output logic [15:0]  wr_sel_b,
  output logic [7:0]   wr_addr,
  output logic [63:0]  wr_data_a,
  output logic [63:0]  wr_data_b
);

  localparam int BEAT_BITS = 129;

  logic                      port_valid_q;
  logic [BEAT_BITS-1:0]      port_beat_q;
  logic                      ready_seen_q;
  logic [1:0][BEAT_BITS-1:0] skid_q;
  logic [1:0]                skid_count_q;
  logic                      skid_head_q;

  logic                      half_q;
  logic [9:0]                beat_q;
  logic                      discard_q;

  logic                      write_q;
  logic [4:0]                write_block_row_q;
  logic [4:0]                write_pair_q;
  logic                      write_half_q;
  logic [127:0]              write_data_q;

  logic                      arrive;
  logic                      head_valid;
  logic [BEAT_BITS-1:0]      head;
  logic                      head_last;
  logic [127:0]              head_data;
  logic                      take;
  logic                      from_skid;
  logic                      push;
  logic [1:0]                skid_count_next;
  logic                      tile_start;
  logic                      write;
  logic                      tile_end;
  logic                      tile_end_bad;
  logic [3:0]                bank_a;
  logic [3:0]                write_bank_a;

  // port registers
  always_ff @(posedge clk) begin
    port_valid_q <= pix_valid;
    port_beat_q <= {pix_last, pix_data};
    if (rst) begin
      ready_seen_q <= 1'b0;
    end else begin
      ready_seen_q <= pix_ready;
    end
  end

  // A beat in the port register was taken only if the sender also saw ready.
  assign arrive = port_valid_q & ready_seen_q;

  // head of the skid buffer, or the port register straight through
  assign from_skid = skid_count_q != 2'd0;
  assign head_valid = from_skid | arrive;
  assign head = from_skid ? skid_q[skid_head_q] : port_beat_q;
  assign {head_last, head_data} = head;

  // write stage acceptance
  assign tile_start = !discard_q && beat_q == 10'd0;
  assign take = head_valid && (discard_q || !tile_start || half_free[half_q]);
  assign write = take && !discard_q;
  assign tile_end = take && head_last;
  assign tile_end_bad = discard_q || beat_q != 10'd1023;

  // skid buffer
  assign push = arrive && (from_skid || !take);
  assign skid_count_next = skid_count_q + 2'(push) - 2'(take && from_skid);

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count_q <= '0;
      skid_head_q <= 1'b0;
    end else begin
      skid_count_q <= skid_count_next;
      if (take && from_skid) begin
        skid_head_q <= ~skid_head_q;
      end
    end
    if (push) begin
      skid_q[skid_head_q ^ (skid_count_q == 2'd1)] <= port_beat_q;
    end
  end

  // Ready is a flop, so one more beat can land in the cycle after it falls. It stays
  // high only while the buffer has room for that beat and the next.
  always_ff @(posedge clk) begin
    if (rst) begin
      pix_ready <= 1'b0;
    end else begin
      pix_ready <= skid_count_next == 2'd0 || (skid_count_next == 2'd1 && !pix_ready);
    end
  end

  // beat count, half and discard
  always_ff @(posedge clk) begin
    if (rst) begin
      half_q <= 1'b0;
      beat_q <= '0;
      discard_q <= 1'b0;
    end else if (take) begin
      if (tile_end) begin
        half_q <= ~half_q;
        beat_q <= '0;
        discard_q <= 1'b0;
      end else if (!discard_q && beat_q == 10'd1023) begin
        beat_q <= '0;
        discard_q <= 1'b1;
      end else if (!discard_q) begin
        beat_q <= beat_q + 10'd1;
      end
    end
  end

  // banks of the two blocks
  assign bank_a = {beat_q[2:0], 1'b0} + beat_q[8:5];

  // The allocator registers its own rotated mask of the two banks, so it takes
  // the beat one stage before the first write stage.
  assign wr_beat = write;
  assign wr_beat_bank = bank_a;

  // first write stage, one cycle ahead of the bank write
  always_ff @(posedge clk) begin
    if (rst) begin
      write_q <= 1'b0;
      tile_done <= 1'b0;
      tile_bad <= 1'b0;
    end else begin
      write_q <= write;
      tile_done <= tile_end;
      tile_bad <= tile_end && tile_end_bad;
    end
    if (write) begin
      write_block_row_q <= beat_q[9:5];
      write_pair_q <= beat_q[4:0];
      write_half_q <= half_q;
      write_data_q <= head_data;
    end
  end

  assign error_pulse = tile_bad;

  assign write_bank_a = {write_pair_q[2:0], 1'b0} + write_block_row_q[3:0];

  // bank write
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_en <= '0;
    end else begin
      wr_en <= write_q ? (16'd1 << write_bank_a) | (16'd1 << (write_bank_a + 4'd1)) : '0;
    end
    if (write_q) begin
      wr_sel_b <= 16'd1 << (write_bank_a + 4'd1);
      wr_addr <= {write_half_q, write_block_row_q, write_pair_q[4:3]};
      wr_data_a <= {write_data_q[111:104], write_data_q[103:96], write_data_q[79:72], write_data_q[71:64],
                    write_data_q[47:40], write_data_q[39:32], write_data_q[15:8], write_data_q[7:0]};
      wr_data_b <= {write_data_q[127:120], write_data_q[119:112], write_data_q[95:88], write_data_q[87:80],
                    write_data_q[63:56], write_data_q[55:48], write_data_q[31:24], write_data_q[23:16]};
    end
  end

endmodule
