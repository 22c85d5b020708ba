// Profile store: staging register, the two profile SRAMs and their readback.
module cdm_profile (
  input  logic        clk,
  input  logic        rst,
  input  logic        word_valid,
  input  logic [2:0]  word_index,
  input  logic [63:0] word,
  input  logic        commit,
  input  logic        clear_start,
  output logic [6:0]  count,
  input  logic        rb_req,
  input  logic        rb_image,
  input  logic [5:0]  rb_entry,
  input  logic [2:0]  rb_word,
  output logic        rb_ack,
  output logic [31:0] rb_data
);

  // staging register
  logic [7:0][63:0] staging;

  always_ff @(posedge clk) begin
    if (word_valid) begin
      staging[word_index] <= word;
    end
  end

  // entry count
  logic store;

  assign store = commit & ~count[6];

  always_ff @(posedge clk) begin
    if (rst | clear_start) begin
      count <= 7'd0;
    end else if (store) begin
      count <= count + 7'd1;
    end
  end

  // readback request
  logic       hold;
  logic       hold_image;
  logic [5:0] hold_entry;
  logic       read;
  logic       read_done;
  logic       read_image;

  assign read = hold & ~store;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= 1'b0;
      read_done <= 1'b0;
    end else begin
      if (rb_req & (rb_word == 3'd0)) begin
        hold <= 1'b1;
      end else if (read) begin
        hold <= 1'b0;
      end
      read_done <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (rb_req) begin
      hold_image <= rb_image;
      hold_entry <= rb_entry;
    end
    if (read) begin
      read_image <= hold_image;
    end
  end

  // profile SRAMs
  logic [1:0][255:0] prof_rdata;
  logic [1:0]        prof_ce;
  logic [5:0]        prof_addr;

  assign prof_ce[0] = store | (read & ~hold_image);
  assign prof_ce[1] = store | (read & hold_image);
  assign prof_addr = store ? count[5:0] : hold_entry;

  cdm_sram_64x256 u_prof_0 (
    .clk   (clk),
    .ce    (prof_ce[0]),
    .we    (store),
    .addr  (prof_addr),
    .wdata (staging[3:0]),
    .rdata (prof_rdata[0])
  );

  cdm_sram_64x256 u_prof_1 (
    .clk   (clk),
    .ce    (prof_ce[1]),
    .we    (store),
    .addr  (prof_addr),
    .wdata (staging[7:4]),
    .rdata (prof_rdata[1])
  );

  // readback
  logic [255:0] latch;
  logic [255:0] read_word;

  assign read_word = prof_rdata[read_image];

  always_ff @(posedge clk) begin
    if (read_done) begin
      latch <= read_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rb_ack <= 1'b0;
    end else begin
      rb_ack <= read_done | (rb_req & (rb_word != 3'd0));
    end
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      rb_data <= read_word[31:0];
    end else if (rb_req) begin
      rb_data <= latch[32*rb_word +: 32];
    end
  end

endmodule
