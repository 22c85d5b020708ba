// Statistics unit. Each measured site reads its map entry in a read slot, the entry is
// registered, the next cycle computes the update and the following write slot stores
// it, so the unit takes one site every two cycles. A site whose entry still sits in the
// update register takes it from there. A map clear drains the pipeline and then writes
// zeros to every entry of both maps, and a readback of word 0 borrows a read slot.
module cdm_stats (
  input  logic        clk,
  input  logic        rst,
  input  logic        st_valid,
  output logic        st_ready,
  input  logic [7:0]  st_field,
  input  logic        st_orient,
  input  logic [15:0] st_bias,
  input  logic        clear_req,
  input  logic        copy_idle,
  output logic        clear_busy,
  output logic        clear_start,
  input  logic        rb_req,
  input  logic [8:0]  rb_entry,
  input  logic [1:0]  rb_word,
  output logic        rb_ack,
  output logic        rb_ok,
  output logic [31:0] rb_data
);

  // slots
  logic read_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_slot <= 1'b1;
    end else begin
      read_slot <= ~read_slot;
    end
  end

  // accepted site
  logic        accept;
  logic        wait_valid;
  logic [8:0]  wait_entry;
  logic [15:0] wait_bias;
  logic        wait_read;
  logic        rb_pending;
  logic        rb_read;
  logic        clear_pending;
  logic        sweeping;

  assign accept = st_valid & st_ready;
  assign rb_read = read_slot & rb_pending;
  assign wait_read = read_slot & wait_valid & ~rb_pending;

  always_ff @(posedge clk) begin
    if (accept) begin
      wait_entry <= {st_orient, st_field};
      wait_bias <= st_bias;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_valid <= 1'b0;
      st_ready <= 1'b0;
    end else begin
      wait_valid <= (wait_valid & ~wait_read) | accept;
      st_ready <= ~((wait_valid & ~wait_read) | accept) & ~clear_req & ~clear_busy;
    end
  end

  // read stage
  logic        read_valid;
  logic        read_readback;
  logic [8:0]  read_entry;
  logic [15:0] read_bias;
  logic [8:0]  rb_hold_entry;
  logic [8:0]  read_source;

  assign read_source = rb_pending ? rb_hold_entry : wait_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_readback <= 1'b0;
    end else begin
      read_valid <= wait_read;
      read_readback <= rb_read;
    end
  end

  // The square of the bias takes two stages. Here the bias is split into an 8-bit
  // signed high byte and two 4-bit low digits, and six 8 by 4 products are formed.
  logic [7:0]         bias_high;
  logic [7:0]         bias_low;
  logic signed [11:0] read_high_high;
  logic signed [11:0] read_high_mid;
  logic signed [11:0] read_high_low_upper;
  logic signed [11:0] read_high_low_lower;
  logic [11:0]        read_low_upper;
  logic [11:0]        read_low_lower;

  assign bias_high = wait_bias[15:8];
  assign bias_low = wait_bias[7:0];

  always_ff @(posedge clk) begin
    if (wait_read | rb_read) begin
      read_entry <= read_source;
    end
    if (wait_read) begin
      read_bias <= wait_bias;
      read_high_high <= 12'($signed(bias_high) * $signed(bias_high[7:4]));
      read_high_mid <= 12'($signed(bias_high) * $signed({1'b0, bias_high[3:0]}));
      read_high_low_upper <= 12'($signed(bias_high) * $signed({1'b0, bias_low[7:4]}));
      read_high_low_lower <= 12'($signed(bias_high) * $signed({1'b0, bias_low[3:0]}));
      read_low_upper <= bias_low * bias_low[7:4];
      read_low_lower <= bias_low * bias_low[3:0];
    end
  end

  // adders
  // The 32-bit sums use a parallel-prefix carry network, because the ripple adder
  // from synthesis is too slow for these stages.
  function automatic logic [47:0] prefix_add(logic [47:0] left, logic [47:0] right);
    logic [47:0] carry_gen;
    logic [47:0] carry_prop;
    carry_gen = left & right;
    carry_prop = left ^ right;
    for (int span = 1; span < 48; span = span * 2) begin
      for (int i = 47; i >= span; i--) begin
        carry_gen[i] = carry_gen[i] | (carry_prop[i] & carry_gen[i - span]);
        carry_prop[i] = carry_prop[i] & carry_prop[i - span];
      end
    end
    return left ^ right ^ {carry_gen[46:0], 1'b0};
  endfunction

  function automatic logic [1:0][31:0] compress(logic [31:0] first, logic [31:0] second, logic [31:0] third);
    return {((first & second) | (first & third) | (second & third)) << 1, first ^ second ^ third};
  endfunction

  // entry stage
  logic [1:0][127:0] map_rdata;
  logic [127:0]      read_word;
  logic              entry_valid;
  logic [8:0]        entry_index;
  logic [15:0]       entry_bias;
  logic [31:0]       entry_square;
  logic [127:0]      entry_word;
  logic              forward;
  logic              update_valid;
  logic [8:0]        update_entry;
  logic [127:0]      update_word;
  logic              update_carry;
  logic [127:0]      update_full;

  assign read_word = map_rdata[read_entry[8]];

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= read_valid;
    end
  end

  // square sum
  logic [5:0][31:0] square_term;
  logic [1:0][31:0] square_first;
  logic [1:0][31:0] square_second;
  logic [1:0][31:0] square_third;
  logic [1:0][31:0] square_fourth;
  logic [31:0]      square;

  assign square_term[0] = {20'd0, read_low_lower};
  assign square_term[1] = {16'd0, read_low_upper, 4'd0};
  assign square_term[2] = {{11{read_high_low_lower[11]}}, read_high_low_lower, 9'd0};
  assign square_term[3] = {{7{read_high_low_upper[11]}}, read_high_low_upper, 13'd0};
  assign square_term[4] = {{4{read_high_mid[11]}}, read_high_mid, 16'd0};
  assign square_term[5] = {read_high_high, 20'd0};
  assign square_first = compress(square_term[0], square_term[1], square_term[2]);
  assign square_second = compress(square_term[3], square_term[4], square_term[5]);
  assign square_third = compress(square_first[0], square_first[1], square_second[0]);
  assign square_fourth = compress(square_third[0], square_third[1], square_second[1]);
  assign square = 32'(prefix_add({16'd0, square_fourth[0]}, {16'd0, square_fourth[1]}));

  // A site read right behind one to the same entry finds the older update in the
  // update register in this cycle and takes it instead of the stale SRAM word. The
  // selection is made here so that the update stage carries no loop.
  assign forward = update_valid & (update_entry == read_entry);

  always_ff @(posedge clk) begin
    if (read_valid) begin
      entry_index <= read_entry;
      entry_bias <= read_bias;
      entry_square <= square;
      entry_word <= forward ? update_full : read_word;
    end
  end

  // update
  logic [15:0]  old_count;
  logic [31:0]  old_sum;
  logic [47:0]  old_sumsq;
  logic [15:0]  old_min;
  logic [15:0]  old_max;
  logic         first;
  logic [15:0]  new_count;
  logic [31:0]  new_sum;
  logic [32:0]  new_sumsq_low;
  logic [15:0]  new_min;
  logic [15:0]  new_max;

  assign {old_max, old_min, old_sumsq, old_sum, old_count} = entry_word;
  assign first = (old_count == 16'd0);

  assign new_count = (old_count == 16'hFFFF) ? old_count : old_count + 16'd1;
  assign new_sum = 32'(prefix_add({16'd0, old_sum}, {16'd0, {16{entry_bias[15]}}, entry_bias}));
  assign new_sumsq_low = 33'(prefix_add({16'd0, old_sumsq[31:0]}, {16'd0, entry_square}));
  assign new_min = (first || $signed(entry_bias) < $signed(old_min)) ? entry_bias : old_min;
  assign new_max = (first || $signed(entry_bias) > $signed(old_max)) ? entry_bias : old_max;

  // The carry into the upper 16 bits of the sum of squares is added where the word
  // leaves the update register, for the write slot and for the forward path, so the
  // update stage holds a 32-bit add only.
  assign update_full = {update_word[127:96], update_word[95:80] + {15'd0, update_carry}, update_word[79:0]};

  logic write_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      write_pending <= entry_valid;
      if (entry_valid) begin
        update_valid <= 1'b1;
      end else if (clear_start) begin
        update_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (entry_valid) begin
      update_entry <= entry_index;
      update_word <= {new_max, new_min, old_sumsq[47:32], new_sumsq_low[31:0], new_sum, new_count};
      update_carry <= new_sumsq_low[32];
    end
  end

  // map clear
  logic       pipeline_idle;
  logic [7:0] sweep_index;

  // A site in its write slot needs no wait, because clear_start is registered and the
  // sweep therefore begins a cycle after that write.
  assign pipeline_idle = ~wait_valid & ~read_valid & ~entry_valid & ~rb_pending & copy_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_pending <= 1'b0;
      sweeping <= 1'b0;
      clear_start <= 1'b0;
      sweep_index <= 8'd0;
    end else begin
      clear_start <= clear_pending & pipeline_idle;
      if (clear_pending & pipeline_idle) begin
        clear_pending <= 1'b0;
      end else if (clear_req & ~clear_busy) begin
        clear_pending <= 1'b1;
      end
      if (clear_start) begin
        sweeping <= 1'b1;
      end else if (sweep_index == 8'hFF) begin
        sweeping <= 1'b0;
      end
      if (sweeping | clear_start) begin
        sweep_index <= sweep_index + 8'd1;
      end
    end
  end

  assign clear_busy = clear_pending | clear_start | sweeping;

  // map SRAMs
  logic [1:0]       map_ce;
  logic [1:0]       map_we;
  logic [1:0][7:0]  map_addr;
  logic [127:0]     map_wdata;
  logic             sweep_write;

  assign sweep_write = clear_start | sweeping;
  assign map_wdata = sweep_write ? 128'd0 : update_full;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      map_we[m] = sweep_write | (write_pending & (update_entry[8] == m[0]));
      map_ce[m] = map_we[m] | ((wait_read | rb_read) & (read_source[8] == m[0]));
      if (sweep_write) begin
        map_addr[m] = sweep_index;
      end else if (write_pending) begin
        map_addr[m] = update_entry[7:0];
      end else begin
        map_addr[m] = read_source[7:0];
      end
    end
  end

  cdm_sram_256x128 u_map_0 (
    .clk   (clk),
    .ce    (map_ce[0]),
    .we    (map_we[0]),
    .addr  (map_addr[0]),
    .wdata (map_wdata),
    .rdata (map_rdata[0])
  );

  cdm_sram_256x128 u_map_1 (
    .clk   (clk),
    .ce    (map_ce[1]),
    .we    (map_we[1]),
    .addr  (map_addr[1]),
    .wdata (map_wdata),
    .rdata (map_rdata[1])
  );

  // readback
  logic [127:0] rb_latch;

  always_ff @(posedge clk) begin
    if (rst) begin
      rb_pending <= 1'b0;
      rb_ack <= 1'b0;
    end else begin
      if (rb_read) begin
        rb_pending <= 1'b0;
      end else if (rb_req & ~clear_busy & (rb_word == 2'd0)) begin
        rb_pending <= 1'b1;
      end
      rb_ack <= (rb_req & (clear_busy | (rb_word != 2'd0))) | read_readback;
    end
  end

  always_ff @(posedge clk) begin
    if (rb_req & ~clear_busy & (rb_word == 2'd0)) begin
      rb_hold_entry <= rb_entry;
    end
    if (read_readback) begin
      rb_latch <= read_word;
    end
  end

  always_ff @(posedge clk) begin
    if (read_readback) begin
      rb_ok <= 1'b1;
      rb_data <= read_word[31:0];
    end else if (rb_req) begin
      rb_ok <= ~clear_busy;
      rb_data <= rb_latch[32*rb_word +: 32];
    end
  end

endmodule
