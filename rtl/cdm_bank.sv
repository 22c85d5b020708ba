// Image bank with its address select, write override, SRAM and return register
module cdm_bank #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        req_valid,
  input  logic [12:0] req_origin,

  input  logic        wr_en,
  input  logic        wr_sel_b,
  input  logic [7:0]  wr_addr,
  input  logic [63:0] wr_data_a,
  input  logic [63:0] wr_data_b,

  output logic        ret_valid,
  output logic [3:0]  ret_index,
  output logic [63:0] ret_data
);

  logic        half;
  logic        orient;
  logic [4:0]  block_row;
  logic [5:0]  block_column;
  logic [3:0]  column_low;
  logic [3:0]  row_low;
  logic [1:0]  word_quad;
  logic [4:0]  word_row;
  logic [7:0]  read_addr;
  logic [63:0] sram_rdata;
  logic        read_q;

  assign {half, orient, block_row, block_column} = req_origin;

  // This bank holds word w = INDEX - bx - by (mod 16) of the site. Adding w to bx
  // or by leaves INDEX - by or INDEX - bx in the low bits, so we only work out the
  // carry into the upper bits instead of chaining three adders.
  assign column_low = 4'(INDEX) - block_row[3:0];
  assign row_low = 4'(INDEX) - block_column[3:0];
  assign word_quad = block_column[5:4] + 2'(column_low < block_column[3:0]);
  assign word_row = {block_row[4] ^ (row_low < block_row[3:0]), row_low};
  assign read_addr = orient ? {half, word_row, block_column[5:4]} : {half, block_row, word_quad};

  // Image writes win. The allocator masks the written banks, so no read is lost.
  cdm_sram_256x64 u_sram (
    .clk   (clk),
    .ce    (wr_en | req_valid),
    .we    (wr_en),
    .addr  (wr_en ? wr_addr : read_addr),
    .wdata (wr_sel_b ? wr_data_b : wr_data_a),
    .rdata (sram_rdata)
  );

  // return register
  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= 1'b0;
      ret_valid <= 1'b0;
    end else begin
      read_q <= req_valid & ~wr_en;
      ret_valid <= read_q;
    end
    if (read_q) begin
      ret_data <= sram_rdata;
    end
  end

  assign ret_index = 4'(INDEX);

endmodule
